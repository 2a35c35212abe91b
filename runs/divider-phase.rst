Divider phase after reset
=========================

Run ``divider-phase-1``: ``make divider-phase`` and ``make divider-phase-bad`` inside the clean ``make signoff`` of run ``signoff-5``, on the RTL and on the routed netlist of ``route-4`` (written from the final database by ``make netlist``). The requirements ask for a short simulation that shows both dividers leave reset in phase with ``core_clk``.

The testbench (``tests/divider_phase_tb.sv``) drives the reset ports at the specification's minimum length of 16 core cycles. It covers power-up from the simulator's unknown start, the core reset alone and all three resets together, each asserted and released in every one of the four core cycles of a quarter cycle, 16 assertions between core edges, and 16 random start states of the clock and reset unit (seed 1). After each release it checks that the first divided edges fall on core edge 4 and that the high and low pattern holds through edge 16, and in every core cycle that ``half_phase`` and ``quarter_phase`` are high exactly in the cycle before their clock rises. A half or quarter reset alone must leave the dividers running (32 half and 16 quarter edges in 64 core cycles).

The netlist run uses the kit's cell models with zero delay in every cell and wire (no SDF), so it shows the netlist's logic, and the clock tree's delays are left to static timing. It loads the random start states into the 20 registers of the clock and reset unit by their synthesized names.

.. list-table::
   :header-rows: 1

   * - Design
     - Cases in phase
     - Result
   * - RTL, with the kit's models of the clock cells
     - 41 of 41
     - ``DIVIDER PHASE PASS``
   * - Routed netlist, zero delay
     - 41 of 41
     - ``DIVIDER PHASE PASS``
   * - RTL copy whose quarter divider leaves reset one core cycle late
     - fails
     - the check fails, as it must
   * - RTL copy whose dividers stop at once on reset
     - fails
     - the check fails, as it must

Levels after each rising core edge, counted from the release of the reset ports, for all resets released in core cycle 2 of a quarter cycle (routed netlist). The phase outputs are shown in the cycle that the edge ends:

.. code-block:: text

   core edge       -2  -1   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
   half_clk         0   0   0   0   0   0   1   0   1   0   1   0   1   0   1   0   1   0   1
   quarter_clk      0   0   0   0   0   0   1   1   0   0   1   1   0   0   1   1   0   0   1
   half_phase       0   0   0   0   0   0   1   0   1   0   1   0   1   0   1   0   1   0   1
   quarter_phase    0   0   0   0   0   0   1   0   0   0   1   0   0   0   1   0   0   0   1

The faulty copies fail on their first release, for example::

   ERROR quarter_phase 0 before the core edge at 189.000 ns, where quarter_clk goes 0 to 1
   ERROR half_clk after release: 1 after core edge 3, expected 0

Every other case prints the same table. The RTL's own assertions are switched off while a random start state settles, because such a state can give one short divided pulse before the dividers stop. The check does not cover the clock tree's delays, which the clock report and the sign-off's timing judge.
