# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count; every value at the ports is that of release 1.0 for the same inputs.

![Final layout, run route-5: macros named, cells coloured by unit](runs/layout.png)

## Release 2.0

Release 2.0 is commit `479d8e0`. A clean `make signoff SIGNOFF_FLAGS=--record` of that commit (run `signoff-7`, `runs/release-2.0.rst`) gave SIGNOFF PASS with every own check passing, and `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks. The commits after it change documents and run records, and the source of release 1.0's RTL for `make release-diff` (a committed patch instead of the history, so that a shallow checkout runs it).

Release 1.0 (10 spots, 110,210 cells, 6.316 mm2) is commit `a921a65`: `make signoff` and `make handoff` in a clean checkout of that commit rebuild it (`runs/release-1.0.rst`).

## Targets and results

Figures from the release commit, as built from a clean checkout by `make signoff`: layout run `route-5` (own scripts on the final layout, the layout tool's extraction, one corner a session) and sign-off run `signoff-7` (the sign-off command's own extraction, both modes, slow, typical and fast corners). Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars SIGNOFF PASS, 30 checks | signoff-7 |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-7, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13) | signoff-7, bench `workload`; `make sim-spots` |
| Every output at every core edge equal to release 1.0's | no difference | none in 6 seeds of 40,000 core cycles of random traffic, writes and resets | `make release-diff` |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.300 ns (functional, slow) | signoff-7 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.114 ns (shift, fast); +0.134 ns functional | signoff-7 |
| Core clock insertion from the port | <= 3.0 ns | 2.56 ns slow, 1.14 ns fast (latest sink) | route-5, clock-report-2 |
| Divided clock insertion (divider included) | <= 3.5 ns | 2.68 half, 2.66 quarter slow; 1.14, 1.16 fast | route-5, clock-report-2 |
| Skew within a domain | <= 0.6 ns | 0.26 core, 0.34 half, 0.18 quarter, 0.34 scan (slow); 0.17 at most (fast) | route-5, clock-report-2 |
| Core versus divided arrival at every crossing pair (193,088) | <= 0.7 ns | 0.55 ns slow, 0.15 ns fast (readout clock gates against `close_toggle`) | route-5, clock-report-2 |
| Static IR drop per rail | <= 3% | 0.070% VDD (0.84 mV), 0.055% VSS (0.66 mV), fed at every TopMetal1 strap | signoff-7 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2% | 63.7% | route-5 |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | route-5 |
| Cells | about 105,000 | 102,323 synthesized at `SPOTS` = 16, 125,235 on the layout | synthesis-3, signoff-7 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-5, signoff-7 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-2 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with combining (at most 8 of 16 entries); 14 in 7 of 100,800 cases without it (open) | queue model full sweep |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`; the lane rework of release 2.0 (commits `9c8d907` and `076151d`) changed the RTL after it, with its reason in the specification (section Lane schedule) and its own review (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (four reviews, each finding with its result), floorplan, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the lane schedule, and the locked bench (twelve runs, all passing, lines 100% and branches 99.6% covered, mutants 27 of 30 and 20 of 20); the own checks: the design against release 1.0 on the same inputs (`make release-diff`, with its failing copies), the RTL assertions of the schedule (`make lane-schedule-bad`), scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die, the clock report at both corners with every crossing pair and the crossing captures at clock gates, which the tree script holds within 0.5 ns (`runs/clock-report.rst`), utilization, GDS layers, the equivalence of the routed netlist with the RTL, and the hand-off views (`make handoff`, manifest in the integration notes).

Open, each with its figure in `signoff/pending`:

- Windows follow the head only up to about d/139 cells per frame (0.154 to 0.458 by scan angle and pitch at 16 spots). Above that, closes are held and samples outside the open window are counted and lost, because the 128-bit port carries 16 cells per quarter cycle.
- Without combining in the lanes, the bank map M234 drops 14 operations in 7 of 100,800 swept cases at 16 spots (0.25 cell per frame, pitch 1.4 and 1.414, near 46 and 314 degrees). Map M274 would drop none, but the map decides values at the ports, which stay those of release 1.0.

Known weaknesses, not misses of a limit: three mutants survive the locked bench (bit 3 of the rotation fix-up's written offset, the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries); the fix-up's survivor is caught by `make release-diff`, which the sign-off's bench does not run, and the other two are equivalent at the ports (argued in `runs/release-1.0.rst`); the readout's clock gates remain the crossing pair nearest the limit (0.55 ns); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the whole flow at full size to a routed layout, the routed-layout, floorplan and early constraint checks, the equivalence of the routed netlist with the RTL, the queue model's quick run and the own simulation checks, among them the comparison with release 1.0. It took 15 minutes on a clean clone of `efff79e` with an empty `HOME` on this machine (15 cores).

    make layout        # synthesis to GDS, build/flow/final
    make handoff       # hand-off views and MANIFEST in build/handoff
    make clock-report  # insertion, skew and crossing pairs at both corners
    make release-diff  # every output against release 1.0's on the same random inputs
    make signoff       # everything from a clean checkout, then the whole sign-off run (about 35 minutes)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
