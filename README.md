# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count.

![Final layout of release 3.2, run route-8: pin groups as bars along the edges, macros named, cells coloured by unit, spare groups (x) and revision pairs (R) marked](runs/layout.png)

## Release 3.2

Release 3.2 is signed off at the parasitics it was built with. Release 3.1 passed the sign-off, but its flow, its clock report and its timing views worked with a tenth of the technology LEF's via resistance and without the corners' capacitance scale, and where it is signed off its latest core register arrived at 3.040 ns, over the 3.0 ns limit (`runs/parasitics-1.rst`). The flow now extracts every routed layout as the sign-off does, with the open extractor, the LEF's via resistance and a SPEF for each corner with its capacitance scale; its estimates take the same values; every figure it reports comes from a session of one corner; and it times the cells with the Liberty that the sign-off reads. Its SPEF files equal the sign-off's on every net, every register's clock arrival lies within 1.6 ps of the sign-off's, and endpoints near a miss within 2.1 ps (`runs/correlation-1.rst`). The clock trees were designed again for these parasitics (floorplan document, sections Clock trees and Margins): the latest core register now arrives at 2.783 ns, and every margin of the flow was derived again from the measured residual and drift. Release 3.2 is commit `ad0949d`: a clean `make signoff SIGNOFF_FLAGS=--record` of it (run `signoff-11`, `runs/release-3.2.rst`) gave SIGNOFF PASS with 30 checks and every own check passing, `signoff run --release` on the same build gave SIGNOFF PASS with 31 checks (`signoff-11r`), and the kit's extra DRC rules found no marker in 862 rules on its layout (`drc-extra-6`). The commits after it change documents and run records and add the metal rehearsal below, which leaves release 3.2's RTL, scripts and layout as they are.

For the chip, the pins are unchanged: release 3.2 keeps release 3.1's pin map, checked pin by pin. The timing views are new: SPEF for the slow, typical and fast corners with the sign-off's parasitics, and timing models for each mode at all three corners written from them, one corner a session. The insertion delays that the integration notes give changed with the tree (mean 2.617 ns slow, 1.184 ns fast). `REVISION` reads 0x03020000; the RTL differs from release 3.1's only in that constant, and against release 2.1 every output is equal except `REVISION`'s read data (`make release21-diff`).

Earlier releases rebuild from their own commits with `make signoff` in a clean checkout: release 3.1 (designed pin map) is commit `9a0d97a`, release 3.0 (spare cells, `REVISION`, pins from the pin placer) is commit `1d1476d`, release 2.1 (bank map ECO on release 2.0's layout) is commit `5ffbe43`, release 2.0 (16 spots, `M234`) is commit `479d8e0`, and release 1.0 (10 spots) is commit `a921a65` (`runs/release-3.1.rst` and the records of the others). Their clock figures were taken at the flow's parasitics of their time. The comparisons of releases 2.0 and 2.1 with their predecessors that ran with the build folder inside the checkout compared the design with itself; the records of those releases list which runs did.

## Metal fix rehearsed on release 3.2

A metal-only fix was rehearsed on release 3.2's layout as `make layout` rebuilds it (run `metal-1`, `runs/metal-1.rst`). The rehearsal is never handed off, and release 3.2 stays the release. Four logic gates, in a lane at the die's centre, bank 7's merge engine in the north-east bank channel, the readout by the east edge and the deinterleaver in a west delay-line channel, were rebuilt from spare gates 25 to 230 um away, and bit 7 of `REVISION.METAL` moved to the tie-high cell of its pair, so the rehearsal reads 0x03020080 (values with bit 7 set are reserved for rehearsals). The metal-only stage (`make metal-layout`) holds every other net's wiring, routes only the 21 planned nets and splices them into release 3.2's DEF; no cell was added, removed, moved or resized. Its own sign-off configuration (`signoff/nzara_dil_metal.toml`) keeps ports, pins, outline, clock tree and base layers, holds the grid's TopMetal1, and requires exactly 21 rerouted nets. Its sign-off in the working build gave SIGNOFF PASS with 30 checks, setup +0.025 ns and hold +0.067 ns, 21 nets rerouted and no cell changed, in 35 minutes (`metal-1`, `--record`, so it has its own rows in `runs/signoff.csv`). A clean `make signoff SIGNOFF_FLAGS=--record` of commit `26a2d44` in a fresh clone (run `signoff-12`, 100 minutes) gave release 3.2's figures again, SIGNOFF PASS with 30 checks, setup +0.258 ns and hold +0.067 ns, every own check passing, and then, on lines of their own, `release 3.2, signoff/nzara_dil.toml: SIGNOFF PASS` and `metal rehearsal, signoff/nzara_dil_metal.toml: SIGNOFF PASS` (30 checks, the same figures and the same rehearsal layout as `metal-1`, and the same `runs/signoff.csv`). The rehearsal's part of that run (its stage, its own checks and its sign-off) took 44 of the 100 minutes. A clean `make signoff` of `34edd1b` (run `signoff-13`, 111 minutes, without `--record`), whose build and checks are those of the final commit (the later commits change documents only), ran the stage's faulty-plan check as well and gave the same: release 3.2 SIGNOFF PASS with 31 checks (the record check passing) and its figures, then the rehearsal's stage, checks and sign-off, SIGNOFF PASS with 31 checks on its own line, the same rehearsal DEF byte for byte; the rehearsal's part took 55 of the 111 minutes.

| Rehearsal target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the rehearsal's layout, both modes, all corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks | metal-1, signoff-12 |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | metal-1 (`[frozen]`) |
| Nets rerouted | exactly the plan's 21 | 21 | metal-1 (`[frozen]`) |
| Ports, pins, pin order, outline, clock tree, base layers, TopVia1 and TopMetal1 kept, TopVia2 and TopMetal2 empty | unchanged | 10 of 10 unchanged | metal-1 (`[frozen]`) |
| `REVISION` | 0x03020080 | patched bench and comparison with release 2.1 pass; faulty copy with 0x81 fails | metal-1 (`make metal-checks`) |
| Netlist against the patched RTL | equal | equal | metal-1 (`equiv`, `make metal-equivalence`) |
| Worst setup and hold slack | >= 0 | +0.025 ns (bank 7's change), +0.067 ns | metal-1 |
| Clock figures against release 3.2's | no change beyond the limits | within 1 ps (latest core register 2.784 ns) | metal-1 (`make metal-clock-report`) |

The rehearsal measured what a fix costs: the rebuilt gates' paths lost 0.18 to 0.88 ns of setup slack, from 18% less to 144% more than the estimate, and the merge engine's change, at the largest distance that the estimate allowed, left +0.025 ns. Two of the five changes could only be routed by releasing one held wire each, which covered the only way into the pin (the unused tie-high of the revision pair, and a spare's input). The trace of release 3.2's worst setup path found why the flow reads it 14 ps better than the sign-off: the sign-off counts the slow `test_mode` select net's slew at the three clock muxes, which the layout tool drops; the cure waits for the next base layout.

## Targets and results

Figures of release 3.2 from run `signoff-11` (a clean `make signoff` of `ad0949d`: layout run `route-8`, trial 11, with the own scripts on the final layout at the sign-off's parasitics, one corner a session, and the sign-off command in both modes at the slow, typical and fast corners), and from `signoff-11r`, `signoff run --release` on the same build. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars SIGNOFF PASS, 31 checks | signoff-11, signoff-11r |
| Pin map held: committed map equal to the generated one and to both layouts, rules kept | no difference | 402 pins in 7 groups equal, none moved against release 3.1; the map written from the final layout equals the committed one; four broken copies fail | signoff-11 (`rebuilt`, `make check-pins`, `check-pins-final`, `check-pins-bad`) |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-11, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13) | signoff-11, bench `workload`; `make sim-spots` |
| Outputs equal to release 2.1's except `REVISION`'s read data, functional mode | no difference | none in 4 seeds of 250,000 core cycles (75,492 reads, 483 windows, 288,913 beats, resets of each domain alone) | `make release21-diff` in signoff-11 |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.258 ns (functional, slow: a spot offset register of the register file into the rotation fix-up's product register) | signoff-11 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.067 ns (shift, fast: `core_rst_n` into its synchronizer); +0.078 ns in the functional mode | signoff-11 |
| Core clock insertion from the port, at the sign-off's parasitics | <= 3.0 ns (target 2.90) | 2.783 ns slow (scan clock 2.800 ns), 1.253 ns fast | signoff-11, clock report |
| Divided clock insertion (divider included) | <= 3.5 ns (target 3.4) | 2.885 half, 2.839 quarter slow; 1.139, 1.200 fast | signoff-11, clock report |
| Skew within a domain, macro clock pins counted | <= 0.6 ns (target 0.55) | 0.42 core, 0.45 half, 0.29 quarter, 0.45 scan (slow); 0.32 at most (fast) | signoff-11, clock report |
| Port registers near their clock's mean arrival | <= 0.5 ns | 0.332 ns (slow) | signoff-11 |
| Core versus divided arrival at every crossing pair (192,608), clock gates counted | <= 0.7 ns (target 0.65) | 0.335 ns slow, 0.240 ns fast | signoff-11, clock report |
| Flow's parasitics and timing against the sign-off's | SPEF within 1%, arrivals within 10 ps, endpoints within 25 ps | SPEF equal on every net at all three corners; arrivals within 1.6 ps; endpoints near a miss within 2.1 ps (setup) and 1.7 ps (hold), four groups further apart with their causes | correlation-1; the release's hand-off SPEF equal to the sign-off's (signoff-11) |
| Static IR drop per rail | <= 3% | 0.070% on the worst rail (0.84 mV), fed at every TopMetal1 strap | signoff-11 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2%, at most about 63.8% with spares | 63.92% | signoff-11, route-8 |
| Spare groups, one at least in every unit region | 27 regions | 73 groups (876 cells), every region, inputs tied, outputs open; 8 revision pairs | signoff-11, `make check-floorplan-final` |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | route-8 |
| Cells | about 105,000 | 101,862 synthesized at `SPOTS` = 16 (sign-off's count), 126,603 on the layout | signoff-11, route-8 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0 | route-8, signoff-11 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-6 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with and without combining (at most 8 of 16 entries with it) | queue model full run with `M274` |
| Bank queue drops under random encoder jitter up to 0.5 cell, motion 0 to 0.25 | 0 | 0 (at most 15 of 16 entries) | queue model jitter run |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`. The lane rework of release 2.0 (commits `9c8d907` and `076151d`), the bank map of release 2.1, the `REVISION` register of release 3.0 and its value in releases 3.1 and 3.2 changed the RTL after it, each with its reason in the specification or the interface document and its own review (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (nine review tables, each finding with its result), floorplan with the pin map's design, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the bank map `M274` and `REVISION` (0x03020000), and the bench (twelve entries, among them `close_edges` and the reads of `ID` and `REVISION` after every reset; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20); faulty copies that the bench must fail (`make bench-bad`); the comparison with release 2.1 (`make release21-diff`, with its failing copies); the RTL assertions of the lane schedule (`make lane-schedule-bad`); scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- The pin map as an input of the layout, with its generator, its make target and the pin check on the placed and final layouts with its four broken copies; the sign-off's `rebuilt` check of the map.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die with the spare groups and revision pairs, the bank read clocks one buffer up their tree, and an ECO stage that mends timing and slew, capacitance and fanout on the routed layout; the routed-layout check (router markers, open nets, antennas, slew, capacitance and fanout over their limits, slack) with its faulty copies; the floorplan check with its faulty copies, the clock report at both corners with every crossing pair, utilization, GDS layers, the worst paths by interface and cause (`make path-groups`), the equivalence of the routed netlist with the RTL, and the hand-off views with the pin list and the spare list (`make handoff`, manifest in the integration notes).
- Parasitics as signed off throughout the flow: extraction of every routed layout by the open extractor with the technology LEF's via resistance and a SPEF for each corner with its capacitance scale, the same values in every estimate, every reported figure from a session of one corner, the sign-off's Liberty; the calibration against a sign-off run (`make correlation`, `scripts/spef_compare.py`) with its residuals traced to their causes; the clock trees designed again for these parasitics, every margin derived again, and the hand-off's SPEF and timing models at the slow, typical and fast corners from the final extraction. Release 3.1's miss of the core insertion limit is closed by release 3.2 (2.783 ns).
- The run records of releases 2.0 and 2.1 now say which of their comparisons with releases 1.0 and 2.0 compared two designs and which, run with the build folder inside the checkout, compared the design with itself.
- A metal-only fix rehearsed on release 3.2's layout (`runs/metal-1.rst`): the reach of the spares estimated from the layout (`scripts/spare_reach.py`), the changes chosen by stated rules (`make metal-candidates`), the metal-only stage that routes only the planned nets and splices them into the released DEF (`make metal-layout`), its own checks (`make metal-checks`) and its own sign-off configuration with `[frozen]` against release 3.2's DEF, run by `make signoff` after the release's; two scratch trials beyond the estimate's reach; the integration notes and the specification give the measured reach and cost. The review's W10 and W4 rows and the specification's `MINOR` were put right, and release 3.2's 14 ps between the flow and the sign-off on its worst setup path was traced to its cause.

Open, with its figure in `signoff/pending`:

- Windows follow the head only up to about d/142 cells per frame (0.150 to 0.449 by scan angle and pitch at 16 spots, full run with `M274`), since the shortest window period is 568 core cycles. Above that, closes are held and samples outside the open window are counted and lost (5.1% at 0.25 and 66.7% at 1.0 cell per frame), because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: the flow reads setup on crossings from the half and quarter clocks 10 to 14 ps better than the sign-off, because the layout tool drops the slew of the clock muxes' `test_mode` select arc, whose net is slow (0.82 ns); the cure (a buffer or repair of that net) and the crossing-gate script's failure on a stop at its pair guard wait for the next base layout, since a change to `flow/` would rebuild the tree (`runs/metal-1.rst`); the unused tie-high of revision bit 7 and some spare inputs lie under other nets' Metal2, so a metal fix that must reach them has to reroute one held wire each, and the next base layout should keep a way into those pins; the reach estimate missed the measured cost of a rebuild by -18 to +144%, most where an input driver is weak; utilization is 63.92%, 0.12 point over the 63.8% that the spare count was set against and inside the band's 64%, because at the sign-off's parasitics the repairs add 2,100 more buffers than release 3.1's did (`route-8`); the tree builder's latest core register moved by up to 0.2 ns with the leaves' slew aim, and by 0.05 ns between layouts of one tree, so the 0.1 ns inside the limit is kept as a target; the crossing-gate script does not fail when its trim stops on the pair guard, so such a layout is caught only by the clock report and the sign-off; a bank's read clock runs one leaf delay ahead of its write clock, and no simulation with delays drives a same-address read and write in one cycle; the electrical repair's 12% was not measured again; synthesis maps with the kit's newer Liberty while the layout and the sign-off time with the platform's copy; the flow reads the output ports' budgets, the AXI inputs of the half clock and a few multi-input cells worse than the sign-off and the recovery checks up to 36 ps better (`runs/correlation-1.rst`); a register read at the half edge where a core register changes returns the old value in the layout and the new one in a simulation without delays, and a divided domain that leaves reset at one of its own edges starts one divided cycle earlier in such a simulation (interface document, section AXI4-Lite behaviour; the second is stated from the RTL's clocking without a directed test); no simulation compares release 3.2 with release 3.1, whose RTL differs in one constant; under random encoder jitter of 0.5 cell at 0.05 cell per frame `M274` uses 15 of the 16 queue entries, and a jitter that alternates between two head positions can make either map drop (outside the supported geometry, bench run `overload`); two mutants survive the bench (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries), both equivalent at the ports (argued in `runs/release-1.0.rst`); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the bench on faulty copies, the whole flow at full size to a routed layout with its checks (routing, floorplan with spares and the pin check on the placed and final layouts, each with faulty copies), the equivalence of the routed netlist with the RTL, the sign-off's early check of the placed layout, the queue model's quick run, and the own simulation checks, among them the comparison with release 2.1. It took 30 minutes on a clean clone of `34edd1b` with an empty `HOME` on this machine (15 cores), beside a clean `make signoff`. The metal rehearsal stays out of it.

    make layout          # synthesis to GDS, build/flow/final
    make handoff         # the hand-off views and MANIFEST in build/handoff
    make release21-diff  # the design against release 2.1 on the same random inputs
    make pin-map         # renew the committed pin map from the floorplan (a deliberate change)
    make correlation SIGNOFF_OUT=DIR  # the flow's arrivals and endpoint slacks against a sign-off run's
    make metal-layout    # the metal rehearsal's stage on release 3.2's layout, build/metal/final
    make metal-checks    # its own checks: splice, routing, clocks, slack through the changes, equivalence, bench, comparison
    make metal-candidates  # the reach of the spares and the rehearsal's candidate gates by its rules
    make signoff         # everything from a clean checkout, the release's sign-off, then the rehearsal's (111 minutes in signoff-13, 55 of them the rehearsal's)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc -D layout=FOLDER --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
