# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count.

![Final layout of release 3.0, run route-6: macros named, cells coloured by unit, spare groups (x) and revision pairs (R) marked](runs/layout.png)

## Release 3.0

Release 3.0 is a new base layout. The bank map `M274`, which release 2.1 brought in by an ECO, is now in the RTL and the bench. The register file has a read-only `REVISION` register at 0x03C (0x03000000), whose eight `METAL` bits come from side-by-side tie pairs that a metal-only fix can rewire, and 73 groups of spare gates stand over the 27 unit regions so that the next fix can be made in metal alone (specification, section Revision and metal fixes; floorplan document, section Spare cells; integration notes, section Spare cells and revision). The block was laid out and closed again in release 2.1's outline under the same limits (`runs/route-6.rst`). Release 3.0 is commit `1d1476d`: a clean `make signoff SIGNOFF_FLAGS=--record` of it (run `signoff-9`, `runs/release-3.0.rst`) gave SIGNOFF PASS with 29 checks and every own check passing, `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks (`signoff-9r`), and the kit's extra DRC rules found no marker in 862 rules on its layout (`drc-extra-4`). The commits after it change documents and run records.

At the ports only `REVISION` is new. In the functional mode every output equals release 2.1's in every core cycle for the same inputs, except the read data of 0x03C (`make release21-diff`, interface document, section Changes from release 2.1). Scan shift differs, since the chains are stitched anew. Every port stays on its side, but 345 of the 404 pins moved along it, so the chip takes the new pin map and abstract from the hand-off.

Earlier releases rebuild from their own commits with `make signoff` in a clean checkout: release 2.1 (bank map ECO on release 2.0's layout) is commit `5ffbe43`, release 2.0 (16 spots, `M234`) is commit `479d8e0`, and release 1.0 (10 spots) is commit `a921a65` (`runs/release-2.1.rst`, `runs/release-2.0.rst`, `runs/release-1.0.rst`). Their ECO stage and their comparisons with releases 1.0 and 2.0 are no longer part of this build.

## Targets and results

Figures of release 3.0 from run `signoff-9` (a clean `make signoff` of `1d1476d`: layout run `route-6` with the own scripts on the final layout and the layout tool's extraction, one corner a session, and the sign-off command with its own extraction in both modes at the slow, typical and fast corners), and from `signoff-9r`, `signoff run --release` on the same build. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars SIGNOFF PASS, 30 checks | signoff-9, signoff-9r |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-9, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13) | signoff-9, bench `workload`; `make sim-spots` |
| Outputs equal to release 2.1's except `REVISION`'s read data, functional mode | no difference | none in 4 seeds of 250,000 core cycles (75,492 reads, 483 windows, 288,913 beats, resets of each domain alone) | `make release21-diff` |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.151 ns (functional, slow: a bank SRAM's read data into its merge engine) | signoff-9 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.055 ns (functional, fast: a merge engine's write valid into its SRAM); +0.087 ns in shift | signoff-9 |
| Core clock insertion from the port | <= 3.0 ns | 2.82 ns slow, 1.25 ns fast (latest sink) | signoff-9, clock report |
| Divided clock insertion (divider included) | <= 3.5 ns | 2.86 half, 2.79 quarter slow; 1.23, 1.18 fast | signoff-9, clock report |
| Skew within a domain | <= 0.6 ns | 0.32 core, 0.57 half, 0.22 quarter, 0.58 scan (slow); 0.28 at most (fast) | signoff-9, clock report |
| Port registers near their clock's mean arrival | <= 0.5 ns | 0.46 ns (`close_toggle`, `half_clk`, slow) | signoff-9 |
| Core versus divided arrival at every crossing pair (193,088) | <= 0.7 ns | 0.48 ns slow, 0.25 ns fast (readout clock gates against `close_toggle`) | signoff-9, clock report |
| Static IR drop per rail | <= 3% | 0.081% VDD (0.97 mV), 0.045% VSS (0.54 mV), fed at every TopMetal1 strap | signoff-9 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2%, at most about 63.8% with spares | 63.69% | signoff-9, route-6 |
| Spare groups, one at least in every unit region | 27 regions | 73 groups (876 cells), every region, inputs tied, outputs open; 8 revision pairs | signoff-9, `make check-floorplan-final` |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | route-6 |
| Cells | about 105,000 | 102,352 synthesized at `SPOTS` = 16, 124,827 on the layout | route-6 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-6, signoff-9 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-4 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with and without combining (at most 8 of 16 entries with it) | queue model full run with `M274` |
| Bank queue drops under random encoder jitter up to 0.5 cell, motion 0 to 0.25 | 0 | 0 (at most 15 of 16 entries) | queue model jitter run |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`. The lane rework of release 2.0 (commits `9c8d907` and `076151d`), the bank map of release 2.1 and the `REVISION` register of release 3.0 changed the RTL after it, each with its reason in the specification and its own review (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (six review tables, each finding with its result), floorplan, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the bank map `M274` and `REVISION`, and the bench (twelve entries, among them `close_edges`, the closes around the readout's last beat, and the reads of `ID` and `REVISION` after every reset; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20); faulty copies that the bench must fail (`make bench-bad`); the comparison with release 2.1 (`make release21-diff`, with its failing copies); the RTL assertions of the lane schedule (`make lane-schedule-bad`); scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die with the spare groups and revision pairs fixed after the first global placement, the floorplan check on the placed and final layouts (groups by region, ties, open outputs, revision pairs) with its faulty copies, the clock report at both corners with every crossing pair, utilization, GDS layers, the equivalence of the routed netlist with the RTL, and the hand-off views with the spare list (`make handoff`, manifest in the integration notes).
- The queue model's full run with `M274` (window figures in the specification and `signoff/pending`).

Open, with its figure in `signoff/pending`:

- Windows follow the head only up to about d/139 cells per frame (0.154 to 0.458 by scan angle and pitch at 16 spots, full run with `M274`). Above that, closes are held and samples outside the open window are counted and lost (5.1% at 0.25 and 66.7% at 1.0 cell per frame), because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: a register read at the half edge where a core register changes returns the old value in the layout and the new one in a simulation without delays, and a divided domain that leaves reset at one of its own edges starts one divided cycle earlier in such a simulation (interface document, section AXI4-Lite behaviour; the second is stated from the RTL's clocking without a directed test); no metal-only fix was tried on the layout, so the tie pairs and spares are checked by the floorplan check only; a fix that needs a register or more gates in one merge engine than its channel holds does not fit the spares; setup slack fell from +0.30 ns in release 2.1 to +0.151 ns at sign-off, with the fixed spare groups among the lanes and a smaller hold margin (the layout tool's worst path runs from the geometry unit to a lane, the sign-off's from a bank SRAM into its merge engine); the functional hold margin of the flow is now 0.05 ns; `close_toggle`'s port skew (0.46 ns) and the half tree's skew (0.57 ns) sit close to their limits of 0.5 and 0.6 ns; under random encoder jitter of 0.5 cell at 0.05 cell per frame `M274` uses 15 of the 16 queue entries, and a jitter that alternates between two head positions can make either map drop (outside the supported geometry, bench run `overload`); two mutants survive the bench (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries), both equivalent at the ports (argued in `runs/release-1.0.rst`); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the bench on faulty copies, the whole flow at full size to a routed layout with its checks (routing, floorplan with spares on the placed and final layouts, each with faulty copies), the equivalence of the routed netlist with the RTL, the sign-off's early check of the placed layout, the queue model's quick run, and the own simulation checks, among them the comparison with release 2.1. It took 16 minutes on a clean clone of `b791453` with an empty `HOME` on this machine (15 cores).

    make layout          # synthesis to GDS, build/flow/final
    make handoff         # the hand-off views and MANIFEST in build/handoff
    make release21-diff  # the design against release 2.1 on the same random inputs
    make signoff         # everything from a clean checkout, then the sign-off (37 minutes in signoff-9)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc -D layout=FOLDER --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
