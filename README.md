# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (10 in this implementation), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros.

![Final layout, run route-4: macros named, cells coloured by unit](runs/layout.png)

## Release 1.0

Release 1.0 is commit `a921a65`. A clean `make signoff` of that commit (run `signoff-5`, `runs/release-1.0.rst`) gave SIGNOFF PASS with every own check passing, and `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks. The commits after it change only documents and run records, so `make signoff` and `make handoff` in a checkout of `a921a65` rebuild the release.

## Targets and results

Figures from the release commit, as built from a clean checkout by `make signoff`: layout run `route-4` (own scripts on the final layout, the layout tool's extraction, one corner a session) and sign-off run `signoff-5` (the sign-off command's own extraction, both modes, slow, typical and fast corners). Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-5 |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 13 and 16) | signoff-5, bench `workload`; `make sim-spots` |
| Throughput on the sustained workload | >= 8 samples per quarter cycle | 10 | signoff-5, bench `workload` |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.276 ns (functional, slow) | signoff-5 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.126 ns (functional, fast) | signoff-5 |
| Core clock insertion from the port | <= 3.0 ns | 2.53 ns slow, 1.14 ns fast (latest sink) | route-4, clock-report-1 |
| Divided clock insertion (divider included) | <= 3.5 ns | 2.63 half, 2.55 quarter slow; 1.12, 1.07 fast | route-4, clock-report-1 |
| Skew within a domain | <= 0.6 ns | 0.22 core, 0.25 half, 0.19 quarter, 0.25 scan (slow); 0.16 at most (fast) | route-4, clock-report-1 |
| Core versus divided arrival at every crossing pair (6,066) | <= 0.7 ns | 0.52 ns slow, 0.17 ns fast | route-4, clock-report-1 |
| Static IR drop per rail | <= 3% | 0.064% VDD, 0.044% VSS (fed at every TopMetal1 strap) | signoff-5 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2% | 61.7% | route-4 |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3078 x 2052 um, 6.316 mm2 | route-4 |
| Cells | about 105,000 | 110,210 synthesized, 132,208 on the layout | synthesis-2b, route-4 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-4, signoff-5 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-1 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 (map M234, at most 6 of 16 entries used) | queue model full sweep |

`SPOTS` = 10 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-2.rst`). `make SPOTS=16` builds the 16-lane variant in a folder of its own, and the bench runs at 8, 10, 13 and 16.

## Status

RTL freeze: commit `1cdbf57`. The changes since then each carry their reason in the commit: unused lanes left out (`e0657db`) and the bank map M234 with the readout's half-bank select (`518f862`), both from the review of the resized block (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (three reviews, each finding with its result), floorplan, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 10, the self-checking bench (twelve runs, all passing, lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20), and the own checks: scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist, `runs/divider-phase.rst`), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- Constraints for the functional and shift modes, the flow from synthesis to GDS, the clock report at both corners with every crossing pair (`runs/clock-report.rst`), utilization, GDS layers, the equivalence of the routed netlist with the RTL, and the hand-off views (`make handoff`, manifest in the integration notes).

Open, each with its figure in `signoff/pending`:

- Windows follow the head only up to about d/139 cells per frame (0.20 to 0.46 by scan angle and pitch). Above that, closes are held and samples outside the open window are counted and lost, because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: two mutants survive that are equivalent at the ports (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries, argued in `runs/release-1.0.rst`); the readout's clock gates are the crossing pair nearest the limit (0.52 ns here, 0.70 ns in `route-3`); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the whole flow at full size to a routed layout, the routed-layout, floorplan and early constraint checks, the equivalence of the routed netlist with the RTL, the queue model's quick run and the own simulation checks. It took 11 minutes on a clean clone of `104c7fd` on this machine (15 cores).

    make layout        # synthesis to GDS, build/flow/final
    make handoff       # hand-off views and MANIFEST in build/handoff
    make clock-report  # insertion, skew and crossing pairs at both corners
    make signoff       # everything from a clean checkout, then the whole sign-off run (about 45 minutes)

`build/` is the only output folder and can be a link to a cache folder. The release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
