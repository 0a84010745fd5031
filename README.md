# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Routed top: eight slices, the spine between the rows and the west region](runs/pictures/mca_top_routed.png)

The slice alone, routed, is in [runs/pictures/mca_slice_routed.png](runs/pictures/mca_slice_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Release 1.1 (in progress)

Release 1.1 drops a copy whose codeword has an uncorrectable error, counts it in `ECC_UNCORRECTABLE` and gives its class credit back, where release 1.0 sent such a copy with an undefined record. `ID` reads 0x4D43_4111. The change and its meeting cases are in [doc/interface.rst](doc/interface.rst) (Uncorrectable copies, Changes from release 1.0), its review in [doc/design_review.rst](doc/design_review.rst) (E1 to E4), and its pipeline in [doc/plan.rst](doc/plan.rst).

Release 1.1 is a functional ECO on release 1.0's routed layouts. Release 1.0's RTL, bench, models and scripts stay as they are, so `make` still rebuilds release 1.0's databases. The RTL, bench and model changes are patches in `eco/`, which `make eco-sources` applies to a copy in `build/eco/src`. `scripts/eco_cones.py` turns the two synthesized netlists into a patch of the routed database, and the stages in `flow/eco` apply it with every release cell kept in place, route only the nets whose pins changed, and add only the new flops to the clock tree. Each ECO level has its own sign-off configuration with the same locked limits, a `[frozen]` table on the release database and goals on the cells added, removed and moved (`signoff/mca_slice_eco.toml`, `signoff/mca_top_eco.toml`). `make signoff` now builds release 1.1: release 1.0 from the checkout, the ECO on each level, the sign-off of both ECO levels, the own checks on the ECO layouts and the hand-off from them. `make signoff-1.0` and `make release-1.0` keep release 1.0's targets.

Neither release carries spare cells, so a later change can't be metal-only either.

Status of release 1.1, from this checkout's runs (records in [runs/eco_1.rst](runs/eco_1.rst)):

| Item | State |
|---|---|
| Patched bench (11 runs, `eco/bench.patch`) | passes on the patched RTL, 800 copies per 1000 cycles and first copy after 7 cycles; fails 6 runs on release 1.0's RTL; 6 bad inputs in `tests/cases/eco_bench` each caught (`make eco-bench-cases`) |
| Mutants and coverage on the patched design | `signoff run signoff/mca_top_eco.toml --only lock,design,bench,mutants,coverage` passes (5 passed); two survivors, below |
| Pick model with the restore (`make model-eco`) | every run as expected, 13 runs |
| Slice ECO (runs eco-slice-8 to eco-slice-20, scripts of commit `3a1abbb`) | eco-slice-20 routed with no router violation, no release cell moved or removed, 243 cells added (goal at most 244), 1 new cell resized and one release buffer swapped to SLVT in place; setup +5.0 ps at SS, hold +6.3 ps at FF, no slew or capacitance miss (flow figures); 41,155 release nets keep their wires and 573 were routed again; picture below is eco-slice-20 |
| Slice ECO sign-off (eco-slice-20) | `signoff run signoff/mca_slice_eco.toml`, not recorded: 27 checks pass, among them `electrical`, setup (+5.0 ps) and hold (+8.1 ps) in both modes, `frozen`, `goals`, `drc`, `lvs`, `ir` and `gatesim`; with `--record`, SIGNOFF OPEN (28 passed, nothing failed), since `equiv` leaves the corrector's 126 registers undecided (a `tool:` row; `make eco-cone-equiv` stands in) |
| Top ECO (eco-top-2, on eco-slice-20's views) | routed with no violation, 42 cells added and 5 swept, setup +12.4 ps, hold +7.4 ps, no slew or capacitance miss (flow figures); 24,244 release nets keep their wires and 73 have new ones |
| Top ECO sign-off (eco-top-2) | `signoff run signoff/mca_top_eco.toml --record`, after the slice's recorded run: SIGNOFF OPEN, 29 checks pass, among them `electrical`, `slack` (setup +71.9 ps, hold +8.5 ps), `frozen`, `goals`, `drc`, `lvs` and `clocks`; `levels` is open only because the slice's report reads OPEN on its `equiv` row |
| Own checks on the ECO layouts (eco-slice-20, eco-top-2) | all pass: four-state check, scan shift through every chain, flat timing at SS and FF in both modes (thinnest: `func` hold at FF +3.6 ps), targets, IR drop at the workload (slice 0.637%, top 0.996% at most), withdrawn shape, hand-off (32 files), `make eco-cone-equiv` and its bad input |
| Release run of 1.1 from a clean checkout | not run |

The open misses of both ECO levels stand in [signoff/pending](signoff/pending).

![Routed slice after the ECO, new cells in red](runs/pictures/mca_slice_eco.png)

The two mutant survivors of the patched design's draw are a credit FIFO entry's clock gate with its clock inverted (`mca_clock_gate.sv` line 12 in `u_slice_0.port[0].u_credit_fifo.slot[3]`) and the held pick's term of the stage 2 discard stuck at 0 (`mca_search.sv` line 175), both of the same kinds as release 1.0's survivors. `formal/run.sh pick_pending` on the patched RTL proves for every depth that a held pick has its pending bit set, as for release 1.0, since the search is unchanged.

## Release 1.0

Release 1.0 is commit `e1e54df`, built in run `release-2` from a clean clone of that commit in an empty build folder (record in [runs/release_1.rst](runs/release_1.rst)). `make signoff` ended with status 0, with **SIGNOFF PASS** at both levels (slice 27 passed, top 28 passed) and every own check passing, and `signoff run --release` gave **SIGNOFF PASS** on the slice (28 passed) and on the top (29 passed). The run's record of `runs/signoff.csv` is committed after it.

The hand-off folder, written by `make handoff` into `build/handoff`, holds:

| Files | For |
|---|---|
| `gds/mca_slice.gds`, `gds/mca_top.gds` | layout of the slice, and of the top with the eight slices merged |
| `lef/mca_slice.lef`, `lef/mca_top.lef` | abstracts with pins, obstructions and the top's M8 and M9 supply |
| `lib/LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | timing models of each level at the three corners |
| `verilog/LEVEL.v`, `verilog/LEVEL_pg.v` | final netlists, and the same with supply pins for LVS |
| `spef/LEVEL_nominal.spef` | parasitics of each level |
| `sdc/LEVEL_MODE_CORNER.sdc` | standalone constraints for `func` and `shift` at each corner |
| `scan/LEVEL_scan.txt` | scan chains, their ports, clocks and lengths, and `scan_en` |
| `kit/kit_setup.sh` | the kit-modification script that removes the withdrawn shape |
| `MANIFEST.tsv`, `NOTES.txt` | checksums and the building commit of every file, and what the files leave out |

How to use them is in [doc/integration.rst](doc/integration.rst), and the store's banking in [doc/banking.rst](doc/banking.rst).

## Status

Closed: both levels are signed off in the release run `release-2` (commit `e1e54df`) under the recording and the release bars, and every own check of that run passes: flat timing in both modes at SS and FF, the targets, IR drop at the workload's activity, the withdrawn shape in 24 netlists, DEFs, views and hand-off files, the scan shift through every chain of both levels, and the four-state check. [signoff/pending](signoff/pending) is empty.

Open, as the record lists them: four surviving mutants (below); the slice's size against its estimate ([doc/plan.rst](doc/plan.rst)); `lock` not applicable in the release clone (it passes in the working checkout); the slice's fast timing view, whose timing groups come out in a different order from build to build, so its checksum in the manifest does not repeat; `make banking-figures`, which has no bad input that it fails on; and `make release`, whose two command lines were run by hand in `release-2` rather than as one target.

RTL freeze: the RTL was frozen at commit `df115ed`. Since then it changed once, in `df8f7d8` (credit registers), for the flat timing report of `make-signoff-1`.

The figures below come from `release-2` unless the row says otherwise. Sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv), and the flow's figures of each run in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | slice +6.3 ps, top +77.0 ps in sign-off; flat +6.3 ps | `release-2` |
| Hold | 0 ps | slice +14.2 ps, top +8.5 ps in sign-off; flat +19.4 ps at SS, +8.5 ps at FF, +14.7 ps at typical (reported only) | `release-2` |
| Egress MAC clock | 1.6 ns | both levels pass in sign-off | `release-2` |
| Scan shift | 10 ns | both levels pass in sign-off (mode `shift`); flat shift hold +38.5 ps at SS, +15.4 ps at FF; every chain of both levels flushed by `make scan-shift` | `release-2` |
| Insertion delay at every flop and macro, flat | at most 600 ps | `clk` 396.4 to 475.5 ps at SS, 269.7 to 340.8 ps at FF; `mac_clk` 393.8 to 476.9 ps at SS, 270.7 to 338.3 ps at FF | `release-2`, `make flat-timing` |
| Clock skew, flat | at most 100 ps | `clk` 79.0 ps at SS, 71.1 ps at FF; `mac_clk` 83.1 ps at SS, 67.6 ps at FF; slice alone 48.1 ps, top 50.8 ps in sign-off | same |
| SLVT share of cells | at most 35% | slice 18.6%, top 7.5%, whole block 18.0% | `release-2`, `make check-targets` |
| Slice outline | aspect 1.5 to 2.5, 50% start; at most 12,101 um2 after freeze | die 154.008 x 78.570 um (12,100.4 um2), 1.96:1, 50.0% at the floorplan; the goal passes in sign-off | `release-2` |
| Channels between slices | at most 10 um | 10.0 um at the spine, 5.4 um between columns | `release-2`, `make check-targets` |
| Static IR drop per rail | at most 2.5% (plan: 1.0% slice, 1.5% top) | own check on the workload: slice plus top 1.534% VDD, 1.613% VSS (slice alone 0.602% and 0.634%, top alone 0.933% and 1.000%); sign-off: slice 0.22% (1.5 mV at 20.2 mW), top 1.18% (8.3 mV at 170.2 mW) | `release-2`, `make ir-drop` |
| Idle-port latency | at most 12 cycles | 7 | bench `+test=latency`, sign-off `bench` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload`, sign-off `bench` |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 (first synthesis); 41,407 placed and routed; why it is above the estimate is in [doc/plan.rst](doc/plan.rst) | first synthesis, `release-2` |
| Top cells (estimate) | about 10,000 | 8,955 at the first synthesis, 9,312 with the credit registers; 19,352 placed and routed, of them 6,426 repair cells (the egress port buffers among them) and 2,937 hold buffers | `release-2`, `make cell-classes` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.5% | `make-signoff-2`; `coverage` passes in `release-2` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (27 passed, 28 under `--release`); top: SIGNOFF PASS (28 passed, 29 under `--release`); DRC 0 at both levels | `release-2` |

Mutants: the top's draw catches 29 of 30 and 19 of 20, and the slice's draw 29 of 30 and 19 of 20 (runs `tbmut-top` and `tbmut-slice`, `signoff run --only bench,mutants` on the bench of commit 52f2d17; the top's draw gave the same on commit `7974681` with the credit registers, and the slice's in `make-signoff-1`). The class-1 ring drain of the `order` run now catches the slice draw's class-credit mutant (`mca_search.sv` line 68, slot 100 of port 2). Four survivors remain, two in each draw, and each is argued in [doc/testbench.rst](doc/testbench.rst) to change nothing at the ports: a credit FIFO entry's clock gate on the falling edge and the held-pick term of the stage 2 discard (top), a credit FIFO entry's gate that no longer opens in reset and the pending term of the held pick's readiness stuck at 1 (slice). `make formal` proves with SymbiYosys that three of them change nothing at the ports under the interface's rules: the two credit FIFO mutants by an equivalence of the slice's credit FIFO outputs to the design's, unbounded, and the pick term by a 32-step k-induction that a held pick always has its pending bit set. The stage 2 discard mutant changes when copies leave a busy port (in `backpressure` and `protocol` slice 4's copies leave up to 4 cycles later), for which the interface gives no latency. All four stay listed as survivors, since no test at the level's ports kills them. The sign-offs of `make-signoff-2` drew the same survivors and the same counts, and the four sign-offs of `release-2` left the same four survivors.

## Tools

The build needs the tools of the machine image: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), SymbiYosys (`sby`), Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package `rumur`, and the bench cases need `patch`.

## Running

| Command | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform without the withdrawn shape |
| `make place-slice` | slice synthesis, floorplan, grid, placement, scan and repair |
| `make gds-slice` | slice clock tree, repair, routing, ECO rounds, fill and GDS |
| `make views-slice` | slice hand-off views: LEF abstract, Liberty a corner, netlist, parasitics |
| `make gds-top` | top synthesis through GDS on the slice's views, slices merged in |
| `make signoff` | release 1.1: both release 1.0 levels from a clean checkout to GDS, the ECO on each, `signoff` on both ECO levels with their figures recorded, then the own checks and the hand-off from the ECO layouts |
| `make release` | `signoff run --release` on both ECO levels, after `make signoff` |
| `make signoff-1.0`, `make release-1.0` | the same for release 1.0's levels alone |
| `make eco-sources` | the patched RTL, bench and models in `build/eco/src` |
| `make eco-synth-slice`, `make eco-synth-top` | synthesis of the patched RTL with release 1.0's settings |
| `make eco-slice`, `make eco-views-slice`, `make eco-top` | the ECO stages on release 1.0's routed slice and top, to GDS and views, with a picture of the slice's new cells |
| `make eco-bench-cases`, `make eco-xcheck`, `make model-eco` | the patched bench on six broken copies of the patched RTL, the four-state check and the Murphi models of the patched design |
| `make eco-scan-shift`, `make eco-checks`, `make eco-handoff`, `make eco-reports` | the own checks, hand-off and reports on the ECO layouts |
| `make check-slice` | own checks of the placed slice (withdrawn shape, floorplan and scan targets) |
| `make checks` | flat timing, targets, IR drop and withdrawn shape on the built layouts |
| `make handoff` | hand-off folder for chip integration (`build/handoff`): GDS, LEF, Liberty, netlists, parasitics, standalone SDC, scan chains, kit script and manifest |
| `make cell-classes` | the routed top's cells by class, with its hold buffers by the port that starts their path |
| `make boundary-paths` | the worst paths through each kind of slice pin, on the slice's views and flat |
| `make xcheck` | Icarus four-state run of the whole RTL after reset |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make bench-cases` | the testbench on fifteen broken copies of the RTL, each of which must fail |
| `make formal` | formal proofs that three of the sign-off's surviving mutants change nothing at the ports |
| `make formal-cases` | the formal checks on two broken copies of the RTL, each of which must be refuted |
| `make model` | Murphi models of the slot protocol and the pick pipeline |
| `make bench-256` | the testbench on a copy of the RTL with 256 slots |
| `.ci/run` | the CI run: lock, design, bench, mutants and coverage of release 1.0 and of the patched design, the four-state check of both, the formal proofs with their bad inputs, the patched bench's bad inputs, the slice flow through placement, early sign-off of all four levels (release 1.0 and ECO), the floorplan check and the scan shift with its bad inputs |

Each own check has a `-cases` target that runs it on its bad inputs under `tests/cases` and passes only when the check fails there. Both levels run at a fixed eight threads (`SLICE_THREADS`, `TOP_THREADS`), since a layout can repeat only at the thread count that made it. The slice repeated exactly in `make-signoff-2`, and the top did not (see its record). In `make-signoff-2` the slice took 2 hours 2 minutes from synthesis to its views, the top 1 hour 4 minutes from synthesis to its hold ECO and 35 minutes from there to its GDS, and the top's sign-off (twelve jobs) with the own checks and the hand-off beside it 41 minutes; the whole run therefore needs about four and a half hours on this machine. CI took 1,175 s on a clean clone of commit `f3fdeed`, with an empty HOME (PASS). `make ir-drop` also builds a traced bench for the workload's activity (`make activity`, about nine minutes).

The test command is `.ci/run`.
