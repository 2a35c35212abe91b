# Simulator invocations, included by the top-level Makefile

SIM_THREADS := 3

# Four-state event simulation, compiled and run in one call. Delays and
# timing checks of the cell and memory models are left out, as the netlists
# are simulated without delays.
# $(call simulate,FILE_LISTS,SOURCES,TOP,PLUSARGS)
simulate = poppy sim --threads $(SIM_THREADS) -nospecify $(addprefix -f ,$(1)) $(2) --top $(3) $(4)

# Two-state compiled simulation, built as the sign-off builds the bench.
# The kit's cell models are read leniently, since their primitives carry
# no instance names.
# $(call verilate,FILE_LISTS,SOURCES,TOP,DEFINES,BUILD_DIR)
verilate = poppy verilate --poppy-lenient --binary --timing -j $(SIM_THREADS) \
  $(addprefix -f ,$(1)) $(2) --top-module $(3) $(addprefix +define+,$(4)) -Mdir $(5) -o $(3)

# Netlist from a layout checkpoint
NETLIST_WRITER := laypnr -threads $(SIM_THREADS) -exit
