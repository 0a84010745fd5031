# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Routed top: eight slices, the spine between the rows and the west region](runs/pictures/mca_top_routed.png)

The slice alone, routed, is in [runs/pictures/mca_slice_routed.png](runs/pictures/mca_slice_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Release 1.2

Release 1.2 is the design in this checkout. It has release 1.1's function with one change: a credit return or restore holds off a port's write bypass only when its count is non-zero and the port owes a slot of its class, where release 1.1 held it off after every return. Each port now counts its owed slots by class (`mca_owed`, about 1,800 cells a slice). In release 1.1 a copy to an idle port that took a return shortly before its descriptor could arrive 13 or more cycles after acceptance, past the 12-cycle target. `ID` reads 0x4D43_4112. The interface gives the idle-port conditions and the bypass rule under Latency and throughput, and the change's review is in [doc/design_review.rst](doc/design_review.rst) (L1 to L6).

Release 1.2 is a new layout of both levels from synthesis, not a functional ECO. `make signoff` builds it as it built release 1.0. The slice keeps release 1.0's outline, which was frozen at RTL freeze, so the top's floorplan and channels are unchanged. Release 1.1's ECO stages and patches (`flow/eco`, `eco/`, `signoff/*_eco*.toml`, `designs/*_eco.json`, `scripts/eco_*.py`) stay in the tree as they were at commit `e0728db`, where they run, and are no longer part of the build or CI.

Release 1.2 is commit `2f62de4`, built in run `release-6` (record in [runs/release_1_2.rst](runs/release_1_2.rst)) with `make signoff` and `make release` from a clean clone in an empty build folder. The clone was taken at `3b15697` and fast-forwarded to `2f62de4` during the slice's ECO rounds; the two steps change no file that a slice stage reads, and both came before the slice's views, its sign-off and every top stage. `make signoff` gave **SIGNOFF PASS** on the slice (27 passed) and on the top (28 passed); `lock` is not applicable outside the project's folder, and the project's copy of the locked limits equals them. The own checks that followed passed: flat timing at every corner in both modes (hold at FF +10.8 ps in `func` and +13.7 ps in `shift`), `xcheck`, `scan-shift`, the hand-off and the targets check. So did the own IR-drop check on the bench's workload (slice plus top 1.517% VDD and 1.590% VSS). `cell-classes`, `boundary-paths` and `boundary-pins` were still running when the run was stopped at landing, so `make signoff` gave no final status and their figures are not given. `make release` (`signoff run --release` on both levels), started as soon as both recording sign-offs had ended, beside the own checks, gave **SIGNOFF PASS** on the slice (28 passed) and on the top (29 passed) and ended with status 0. The slice's ECO rounds route every signal net again, because the router stopped on a pin that no ECO had touched whenever it took up the wires of an earlier session ([runs/slice_1_2.rst](runs/slice_1_2.rst)), so the run took about six and a half hours. The top's flow now gives the egress-ready inputs a hold offset of 30 ps and the credit inputs one of 20 ps ([doc/constraints.rst](doc/constraints.rst), Hold budgets between the levels). With 15 ps and none, the working build's run `signoff-1.2-1` ([runs/signoff_1_2.rst](runs/signoff_1_2.rst)) passed both sign-offs but missed flat hold at FF by 8.0 ps in `func` and 8.6 ps in `shift`.

## Release 1.1

Release 1.1 is commit `af29cc5`, built in run `release-3` (record in [runs/release_3.rst](runs/release_3.rst)) as a functional ECO on release 1.0's routed layouts. **It is not signed off**: the slice ECO's `equiv` left the corrector's 126 registers undecided, and the top's `levels` followed. Every other check of both ECO levels and every own check passed. A later ECO variant (commit `e0728db`, record in [runs/eco_2.rst](runs/eco_2.rst)) copied the corrector's cones from the patched synthesis, which let `equiv` decide them, but missed the slew limit at 24 pins and had no release run. Release 1.2 carries the same function as a new layout instead. Release 1.1 drops a copy whose codeword has an uncorrectable error, counts it in `ECC_UNCORRECTABLE` and restores its credit ([doc/interface.rst](doc/interface.rst), Uncorrectable copies). `make signoff-1.1` and `make release-1.1` rebuild it from its commit.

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

Release 1.2 (commit `2f62de4`, run `release-6`; later commits change records and documents only):

Closed: the RTL change and its review; the release run's **SIGNOFF PASS** on both levels with its own checks (above); the testbench's latency figure measured on every idle port as the interface defines it, returns and restores near acceptance included, with the run `idle_return` that reaches the case (7 cycles on this RTL, 14 on release 1.1's, where the run fails) and its bad input `any_return_holds_bypass`; all 23 bench cases caught (`make bench-cases` on `2f62de4`), among them `stale_pick_slot_reuse`, the slice draw's mutant 109, which the slot reuse at the end of the `release` run catches; the mutant draws of `release-6` (slice 29 of 30 and 19 of 20, top 29 of 30 and 19 of 20); `make formal` and `make formal-cases`; `make model`; `make xcheck` and `make xcheck-cases`; lock, design, bench, mutants and coverage of the top, early sign-off of both levels and the placed slice's own checks in CI (`.ci/run` on a clean clone of `2f62de4` with an empty HOME, PASS in 1,225 s at six threads beside the release run).

Open: the boundary figures of `release-6` (`cell-classes`, `boundary-paths`, `boundary-pins` did not finish; [doc/integration.rst](doc/integration.rst) keeps release 1.1's table). The router's stop on kept wires (`DRT-1231` on `u_slot_array.slot_class[470]` `SE`, with or without the stored access points) is worked round by routing every net again in each slice ECO round, and its cause is not found; it makes a release run last about six and a half hours. [signoff/pending](signoff/pending) lists the own checks that miss. Also open: `make bench-256` fails its `order` run on a trial whose starting state is wrong at 256 slots (release 1.0's and 1.1's benches too, [doc/testbench.rst](doc/testbench.rst)); the mutant survivors below; the slice's size against its estimate ([doc/plan.rst](doc/plan.rst)); review finding E3 (the MAC's room after a MAC reset alone, seen at no port by the bench).

Release 1.1 (commit `af29cc5`, run `release-3`) is not signed off (above), and release 1.0 (commit `e1e54df`, run `release-2`) stays signed off at both levels; `make signoff-1.0` and `make release-1.0` rebuild and sign it off again from its own commit.

Seen and left open: the slice's timing views are kinder than flat timing at every kind of input pin, by up to 89 ps of setup at the record broadcast and 169 ps of hold at the egress copy outputs in `release-3`, because `write_timing_model` leaves the OCV derate out of the input checks and times hold from one clock-to-output table; and flat timing in OpenSTA leaves the wire out of nets that join the top to a single slice pin. `make boundary-pins`, now part of `make signoff`, measures both, and [doc/integration.rst](doc/integration.rst) (Timing views against flat timing) gives the table and what a chip team should do.

Rows that give release 1.2's figures name run `release-6`; the other figures are release 1.1's, from `release-3`; release 1.0's are in [runs/release_1.rst](runs/release_1.rst) and both side by side in [runs/release_3.rst](runs/release_3.rst) (Before and after). Sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv), and the flow's figures of each run in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | release 1.2: slice +12.5 ps, top +29.7 ps in sign-off; flat +12.5 ps (release 1.1: slice +5.0 ps, top +71.9 ps) | `release-6`; `release-3` |
| Hold | 0 ps | release 1.2: slice +14.9 ps, top +12.9 ps in sign-off; flat +25.4 ps at SS and +10.8 ps at FF in `func`, +25.4 ps at SS and +13.7 ps at FF in `shift`, +15.3 ps at typical (reported only) (release 1.1: slice +8.1 ps, top +8.5 ps, flat +3.6 ps at FF) | `release-6`; `release-3` |
| Egress MAC clock | 1.6 ns | both levels pass in sign-off | `release-3` |
| Scan shift | 10 ns | both levels pass in sign-off (mode `shift`); flat shift hold +36.5 ps at SS, +11.1 ps at FF; every chain of both levels flushed by `make eco-scan-shift` | `release-3` |
| Insertion delay at every flop and macro, flat | at most 600 ps | release 1.2: `clk` 414.3 to 504.4 ps at SS, 283.7 to 365.9 ps at FF; `mac_clk` 393.0 to 490.0 ps at SS, 269.8 to 350.9 ps at FF | `release-6`, flat timing |
| Clock skew, flat | at most 100 ps | release 1.2: `clk` 90.1 ps at SS, 82.2 ps at FF; `mac_clk` 96.9 ps at SS, 81.1 ps at FF (release 1.1: 78.9, 71.6, 83.3 and 67.7 ps) | same; `release-3` |
| SLVT share of cells | at most 35% | release 1.2: slice 21.3%, top 8.9%, whole block 20.7% | `release-6`, targets |
| Slice outline | aspect 1.5 to 2.5, 50% start; at most 12,101 um2 after freeze | die 154.008 x 78.570 um (12,100.4 um2), 1.96:1, frozen; 50.0% at the floorplan in release 1.1, 52.5% in release 1.2 | `release-6`, targets; `release-3` |
| Channels between slices | at most 10 um | 10.0 um at the spine, 5.4 um between columns | `release-6`, targets |
| Static IR drop per rail | at most 2.5% (plan: 1.0% slice, 1.5% top) | release 1.2 own check on the bench's workload: slice plus top 1.517% VDD, 1.590% VSS (slice alone 0.551% and 0.578%, top alone 0.966% and 1.169%); sign-off with ideal supplies: slice 0.22% on each rail, top 1.15% VDD and 1.28% VSS from its 351 bump points (`release-6`). Release 1.1's own check on the patched bench's workload: slice plus top 1.559% VDD, 1.633% VSS (slice alone 0.610% and 0.637%, top alone 0.949% and 0.996%); sign-off: slice 0.221% (1.54 mV at 20.3 mW), top 1.191% (8.34 mV at 171.0 mW) | `release-6`; `release-3` |
| Idle-port latency | at most 12 cycles | release 1.2: 7, the largest over every idle port (188 idle trials of `idle_return`, returns of count 0 and 1 of every class 1 to 4 cycles before acceptance); release 1.1's RTL reads 14 there | bench `+test=idle_return`, `bench_first_copy_cycles` in both sign-offs of `release-6` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload`, sign-off `bench` |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 (first synthesis of release 1.0), 38,412 for release 1.1's RTL, 40,213 for release 1.2's; 41,650 placed and routed after the ECO (41,407 in release 1.0), 42,936 after release 1.2's detailed route and 43,710 after its ECO rounds; why it is above the estimate is in [doc/plan.rst](doc/plan.rst) | first synthesis, `release-3`, `release-6` |
| Top cells (estimate) | about 10,000 | 8,955 at the first synthesis, 9,312 with the credit registers, 9,318 for release 1.1's RTL; 19,389 placed and routed after the ECO, of them 6,426 repair cells (the egress port buffers among them) and 2,937 hold buffers; release 1.2: 9,406 at synthesis, 19,243 placed and routed | `release-3`, cell classes; `release-6` |
| Coverage | 90% of lines and branches | release 1.2: slice 100% of 355 lines and 136 branches; top 100% of 593 lines, 99.6% of branches (228 of 229, `mca_config.sv` line 55 not taken) | `release-6` |
| Sign-off | SIGNOFF PASS at both levels | release 1.2: **SIGNOFF PASS** on the slice (27 passed) and on the top (28 passed), DRC and LVS passing at both levels, `lock` not applicable in the clone; `make release` **SIGNOFF PASS** on the slice (28 passed) and the top (29 passed) (release 1.1: SIGNOFF OPEN at both levels on the slice's `equiv` `tool:` row) | `release-6` (commit `2f62de4`); `release-3` |

Release 1.2's mutants: in CI on commit `df358b2` the top's draw caught 28 of 30 and 19 of 20. Its survivors are the two kinds argued below (a credit FIFO entry's clock gate with its clock inverted, `mca_clock_gate.sv` line 12, and the held-pick term of the stage 2 discard, `mca_search.sv` line 175) and one new one: the owed flag of slice 7, port 1, class 1 inverted (`mca_owed.sv` line 35), which no run reached, because the directed run `idle_return` used port 0 alone. The `order` run now sweeps the owed-class hold-off in every class on every port, and the same draw, run again on that bench (`signoff run signoff/mca_top.toml --only bench,mutants` in the working checkout, and in CI on `60d0a3f`), caught 29 of 30 and 19 of 20: `order` kills the owed-flag mutant, and the two older kinds remain. A return that must not hold off the bypass is still held to the 12-cycle bound on port 0 alone, so an owed flag stuck at 1 on another port would survive. The slice's draw on release 1.2 (run `slice-mutants-1.2` and in `signoff-1.2-1`) caught 29 of 30 and 18 of 20, and left mutant 109: `pick_valid` stuck at 1 in port 1's `pick_ready` (`mca_search.sv` line 168), which lets a port be granted a slot that its pick registers still name after the pick has gone. The run `release` now catches it with a slot reused at a port's last pick, and its bench case `stale_pick_slot_reuse` is caught ([doc/testbench.rst](doc/testbench.rst), Stale pick). On that bench the slice's draw in `release-6` caught 29 of 30 and 19 of 20 and left the two kinds of release 1.0's slice draw (mutants 9 and 99), and the top's draw caught 29 of 30 and 19 of 20 and left mutants 7 and 99.

Release 1.0's mutants: the top's draw catches 29 of 30 and 19 of 20, and the slice's draw 29 of 30 and 19 of 20 (runs `tbmut-top` and `tbmut-slice`, `signoff run --only bench,mutants` on the bench of commit 52f2d17; the top's draw gave the same on commit `7974681` with the credit registers, and the slice's in `make-signoff-1`). The class-1 ring drain of the `order` run now catches the slice draw's class-credit mutant (`mca_search.sv` line 68, slot 100 of port 2). Four survivors remain, two in each draw, and each is argued in [doc/testbench.rst](doc/testbench.rst) to change nothing at the ports: a credit FIFO entry's clock gate on the falling edge and the held-pick term of the stage 2 discard (top), a credit FIFO entry's gate that no longer opens in reset and the pending term of the held pick's readiness stuck at 1 (slice). `make formal` proves with SymbiYosys that three of them change nothing at the ports under the interface's rules: the two credit FIFO mutants by an equivalence of the slice's credit FIFO outputs to the design's, unbounded, and the pick term by a 32-step k-induction that a held pick always has its pending bit set. The stage 2 discard mutant changes when copies leave a busy port (in `backpressure` and `protocol` slice 4's copies leave up to 4 cycles later), for which the interface gives no latency. All four stay listed as survivors, since no test at the level's ports kills them. The sign-offs of `make-signoff-2` drew the same survivors and the same counts, and the four sign-offs of `release-2` left the same four survivors.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on both with their figures recorded, then the own checks and the hand-off |
| `make release` | `signoff run --release` on both levels, after `make signoff` |
| `make signoff-1.0`, `make release-1.0`, `make signoff-1.1`, `make release-1.1` | the same for an earlier release, in `build/release-1.0` or `build/release-1.1`, from its own commit in this checkout's history |
| `make check-slice` | own checks of the placed slice (withdrawn shape, floorplan and scan targets) |
| `make checks` | flat timing, targets, IR drop and withdrawn shape on the built layouts |
| `make handoff` | hand-off folder for chip integration (`build/handoff`): GDS, LEF, Liberty, netlists, parasitics, standalone SDC, scan chains, kit script and manifest |
| `make cell-classes` | the routed top's cells by class, with its hold buffers by the port that starts their path |
| `make boundary-paths` | the worst paths through each kind of slice pin, on the slice's views and flat |
| `make boundary-pins` | the worst slack through every slice pin on the views and flat, and the largest difference by kind of pin (figures only) |
| `make banking-figures` | the store banks' read path figures for the banking note |
| `make xcheck` | Icarus four-state run of the whole RTL after reset |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make bench-cases` | the testbench on 22 broken copies of the RTL, each of which must fail |
| `make bench-256` | the testbench on a copy of the RTL with 256 slots, with the design's assertions on |
| `make formal` | formal proofs that three of the sign-off's surviving mutants change nothing at the ports |
| `make formal-cases` | the formal checks on two broken copies of the RTL, each of which must be refuted |
| `make model` | Murphi models of the slot protocol and the pick pipeline |
| `.ci/run` | the CI run: lock, design, bench, mutants and coverage, the four-state check, the formal proofs with their bad inputs, the slice flow through placement, early sign-off of both levels, the floorplan check and the scan shift with its bad inputs |

Each own check has a `-cases` target that runs it on its bad inputs under `tests/cases` and passes only when the check fails there. Both levels run at a fixed eight threads (`SLICE_THREADS`, `TOP_THREADS`), since a layout can repeat only at the thread count that made it.

The test command is `.ci/run`.
