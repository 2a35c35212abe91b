# Nzara-DIL

Nzara-DIL is the multi-spot deinterleaver of a darkfield wafer inspector's acquisition ASIC, in IHP SG13G2. It takes four 16-bit samples per 125 MHz core cycle from `SPOTS` interleaved laser spots (16 in this implementation, the planned count), delays each spot in SRAM delay lines so that all spots line up, corrects every sample (dark offset, gain, baseline), rotates each spot's offset by the scan angle to find its cell in a 64 x 32 cell window of the wafer map, and keeps an 8-bit peak and a 24-bit sum per cell in eight double-buffered SRAM banks. Closed windows leave on a 128-bit valid/ready stream, and the block is configured over AXI4-Lite on its divided half clock. It is one flat level, `nzara_dil`, with twelve `RM_IHPSG13_2P_512x32_c2_bm_bist` macros. Each spot lane forms its four products (gain, and three for the rotation of its offset) with one multiplier on the core clock, one product a core cycle, so that sixteen lanes fit the specified cell count.

![Final layout of release 3.3, run signoff-15: pin groups as bars along the edges, macros named, cells coloured by unit, spare groups (x) and revision pairs (R) marked](runs/layout.png)

## Release 3.3

Release 3.3 mends two faults of release 3.2. `QUEUE_DROPS` counted the operations of frames handed to the lanes before a core reset (70 after the specification's first constructed overload at 16 spots): the serializer now keeps its streams off while the clear after a core reset runs, and the bench test `core_reset_stale` reads 0. And no timing session followed the registers' clear arcs, so the paths from a clearing register into running domains were never timed: with the arcs on, release 3.2's layout has 38,499 functional endpoints behind a clear, 12,457 of them missing setup at the slow corner by up to 15.3 ns (run `clear-arcs-1`). Both modes' constraints now switch the arcs on for the mapped netlist, so the flow repairs these paths and the sign-off judges them. A path through a clear whose capture the same reset makes irrelevant gets 8 core cycles into registers that the reset holds, or 2 where the reset only masks the first capture, each group with its reason in the constraints and the specification (section Resets); `make reset-garbage` runs the bench with unknown values injected where a capture is let go, and measures every synchronized reset.

Release 3.3 is commit `90a46fb`, signed off by a clean `make signoff SIGNOFF_FLAGS=--record` in a fresh clone (run `signoff-15`, `runs/release-3.3.rst`): every own check passes and the sign-off command gives SIGNOFF PASS with 30 checks, setup +0.184 ns, hold +0.089 ns, 132.1 mW and 0.063% of static drop; `signoff run --release` gives SIGNOFF PASS, 31 checks (`signoff-15r`), and the kit's extra DRC rules found no marker in 862 rules (`drc-extra-7`). On its layout 38,499 functional endpoints have a path through a clear and none misses (worst setup +0.231 ns, worst hold +0.510 ns). Its first layout (run `signoff-14`, commit `3055986`) missed the half and scan clocks' skew, the scan clock's insertion, 14 crossing pairs and the utilization band; run `route-10` traced the clock misses to two causes in the tree stage, which the layout of `90a46fb` mends: the crossing-gate script hung `close_toggle`'s clock wire on a weak tree net three levels up, which slowed 93 half-clock sinks by 0.16 ns, and the tree builder left weak inverters on the long nets of the register file's gated subtrees, whose routed capacitance is 40 to 60% over the estimate. A moved register now takes its clock through a tap buffer beside the tree net's driver, and after the trees are built every clock buffer or inverter whose estimated slew exceeds the leaves' aim steps up one size (floorplan document, section Clock trees).

For the chip, the pins are unchanged (release 3.1's map, checked pin by pin), `REVISION` reads 0x03030000 (the first layout of release 3.3 was never handed off), and `QUEUE_DROPS` no longer counts stale operations after a core reset; against release 2.1 every output is equal except `REVISION`'s read data and lower `QUEUE_DROPS` answers (`make release21-diff`). `make handoff` wrote every view of release 3.3, and the integration notes give its views and insertion delays.

Earlier releases rebuild from their own commits with `make signoff` in a clean checkout: release 3.2 (clock trees for the sign-off's parasitics) is commit `ad0949d`, release 3.1 (designed pin map) is commit `9a0d97a`, release 3.0 (spare cells, `REVISION`, pins from the pin placer) is commit `1d1476d`, release 2.1 (bank map ECO on release 2.0's layout) is commit `5ffbe43`, release 2.0 (16 spots, `M234`) is commit `479d8e0`, and release 1.0 (10 spots) is commit `a921a65` (`runs/release-3.2.rst` and the records of the others). Their clock figures were taken at the flow's parasitics of their time up to release 3.1. The comparisons of releases 2.0 and 2.1 with their predecessors that ran with the build folder inside the checkout compared the design with itself; the records of those releases list which runs did.

A metal-only fix was rehearsed on release 3.2's layout (run `metal-1`, `runs/metal-1.rst`): four gates rebuilt from spares 25 to 230 um away and one revision bit moved, 21 nets rerouted with every other wire held, no cell changed, SIGNOFF PASS with 30 checks under its own configuration (`signoff/nzara_dil_metal.toml`). Its scripts and patches stay in `eco/`, outside the build and CI, since they start from release 3.2's DEF, which they check by its checksum; they run with `make signoff` at commit `8167044`.

## Targets and results

Figures of release 3.3 from run `signoff-15`, a clean `make signoff SIGNOFF_FLAGS=--record` of `90a46fb` in a fresh clone (the layout built from synthesis to GDS, the own scripts on the final layout at the sign-off's parasitics, one corner a session, and the sign-off command in both modes at the slow, typical and fast corners), with `signoff-15r` (`signoff run --release`) and `drc-extra-7` (the kit's extra DRC rules) on the same build. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release`: SIGNOFF PASS, 31 checks | signoff-15, signoff-15r |
| Paths through the registers' clears, both modes, all corners | >= 0 | 38,499 functional endpoints, none missing; worst setup +0.231 ns (slow), hold +0.510 ns (fast); none in shift mode | signoff-15 (`make clear-arcs`) |
| Operations of frames handed before a core reset | not counted in `QUEUE_DROPS` | 0 after the specification's first overload (70 on release 3.2's RTL) | bench `core_reset_stale`, `make bench-bad` |
| Captures let go after a reset, with unknown values injected | no effect at the ports or in the bench | 18 of 18 runs pass; every synchronized reset 16 core cycles or longer; four faulty inputs fail | `make reset-garbage` in signoff-15 |
| Pin map held: committed map equal to the generated one and to both layouts, rules kept | no difference | 402 pins in 7 groups equal, none moved against release 3.1; four broken copies fail | signoff-15 (`make check-pins`, `check-pins-final`, `check-pins-bad`) |
| Throughput on the sustained workload | >= 16 samples per quarter cycle (`SPOTS`) | 16 | signoff-15, bench `workload` |
| Throughput per spot on the sustained workload | >= 1.0 sample per spot per quarter cycle | 1.00 (also at `SPOTS` = 8, 10 and 13) | signoff-15, bench `workload`; `make sim-spots` |
| Outputs equal to release 2.1's except `REVISION`'s read data and lower `QUEUE_DROPS` answers, functional mode | no other difference | none in 4 seeds of 250,000 core cycles (75,492 reads, 483 windows, 288,913 beats, resets of each domain alone) | `make release21-diff` in signoff-15 |
| Worst setup slack, all clocks, modes and corners | >= 0 | +0.184 ns (functional, slow: delay-line memory 2's read data into the deinterleaver's read register) | signoff-15 |
| Worst hold slack, all clocks, modes and corners | >= 0 | +0.089 ns (functional, fast: bank 7's merge engine write valid into its SRAM's `B_MEN`); +0.104 ns in shift mode | signoff-15 |
| Core clock insertion from the port, at the sign-off's parasitics | <= 3.0 ns (target 2.90) | 2.718 ns slow, 1.236 ns fast; scan clock 2.718 ns slow, 1.237 ns fast | signoff-15, clock report |
| Divided clock insertion (divider included) | <= 3.5 ns (target 3.4) | 2.666 half, 2.697 quarter slow; 1.135, 1.149 fast | signoff-15, clock report |
| Skew within a domain, macro clock pins counted | <= 0.6 ns (target 0.55) | 0.414 core, 0.322 half, 0.337 quarter, 0.434 scan slow; 0.251 at most fast | signoff-15, clock report |
| Port registers near their clock's mean arrival | <= 0.5 ns | 0.172 ns half, 0.102 ns core, 0.081 ns quarter (slow, the sign-off's check) | signoff-15 |
| Core versus divided arrival at every crossing pair (193,088), clock gates counted | <= 0.7 ns (target 0.65) | 0.488 ns slow, 0.197 ns fast; 10,586 endpoints reached only through a clear are counted apart | signoff-15, clock report |
| Flow's parasitics and timing against the sign-off's | SPEF within 1%, arrivals within 10 ps, endpoints within 25 ps | SPEF equal on every one of 126,464 nets at all three corners; every register clock pin within 3.6 ps; endpoints within 25 ps: 73.8% setup slow and 99.1% hold fast in the functional mode (92.5% of register-to-register setup; recovery, output ports and the half clock's AXI registers lie further apart, as traced in `correlation-1`), 99.5% and 99.5% in shift; worst setup 0.169 ns in the flow against 0.184 ns, worst hold equal | correlation-2 |
| Static IR drop per rail | <= 3% | 0.063% on the worst rail (0.75 mV), fed at every TopMetal1 strap | signoff-15 |
| Utilization (cells without fill, plus macros, over the core) | 62 +- 2%, at most about 63.8% with spares | 64.00% (63.997%, about 190 um2 of cells inside the band) | signoff-15 (`make utilization`) |
| Spare groups, one at least in every unit region | 27 regions | 73 groups (876 cells), every region, inputs tied, outputs open; 8 revision pairs | signoff-15, `make check-floorplan-final` |
| Outline | 3:2 rectangle, <= 6.35 mm2 | 3086.25 x 2057.5 um, 6.350 mm2 | signoff-15 |
| Cells | about 105,000 | 102,095 synthesized at `SPOTS` = 16 (sign-off's count), 126,583 on the layout | signoff-15 |
| Queue head to bank write without contention | <= 6 core cycles | 4 at most, every operation of all 12 runs | `make head-latency` in signoff-15 |
| Router markers, open nets, antenna faults, DRC, LVS | 0 | 0, 0, 0, 0, 0 | signoff-15 |
| The kit's extra DRC rules, once | 0 | 0 markers, 862 rules | drc-extra-7 |
| Bank queue drops, pitch 1.0 to 1.5, motion 0 to 1 cell per frame | 0 | 0 with and without combining (at most 8 of 16 entries with it) | queue model full run with `M274` |
| Bank queue drops under random encoder jitter up to 0.5 cell, motion 0 to 0.25 | 0 | 0 (at most 15 of 16 entries) | queue model jitter run |

`SPOTS` = 16 is the value whose synthesized netlist comes nearest the specified 105,000 cells (`runs/synthesis-3.rst`); 15 gives 97,808. `design.json` passes `NZARA_SPOTS=16` to the design and to the bench, and the bench runs at 8, 10, 13 and 16 (`make sim-spots`).

## Status

RTL freeze: commit `1cdbf57`. The lane rework of release 2.0 (commits `9c8d907` and `076151d`), the bank map of release 2.1, the `REVISION` register of release 3.0, its value in releases 3.1 to 3.3 and the serializer's clear mask of release 3.3 changed the RTL after it, each with its reason in the specification or the interface document and its own review (`doc/design_review.rst`).

Closed:

- Specification, interface, design review (ten review tables, each finding with its result), floorplan with the pin map's design, queue model and integration notes in `doc/`.
- RTL at `SPOTS` = 16 with the bank map `M274` and `REVISION` (0x03030000), and the bench (twelve entries, among them `close_edges`, `core_reset_stale` and the reads of `ID` and `REVISION` after every reset; lines 100% and branches 99.6% covered, mutants 28 of 30 and 20 of 20); faulty copies that the bench must fail (`make bench-bad`); the comparison with release 2.1 (`make release21-diff`, with its failing copies); the RTL assertions of the lane schedule (`make lane-schedule-bad`); scan shift through all sixteen chains, four-state control outputs after reset, divider phase after every reset (RTL and netlist), queue head to bank write, and the workload at `SPOTS` = 8, 10, 13 and 16.
- The pin map as an input of the layout, with its generator, its make target and the pin check on the placed and final layouts with its four broken copies; the sign-off's `rebuilt` check of the map.
- Constraints for the functional and shift modes, the flow from synthesis to GDS at the 6.35 mm2 die with the spare groups and revision pairs, the bank read clocks one buffer up their tree, and an ECO stage that mends timing and slew, capacitance and fanout on the routed layout; the routed-layout check (router markers, open nets, antennas, slew, capacitance and fanout over their limits, slack) with its faulty copies; the floorplan check with its faulty copies, the clock report at both corners with every crossing pair, utilization, GDS layers, the worst paths by interface and cause (`make path-groups`), the equivalence of the routed netlist with the RTL, and the hand-off views with the pin list and the spare list (`make handoff`, manifest in the integration notes).
- Parasitics as signed off throughout the flow: extraction of every routed layout by the open extractor with the technology LEF's via resistance and a SPEF for each corner with its capacitance scale, the same values in every estimate, every reported figure from a session of one corner, the sign-off's Liberty; the calibration against a sign-off run (`make correlation`, `scripts/spef_compare.py`) with its residuals traced to their causes; the clock trees designed again for these parasitics, every margin derived again, and the hand-off's SPEF and timing models at the slow, typical and fast corners from the final extraction. Release 3.1's miss of the core insertion limit is closed by release 3.2 (2.783 ns).
- The run records of releases 2.0 and 2.1 now say which of their comparisons with releases 1.0 and 2.0 compared two designs and which, run with the build folder inside the checkout, compared the design with itself.
- Operations of frames handed before a core reset are no longer counted in `QUEUE_DROPS` (release 3.3): the bench test `core_reset_stale` with its faulty copy, and the comparison with release 2.1, which lets only `REVISION` and lower `QUEUE_DROPS` answers differ.
- Paths through the registers' clears timed in the flow and the sign-off (release 3.3): the constraints' clear-arc switch for mapped netlists, the multicycle paths of 8 and 2 core cycles with their reasons, `make clear-arcs` in each mode and corner with its faulty copy, `make reset-garbage` with four faulty inputs, and the clock report, which counts the endpoints reached only through a clear apart from the crossing pairs.
- The clock trees of release 3.3 (`runs/route-10.rst`): a crossing register moved up its tree takes its clock through a tap buffer beside the tree net's driver, and every clock buffer or inverter whose estimated slew exceeds the leaves' aim steps up one size after the trees are built; release 3.3's first layout missed the half and scan clocks' skew, the scan clock's insertion, 14 crossing pairs and the utilization band (`signoff-14`), and its layout now meets each.
- A metal-only fix rehearsed on release 3.2's layout (`runs/metal-1.rst`): the reach of the spares estimated from the layout (`scripts/spare_reach.py`), the changes chosen by stated rules (`make metal-candidates`), the metal-only stage that routes only the planned nets and splices them into the released DEF (`make metal-layout`), its own checks (`make metal-checks`) and its own sign-off configuration with `[frozen]` against release 3.2's DEF, run by `make signoff` after the release's; two scratch trials beyond the estimate's reach; the integration notes and the specification give the measured reach and cost. The review's W10 and W4 rows and the specification's `MINOR` were put right, and release 3.2's 14 ps between the flow and the sign-off on its worst setup path was traced to its cause.

Open, with its figure in `signoff/pending`:

- Windows follow the head only up to about d/142 cells per frame (0.150 to 0.449 by scan angle and pitch at 16 spots, full run with `M274`), since the shortest window period is 568 core cycles. Above that, closes are held and samples outside the open window are counted and lost (5.1% at 0.25 and 66.7% at 1.0 cell per frame), because the 128-bit port carries 16 cells per quarter cycle.

Known weaknesses, not misses of a limit: the utilization of 64.00% (63.997%) lies about 190 um2 of cells inside the band, so a change that adds a few dozen cells can take a later layout over it; the placement times the paths through the clears, which made release 3.3's trees 0.13 to 0.17 ns later by the tree stage's estimate than a placement without them, kept because that placement took 0.3 point more area (`runs/route-10.rst`); the clock cells are sized to one aim, the leaves' slew, and no other aim was built; the flow reads setup on crossings from the half and quarter clocks 10 to 14 ps better than the sign-off, because the layout tool drops the slew of the clock muxes' `test_mode` select arc, whose net is slow (0.82 ns); the cure (a buffer or repair of that net) and the crossing-gate script's failure on a stop at its pair guard are not part of release 3.3, which changes only what its two mends and its clock trees need (`runs/metal-1.rst`); the unused tie-high of revision bit 7 and some spare inputs lie under other nets' Metal2, so a metal fix that must reach them has to reroute one held wire each, and a later base layout should keep a way into those pins; the reach estimate missed the measured cost of a rebuild by -18 to +144%, most where an input driver is weak; the tree builder's latest core register moved by up to 0.2 ns with the leaves' slew aim, and by 0.05 ns between layouts of one tree, so the 0.1 ns inside the limit is kept as a target; the crossing-gate script does not fail when its trim stops on the pair guard, so such a layout is caught only by the clock report and the sign-off; a bank's read clock runs one leaf delay ahead of its write clock, and no simulation with delays drives a same-address read and write in one cycle; the electrical repair's 12% was not measured again; synthesis maps with the kit's newer Liberty while the layout and the sign-off time with the platform's copy; the flow reads the output ports' budgets, the AXI inputs of the half clock and a few multi-input cells worse than the sign-off and the recovery checks up to 36 ps better (`runs/correlation-1.rst`); a register read at the half edge where a core register changes returns the old value in the layout and the new one in a simulation without delays, and a divided domain that leaves reset at one of its own edges starts one divided cycle earlier in such a simulation (interface document, section AXI4-Lite behaviour; the second is stated from the RTL's clocking without a directed test); no simulation compares release 3.3 with release 3.2 apart from the two releases' comparisons with release 2.1; the multicycle paths through clears rest on the reasons in the constraints and on `make reset-garbage`, whose four-state injection covers the exercised resets of six bench runs and not every reset edge; synthesis sees no clear arcs, since it reads the constraints before the reset nets exist; under random encoder jitter of 0.5 cell at 0.05 cell per frame `M274` uses 15 of the 16 queue entries, and a jitter that alternates between two head positions can make either map drop (outside the supported geometry, bench run `overload`); two mutants survive the bench (the `CLEAR_DROPS` counter's bit 14 and the unreset queue entries), both equivalent at the ports (argued in `runs/release-1.0.rst`); the queue head latency checker is bound into the design, which the sign-off's bench does not allow, so it runs in `make tests` only; and the static IR drop is the block's own share.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the bench on faulty copies, the whole flow at full size to a routed layout with its checks (routing, floorplan with spares, the pin check on the placed and final layouts, and the paths through the registers' clears, each with faulty copies), the equivalence of the routed netlist with the RTL, the sign-off's early check of the placed layout, the queue model's quick run, the bench with unknown values injected after resets, and the own simulation checks, among them the comparison with release 2.1. It passed in 33 minutes on a clean clone of `90a46fb` (the code of the final commit; later commits change documents and records only) with an empty `HOME` on this machine (15 cores), beside the release bars' run `signoff-15r`. The metal rehearsal stays out of it.

    make layout          # synthesis to GDS, build/flow/final
    make handoff         # the hand-off views and MANIFEST in build/handoff
    make release21-diff  # the design against release 2.1 on the same random inputs
    make pin-map         # renew the committed pin map from the floorplan (a deliberate change)
    make correlation SIGNOFF_OUT=DIR  # the flow's arrivals and endpoint slacks against a sign-off run's
    make clear-arcs      # the paths through the registers' clears in each mode and corner, final layout
    make reset-garbage   # the bench with unknown values where the constraints let a capture after a reset go
    make signoff         # everything from a clean checkout and the sign-off; every step runs, the failed ones are listed (60 minutes in signoff-15, 32 of them in the sign-off command)

`build/` is the only output folder and can be a link to a cache folder. A release is rebuilt by `make signoff` in a clean checkout of its commit. The kit's extra DRC rules run once with `signoff run signoff/nzara_dil_drc.toml --only drc -D layout=FOLDER --out DIR`.

## Tools

The project needs the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and steps. All their invocations stand in `tools/`. OpenROAD and KLayout draw the pictures and stream the GDS, Verilator builds the bench for the sign-off, and the IHP SG13G2 kit is read from `$PDK_ROOT`.
