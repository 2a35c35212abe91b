# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count.

![Final layout of release 3.1, run route-7: pin groups as bars along the edges, macros named, cells coloured by unit, spare groups (x) and revision pairs (R) marked](runs/layout.png)

## Release 3.1

Release 3.1 gives the block a pin map designed from the data flow and holds it from then on. Each group of ports takes one stretch of its side, found from the die and the macro places, with the bits of every bus in index order at a fixed pitch of whole routing tracks: the sample bus in the two delay-line channels, the clocks in the southwest corner, the encoder and test pins next to them on the south side, the AXI4-Lite channels on the north side from the delay-line column's east edge, and the swath port beside the readout strip (floorplan document, section Pins; integration notes, section Pins). The map is an input of the layout: `flow/pin_map.tcl` computes it into the build folder, only `make pin-map` copies it over the committed `flow/pin_map.csv`, and the floorplan places every pin from the committed map. The pin check (`make check-pins`, `check-pins-final`, in CI and `make signoff`) fails when the generated map differs from the committed one, when a layout differs from it in any pin, or when the map breaks its rules, and `make check-pins-bad` shows it failing on four broken copies. The sign-off's `rebuilt` check also compares the committed map with the one written from the final layout. `REVISION` reads 0x03010000. The layout was closed again in the same outline under the same limits, with each bank's read clock one buffer up its tree and a tighter trim of `close_toggle` (`runs/route-7.rst`). Release 3.1 is commit `9a0d97a`: a clean `make signoff SIGNOFF_FLAGS=--record` of it (run `signoff-10`, `runs/release-3.1.rst`) gave SIGNOFF PASS with 30 checks and every own check passing, `signoff run --release` on the same build gave SIGNOFF PASS with 31 checks (`signoff-10r`), and the kit's extra DRC rules found no marker in 862 rules on its layout (`drc-extra-5`). The commits after it change documents and run records.

At the ports only the pin places and `REVISION`'s value change. Every pin keeps its side and layer, and all 402 signal pins moved along their sides against release 3.0 (400 against release 2.1), so the chip takes the new map and abstract from the hand-off. In the functional mode every output equals release 2.1's in every core cycle for the same inputs, except the read data of 0x03C (`make release21-diff`); against release 3.0 only the constant of `REVISION`'s `MINOR` field differs in the RTL (interface document, section Changes from release 3.0).

Earlier releases rebuild from their own commits with `make signoff` in a clean checkout: release 3.0 (spare cells, `REVISION`, pins from the pin placer) is commit `1d1476d`, release 2.1 (bank map ECO on release 2.0's layout) is commit `5ffbe43`, release 2.0 (16 spots, `M234`) is commit `479d8e0`, and release 1.0 (10 spots) is commit `a921a65` (`runs/release-3.0.rst`, `runs/release-2.1.rst`, `runs/release-2.0.rst`, `runs/release-1.0.rst`). The comparisons of releases 2.0 and 2.1 with their predecessors that ran with the build folder inside the checkout compared the design with itself; the records of those releases list which runs did.

## Targets and results

Figures of release 3.1 from run `signoff-10` (a clean `make signoff` of `9a0d97a`: layout run `route-7` with the own scripts on the final layout and the layout tool's extraction, one corner a session, and the sign-off command with its own extraction in both modes at the slow, typical and fast corners), and from `signoff-10r`, `signoff run --release` on the same build. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-10, signoff-10r |
| Pin map held: committed map equal to the generated one and to both layouts, rules kept | no difference | 402 pins in 7 groups equal; the map written from the final layout equals the committed one; four broken copies fail | signoff-10 (`rebuilt`, `make check-pins`, `check-pins-final`, `check-pins-bad`) |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-10, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13) | signoff-10, bench `workload`; `make sim-spots` |
| Outputs equal to release 2.1's except `REVISION`'s read data, functional mode | no difference | none in 4 seeds of 250,000 core cycles (75,492 reads, 483 windows, 288,913 beats, resets of each domain alone) | `make release21-diff` in signoff-10 |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.276 ns (functional, slow: the deinterleaver's slot register into a delay-line SRAM's read address) | signoff-10 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.058 ns (functional, fast: a deinterleaver register into a delay-line SRAM's write data); +0.098 ns in shift | signoff-10 |
| Core clock insertion from the port | <= 3.0 ns | **missed**: 3.040 ns slow at the sign-off's parasitics (scan clock 3.039 ns), 1.34 ns fast; the flow's own parasitics read 2.87 ns | parasitics-1 (clock report on the sign-off's SPEF of `signoff-10`'s layout) |
| Divided clock insertion (divider included) | <= 3.5 ns | 3.10 half, 3.03 quarter slow; 1.25, 1.22 fast | parasitics-1 |
| Skew within a domain | <= 0.6 ns | 0.46 core, 0.49 half, 0.31 quarter, 0.50 scan (slow); 0.19 at most (fast) | parasitics-1 |
| Port registers near their clock's mean arrival | <= 0.5 ns | 0.33 ns (`close_toggle`, `half_clk`, slow) | signoff-10 |
| Core versus divided arrival at every crossing pair (193,088) | <= 0.7 ns | 0.47 ns slow, 0.22 ns fast (readout clock gate against `close_toggle`) | parasitics-1 |
| Static IR drop per rail | <= 3% | 0.053% VDD (0.63 mV), 0.047% VSS (0.56 mV), fed at every TopMetal1 strap | signoff-10 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2%, at most about 63.8% with spares | 63.83% | signoff-10, route-7 |
| Spare groups, one at least in every unit region | 27 regions | 73 groups (876 cells), every region, inputs tied, outputs open; 8 revision pairs | signoff-10, `make check-floorplan-final` |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | route-7 |
| Cells | about 105,000 | 101,874 synthesized at `SPOTS` = 16 (sign-off's count), 124,733 on the layout | signoff-10, route-7 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-7, signoff-10 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-5 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with and without combining (at most 8 of 16 entries with it) | queue model full run with `M274` |
| Bank queue drops under random encoder jitter up to 0.5 cell, motion 0 to 0.25 | 0 | 0 (at most 15 of 16 entries) | queue model jitter run |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`. The lane rework of release 2.0 (commits `9c8d907` and `076151d`), the bank map of release 2.1, the `REVISION` register of release 3.0 and its value in release 3.1 changed the RTL after it, each with its reason in the specification or the interface document and its own review (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (seven review tables, each finding with its result), floorplan with the pin map's design, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the bank map `M274` and `REVISION` (0x03010000), and the bench (twelve entries, among them `close_edges` and the reads of `ID` and `REVISION` after every reset; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20); faulty copies that the bench must fail (`make bench-bad`); the comparison with release 2.1 (`make release21-diff`, with its failing copies); the RTL assertions of the lane schedule (`make lane-schedule-bad`); scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- The pin map as an input of the layout, with its generator, its make target and the pin check on the placed and final layouts with its four broken copies; the sign-off's `rebuilt` check of the map.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die with the spare groups and revision pairs, the bank read clocks one buffer up their tree, and an ECO stage that mends timing and slew, capacitance and fanout on the routed layout; the routed-layout check (router markers, open nets, antennas, slew, capacitance and fanout over their limits, slack) with its faulty copies; the floorplan check with its faulty copies, the clock report at both corners with every crossing pair, utilization, GDS layers, the worst paths by interface and cause (`make path-groups`), the equivalence of the routed netlist with the RTL, and the hand-off views with the pin list and the spare list (`make handoff`, manifest in the integration notes).
- The run records of releases 2.0 and 2.1 now say which of their comparisons with releases 1.0 and 2.0 compared two designs and which, run with the build folder inside the checkout, compared the design with itself.

Open, with its figure in `signoff/pending`:

- Release 3.1 misses the core insertion limit at the sign-off's parasitics: its latest core register arrives at 3.040 ns at the slow corner (`runs/parasitics-1.rst`). The flow built and judged the tree with 2 ohm per via cut, where the sign-off takes the technology LEF's 20 ohm, and with nominal capacitance at the slow corner, where the sign-off scales it by 1.12, so its clock report read 2.87 ns. Every clock figure of releases 3.1 and earlier in the run records was taken at the flow's parasitics.
- Windows follow the head only up to about d/139 cells per frame (0.154 to 0.458 by scan angle and pitch at 16 spots, full run with `M274`). Above that, closes are held and samples outside the open window are counted and lost (5.1% at 0.25 and 66.7% at 1.0 cell per frame), because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: utilization is 63.83%, 0.03 point over the 63.8% that the spare count was set against, because the repair moves it by up to 0.2 point from one layout to the next (63.71% to 63.90% over six trials in `route-7`); two of the eight banks keep their read clock on the leaf, since the net above was full; the layout tool reads the lane paths up to 0.23 ns worse than the sign-off, so its setup figures rank trials only roughly; global routing leaves 58 gcell edges over their adjusted capacity (all with free tracks), most at the upper delay-line channel's east mouth; a register read at the half edge where a core register changes returns the old value in the layout and the new one in a simulation without delays, and a divided domain that leaves reset at one of its own edges starts one divided cycle earlier in such a simulation (interface document, section AXI4-Lite behaviour; the second is stated from the RTL's clocking without a directed test); no metal-only fix was tried on the layout, so the tie pairs and spares are checked by the floorplan check only; no simulation compares release 3.1 with release 3.0, whose RTL differs in one constant; under random encoder jitter of 0.5 cell at 0.05 cell per frame `M274` uses 15 of the 16 queue entries, and a jitter that alternates between two head positions can make either map drop (outside the supported geometry, bench run `overload`); two mutants survive the bench (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries), both equivalent at the ports (argued in `runs/release-1.0.rst`); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the bench on faulty copies, the whole flow at full size to a routed layout with its checks (routing, floorplan with spares and the pin check on the placed and final layouts, each with faulty copies), the equivalence of the routed netlist with the RTL, the sign-off's early check of the placed layout, the queue model's quick run, and the own simulation checks, among them the comparison with release 2.1. It took 17 minutes on a clean clone of `383191f` with an empty `HOME` on this machine (15 cores), beside the extra DRC run of the release layout.

    make layout          # synthesis to GDS, build/flow/final
    make handoff         # the hand-off views and MANIFEST in build/handoff
    make release21-diff  # the design against release 2.1 on the same random inputs
    make pin-map         # renew the committed pin map from the floorplan (a deliberate change)
    make signoff         # everything from a clean checkout, then the sign-off (45 minutes in signoff-10)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc -D layout=FOLDER --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
