# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count.

![Final layout, run eco-1 on route-5: macros named, cells coloured by unit](runs/layout.png)

## Release 2.1

Release 2.1 changes the bank map from `M234` to `M274` (bank bit 1 also takes `wy[2]`), because under encoder jitter `M234` fills a bank queue and can drop operations while `M274` keeps entries free (queue model document, section Encoder jitter). The change is an ECO on release 2.0's routed database: five XOR cells in free sites, incremental routing, no start cell moved (`runs/eco-1.rst`). Release 2.1 is commit `5ffbe43`. A clean `make signoff SIGNOFF_FLAGS=--record` of that commit (run `signoff-8`, `runs/release-2.1.rst`) gave SIGNOFF PASS for release 2.0's configuration (29 checks) and for the ECO's (30 checks), with every own check passing; `signoff run --release` on the ECO's configuration gave SIGNOFF PASS with 31 checks, and the kit's extra DRC rules found no marker on the ECO's layout (`drc-extra-3`). The commits after it change documents and run records.

At the ports, release 2.1 differs from release 2.0 where the banks' timing decides: readout beats leave in other core cycles, a drain or readout ends in another cycle, and a close that meets a readout can be held in one release and not the other or switch at another quarter edge, which moves frames to the other window or into `OUTSIDE_SAMPLES`. Where either map drops, `QUEUE_DROPS` and the cells concerned differ. With every close issued at an idle readout and no drop in either release, every window's cells, the beat order and every register read are equal (interface document, section Changes from release 2.0; `make eco-diff`). Release 2.1 is therefore no longer cycle-equal to release 1.0, which release 2.0 was.

Release 2.0 (16 spots, bank map `M234`) is commit `479d8e0`, and release 1.0 (10 spots) is commit `a921a65`. `make signoff` in a clean checkout of either commit rebuilds it (`runs/release-2.0.rst`, `runs/release-1.0.rst`). In this checkout `make layout` still rebuilds release 2.0's database, byte for byte, because its RTL, constraints and scripts are unchanged; the ECO's patches in `eco/` apply to a copy under `build/`.

## Targets and results

Figures of release 2.1, as built from a clean checkout of `5ffbe43` by `make signoff` (run `signoff-8`, `runs/release-2.1.rst`): layout run `route-5` with the ECO `eco-1` (own scripts on the final layout, the layout tool's extraction, one corner a session) and the sign-off of the ECO's configuration (the sign-off command's own extraction, both modes, slow, typical and fast corners). Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks (ECO) and 29 (release 2.0's layout); release bars SIGNOFF PASS, 31 checks | signoff-8 |
| ECO: ports, pins, pin order, outline, clock tree and placement of release 2.0 | unchanged | unchanged; 5 cells added, none removed, moved or resized, 23 nets rerouted | signoff-8, eco-1 |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-8, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13 on release 2.0's RTL) | signoff-8, bench `workload`; `make sim-spots` |
| Windows, beat order and register reads equal to release 2.0's, closes at an idle readout | no difference | none in 4 seeds of 150,000 core cycles (570 windows, 46,283 reads); held closes differ only in the documented ways | `make eco-diff`, `make eco-diff-held` |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.300 ns (functional, slow) | signoff-8 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.114 ns (shift, fast); +0.134 ns functional | signoff-8 |
| Core clock insertion from the port | <= 3.0 ns | 2.56 ns slow, 1.14 ns fast (latest sink) | signoff-8, ECO's clock report |
| Divided clock insertion (divider included) | <= 3.5 ns | 2.68 half, 2.66 quarter slow; 1.14, 1.16 fast | signoff-8, ECO's clock report |
| Skew within a domain | <= 0.6 ns | 0.26 core, 0.34 half, 0.18 quarter, 0.34 scan (slow); 0.17 at most (fast) | signoff-8, ECO's clock report |
| Core versus divided arrival at every crossing pair (193,088) | <= 0.7 ns | 0.55 ns slow, 0.15 ns fast (readout clock gates against `close_toggle`) | signoff-8, ECO's clock report |
| Static IR drop per rail | <= 3% | 0.070% VDD (0.84 mV), 0.055% VSS (0.66 mV), fed at every TopMetal1 strap | signoff-8 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2% | 63.7% | signoff-8, eco-1 |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | route-5 |
| Cells | about 105,000 | 102,323 synthesized at `SPOTS` = 16, 125,240 on the layout | synthesis-3, eco-1 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs (release 2.0's RTL) | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | eco-1, signoff-8 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-3 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with combining (at most 8 of 16 entries) | queue model full sweep |
| Bank queue drops under random encoder jitter up to 0.5 cell, motion 0 to 0.25 | 0 | 0 with `M274` (at most 15 of 16 entries); `M234` of release 2.0 dropped 36 in 11 cases | queue model jitter run |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`; the lane rework of release 2.0 (commits `9c8d907` and `076151d`) changed the RTL after it, with its reason in the specification (section Lane schedule) and its own review (`doc/design_review.rst`). Since release 2.0, `rtl/` and `tb/` stay as they are, and release 2.1's bank map change is a patch in `eco/` that make applies to a copy.

Closed:

- Specification, interface, design review (five reviews, each finding with its result), floorplan, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the lane schedule, and the locked bench (twelve runs, all passing, lines 100% and branches 99.6% covered, mutants 27 of 30 and 20 of 20); the own checks: the design against release 1.0 on the same inputs (`make release-diff`, with its failing copies), the RTL assertions of the schedule (`make lane-schedule-bad`), scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die, the clock report at both corners with every crossing pair and the crossing captures at clock gates, which the tree script holds within 0.5 ns (`runs/clock-report.rst`), utilization, GDS layers, the equivalence of the routed netlist with the RTL, and the hand-off views (`make handoff`, manifest in the integration notes).
- Release 2.1's bank map: the queue model's encoder jitter runs, the ECO's RTL and bench patches (the bench's map, and the runs `jitter_drop`, `fixup_half_edge` and `overload`, which also catch the fix-up mutant that survived the locked bench), the comparison with release 2.0 (`make eco-diff`, `eco-diff-held`, `eco-diff-bad`), the ECO stage on the routed database (`make eco-layout`), its equivalence with the patched RTL, and its own sign-off configuration with a `[frozen]` table and goals.

Open, with its figure in `signoff/pending`:

- Windows follow the head only up to about d/139 cells per frame (0.154 to 0.458 by scan angle and pitch at 16 spots). Above that, closes are held and samples outside the open window are counted and lost, because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: under random encoder jitter of 0.5 cell at 0.05 cell per frame `M274` uses 15 of the 16 queue entries, one more than the two free that the change aimed at, and a jitter that alternates between two head positions can make either map drop (outside the supported geometry, bench run `overload`); the queue model ranks `M523` ahead of `M274` under jitter (at most 11 entries), but it changes all three bank bits where `M274` changes one, and was not taken; two mutants survive the ECO's bench (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries), both equivalent at the ports (argued in `runs/release-1.0.rst`); the comparison with release 2.0 applies no core reset after power-up, and the edges around the readout's last beat at which a close is or is not held are documented from the RTL without a directed test; the readout's clock gates remain the crossing pair nearest the limit; the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the whole flow at full size to a routed layout with its checks, the equivalence of the routed netlist with the RTL, the queue model's quick run with `M274`, the ECO on that layout with its routing check, its equivalence with the patched RTL, its bench and the comparison with release 2.0, and the own simulation checks, among them the comparison with release 1.0. It took 28 minutes on a clean clone of `1939dea` with an empty `HOME` on this machine (15 cores).

    make layout        # release 2.0's database, synthesis to GDS, build/flow/final
    make eco-layout    # release 2.1: the bank map ECO on it, build/eco/final
    make handoff       # release 2.1's hand-off views and MANIFEST in build/handoff
    make eco-diff      # the ECO against release 2.0 on the same random inputs
    make release-diff  # release 2.0 against release 1.0, every output at every core edge
    make signoff       # everything from a clean checkout, then both sign-off runs (about 75 minutes)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc -D layout=FOLDER --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
