# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from sixteen interleaved laser spots, delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros.

![Routed layout, run route-2](runs/layout.png)

## Targets and results

Figures from commit `f1af565`, as built from a clean checkout by `make signoff`: layout run `route-2` (own scripts on the final layout, the layout tool's extraction) and sign-off run `signoff-3` (the sign-off command's own extraction, both modes, slow, typical and fast corners). Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-3 |
| Throughput on the sustained workload | 16 samples per quarter cycle | 16.00 | signoff-3, bench `workload` |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.317 ns (functional, slow) | signoff-3 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.089 ns (shift, fast) | signoff-3 |
| Core clock insertion from the port, slow | <= 3.0 ns | 2.77 ns | route-2 |
| Divided clock insertion (divider included), slow | <= 3.5 ns | 2.77 half, 2.86 quarter | route-2 |
| Skew within a domain, slow | <= 0.6 ns | 0.26 core, 0.32 half, 0.29 quarter, 0.39 scan | route-2 |
| Core versus divided arrival at every crossing pair (9,358) | <= 0.7 ns | 0.26 ns slow, 0.13 ns fast | route-2 |
| Static IR drop per rail | <= 3% | 0.05% (fed at every TopMetal1 strap) | signoff-3 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2% | 62.3% | route-2 |
| Outline | 3:2 rectangle, about 5 mm2 | 3225 x 2150 um, 6.93 mm2 | route-2 |
| Cells | about 105,000 | 136,340 synthesized, 163,390 on the layout | synthesis-1, route-2 |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-2, signoff-3 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 | queue model full sweep |

The outline is larger than "about 5 mm2" because that figure rests on an estimate of 0.13 mm2 a macro, where the LEF gives 0.1507 mm2, and because the lanes need five multiplies each, which brings the design to 136,000 cells. The specification's 62% utilization binds, so the die follows from the cells (floorplan document). `SPOTS` stays at 16, since the throughput goal needs all sixteen lanes.

## Status

RTL freeze: commit `1cdbf57`. Later RTL changes need a reason from a report, a review or a failing test.

Sign-off: `make signoff` on a clean checkout of `f1af565` gave SIGNOFF PASS, and every own check of the final layout passed (run `signoff-3`). One item of the specification stays open, below.

Closed:

- Specification, interface, design review (both reviews, each finding with its result), floorplan, queue model and integration notes in `doc/`.
- RTL of every unit at full size, the self-checking bench (eleven runs, all passing, lines 100% and branches 99.6% covered, mutants 26 of 30 and 20 of 20), and the own checks: scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), and the workload at `SPOTS` = 8, 10, 13 and 16.
- Constraints for the functional and shift modes, the flow from synthesis to GDS and hand-off views, the clock report with every crossing pair, utilization, GDS layers, and the equivalence of the routed netlist with the RTL.

Open, each with its figure in `signoff/pending`:

- Windows follow the head only up to about d/139 cells per frame (0.15 to 0.46 by scan angle and pitch). Above that, closes are held and samples outside the open window are counted and lost, because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: the bank map in the RTL leaves one queue entry of margin when noise defeats combining (the queue model document names a map with three), four mutants survive that no test from the ports can see (`runs/signoff-2.rst`), and the rtl check rests 682 of 53,805 compare points on random cycles.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the whole flow at full size to a routed layout, the routed-layout, floorplan and early constraint checks, the equivalence of the routed netlist with the RTL, the queue model's quick run and the own simulation checks. It took 17 minutes on a clean clone of `f1af565` on this machine (15 cores).

    make layout        # synthesis to GDS, build/flow/final
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff
    make signoff       # everything, then the whole sign-off run (about an hour)

`build/` is the only output folder and can be a link to a cache folder.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
