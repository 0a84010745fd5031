# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Routed top: eight slices, the spine between the rows and the west region](runs/pictures/mca_top_routed.png)

The slice alone, routed, is in [runs/pictures/mca_slice_routed.png](runs/pictures/mca_slice_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Status

The design is **not signed off**. `make signoff` was run once, from a clean checkout of commit `ac5fa67` with an empty build folder (run `make-signoff-1`, record in [runs/make_signoff_1.rst](runs/make_signoff_1.rst)). It rebuilt both levels to GDS and gave SIGNOFF PASS at both levels, but two of the own checks fail: flat timing, and the withdrawn-shape check on a list error since fixed. The own IR-drop check ran at the timer's default activity there and failed; at the workload's activity it passes. Every open item stands in [signoff/pending](signoff/pending) with its figure.

Flat timing misses setup by 341.3 ps at SS on the credit inputs (`crd_data[114]` into slice 4). The top had no `mac_clk` register, so its sign-off counted the credit budget from the clock at the slice pins, and its flow added about 1,000 ps (SS) of hold buffers to each credit input for the slices' own insertion, while flat timing counts the same budget from the slices' registers (finding F1 in [doc/design_review.rst](doc/design_review.rst)). Flat hold misses by 24.7 ps at FF on `egr_ready` into the slices' output queues, and by 0.8 ps at SS on `scan_in[41]` into a top register, where the flat reference (the mean over every register of the block) lies earlier than the top's own.

Since that run, commit `5497d2d` registers every credit-return bit on `mac_clk` at the top's port strips, with a top scan chain on `mac_clk` (`scan_in[42]`), which removes the cause of the credit miss. A return now reaches a slice one `mac_clk` cycle later, and the reset window at the ports moved by one edge. The bench, its new window cases, mutants, coverage, the four-state check, the top's synthesis with its early sign-off and CI pass on it, and the top's flow was run through scan insertion at two threads. The layouts and every layout figure below are still those of `ac5fa67`: the top must be rebuilt on the new RTL, and its bump sites written again, since its die is 0.864 um narrower.

RTL freeze: the RTL was frozen at commit `df115ed`. Since then it changed once, in `df8f7d8` (credit registers), for the flat timing report above.

The figures below come from `make-signoff-1` (commit `ac5fa67`) unless the row says otherwise. Sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv), and the flow's figures of each run in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | slice +7.7 ps, top +69.4 ps in sign-off; flat -341.3 ps (credit inputs) | `make-signoff-1`, `make flat-timing` |
| Hold | 0 ps | slice +3.8 ps, top +2.5 ps in sign-off; flat -24.7 ps at FF (`egr_ready`), -0.8 ps at SS (`scan_in[41]`) | same |
| Egress MAC clock | 1.6 ns | both levels pass in sign-off | `make-signoff-1` |
| Scan shift | 10 ns | both levels pass in sign-off (mode `shift`); flat shift timing passes at SS and FF; every chain of both levels flushed by `make scan-shift` | `make-signoff-1` |
| Insertion delay at every flop and macro, flat | at most 600 ps | `clk` 422.3 to 506.1 ps at SS, 290.6 to 367.5 ps at FF; `mac_clk` 379.5 to 434.6 ps at SS | `make flat-timing` |
| Clock skew, flat | at most 100 ps | `clk` 83.8 ps at SS, 77.0 ps at FF; slice alone 77.5 ps | same |
| SLVT share of cells | at most 35% | slice 18.6%, top 8.0%, whole block 18.0% | `make check-targets` |
| Slice outline | aspect 1.5 to 2.5, 50% start | die 154.008 x 78.570 um (12,100.4 um2), 1.96:1, 50.0% at the floorplan | `make check-targets` |
| Channels between slices | at most 10 um | 10.0 um at the spine, 5.4 um between columns | `make check-targets` |
| Static IR drop per rail | at most 2.5% (plan: 1.0% slice, 1.5% top) | own check on the workload, slice plus top: 2.016% VDD, 1.955% VSS (slice alone 1.058% VDD, over its share); sign-off: slice 0.43%, top 1.19% (8.3 mV at 169.9 mW) | `make ir-drop` (commit `385001c`), `make-signoff-1` |
| Idle-port latency | at most 12 cycles | 7 | bench `+test=latency` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload` |
| Withdrawn shape in netlists and DEF | none | none in 16 files of both levels | `make check-withdrawn` (commit `385001c`) |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 (first synthesis); 41,499 placed and routed | first synthesis, `make-signoff-1` |
| Top cells (estimate) | about 10,000 | 8,955 at the first synthesis (9,312 with the credit registers of `5497d2d`); 19,169 placed and routed, about 2,700 of them hold buffers | `make-signoff-1` |
| Coverage | 90% of lines and branches | top 100% and 99.5%, slice 100% and 100% | `make-signoff-1`; same on `5497d2d` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS; the own flat timing check fails | `make-signoff-1` |

The own IR-drop check and the withdrawn-shape check were run on `make-signoff-1`'s layouts with the scripts of commit `385001c`, after that run. In the run itself, with the scripts of `ac5fa67`, the IR check ran at the timer's default activity (6.7% on VDD) and the withdrawn-shape check failed on the CI abstract that `make signoff` does not build. The own check's power on the workload (17.1 mW for the slice) is lower than sign-off's (20.4 mW), and why has not been looked into.

Mutants: the top's draw catches 29 of 30 and 19 of 20, and the slice's draw 29 of 30 and 19 of 20 (runs `tbmut-top` and `tbmut-slice`, `signoff run --only bench,mutants` on the bench of commit 52f2d17; the top's draw gave the same on commit `7974681` with the credit registers, and the slice's in `make-signoff-1`). The class-1 ring drain of the `order` run now catches the slice draw's class-credit mutant (`mca_search.sv` line 68, slot 100 of port 2). Four survivors remain, two in each draw, and each is argued in [doc/testbench.rst](doc/testbench.rst) to change nothing at the ports: a credit FIFO entry's clock gate on the falling edge and the held-pick term of the stage 2 discard (top), a credit FIFO entry's gate that no longer opens in reset and the pending term of the held pick's readiness stuck at 1 (slice). `make formal` proves with SymbiYosys that three of them change nothing at the ports under the interface's rules: the two credit FIFO mutants by an equivalence of the slice's credit FIFO outputs to the design's, unbounded, and the pick term by a 32-step k-induction that a held pick always has its pending bit set. The stage 2 discard mutant changes when copies leave a busy port (in `backpressure` and `protocol` slice 4's copies leave up to 4 cycles later), for which the interface gives no latency. All four stay listed as survivors, since no test at the level's ports kills them.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the own checks |
| `make check-slice` | own checks of the placed slice (withdrawn shape, floorplan and scan targets) |
| `make checks` | flat timing, targets, IR drop and withdrawn shape on the built layouts |
| `make xcheck` | Icarus four-state run of the whole RTL after reset |
| `make scan-shift` | scan shift simulation through every chain of both levels |
| `make bench-cases` | the testbench on fifteen broken copies of the RTL, each of which must fail |
| `make formal` | formal proofs that three of the sign-off's surviving mutants change nothing at the ports |
| `make formal-cases` | the formal checks on two broken copies of the RTL, each of which must be refuted |
| `make model` | Murphi models of the slot protocol and the pick pipeline |
| `make bench-256` | the testbench on a copy of the RTL with 256 slots |
| `.ci/run` | the CI run: lock, design, bench, mutants and coverage, the slice flow, early sign-off of both levels, the four-state and scan shift checks with their bad inputs |

Each own check has a `-cases` target that runs it on its bad inputs under `tests/cases` and passes only when the check fails there. `make signoff THREADS=6` took about six and a half hours from a clean checkout (run `make-signoff-1`): the slice runs at `THREADS` (six gives the signed-off slice again) and the top at its fixed eight threads, since a layout repeats exactly only at the thread count that made it. `make ir-drop` also builds a traced bench for the workload's activity (`make activity`, about nine minutes).

The test command is `.ci/run`.
