# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Routed top: eight slices, the spine between the rows and the west region](runs/pictures/mca_top_routed.png)

The slice alone, routed, is in [runs/pictures/mca_slice_routed.png](runs/pictures/mca_slice_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Status

The design is **not signed off**. The top is routed to GDS, and its first sign-off run (`top-signoff-1`, before the slew ECO) passed 27 checks and failed three (structure, electrical and record), each since addressed; no whole sign-off run of the patched top has finished yet. Every open item stands in [signoff/pending](signoff/pending) with its figure.

The slice is signed off: `signoff run signoff/mca_slice.toml` gives SIGNOFF PASS on its routed database (run `slice-signoff-3`), and its GDS and hand-off views are built. The top is built to GDS on the routed slice's views, with the eight slices merged into its layout (run `top-route-6`).

The own flat timing check fails. The credit inputs miss setup by 325.2 ps at SS, because the top has no `mac_clk` register: its sign-off counts the credit budget from the bare clock, the flow then adds about 1,000 ps of hold buffers at SS to each credit input, and flat timing counts the same budget from the slices' `mac_clk` registers, 440 ps later. The fix is a `mac_clk` register stage at the top, which is an RTL change for the next pass. Flat hold misses by 22.4 ps at FF on `egr_ready` into the slices' output queues.

RTL freeze: the RTL is frozen at commit `df115ed`. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

The figures below come from the runs in [runs/runs.rst](runs/runs.rst). The slice's sign-off figures come from commit `325ad3e`, whose flow built the signed-off database, and are recorded in [runs/signoff.csv](runs/signoff.csv). The top's figures come from the flow of commit `da32baf` (run `top-route-6` and its sign-off `top-signoff-1`), and the flat figures from `make checks` on those two layouts.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | slice +7.7 ps, top +74.6 ps in sign-off; flat -325.2 ps (credit inputs) | `slice-signoff-3`, `top-signoff-1`, `make flat-timing` |
| Hold | 0 ps | slice +3.8 ps, top +5.7 ps in sign-off; flat -22.4 ps at FF | same runs |
| Egress MAC clock | 1.6 ns | both levels pass in sign-off | same runs |
| Scan shift | 10 ns | both levels pass in sign-off (mode `shift`); chains of both levels flushed by `make scan-shift` | same runs |
| Insertion delay at every flop and macro, flat | at most 600 ps | 431.1 to 515.0 ps at SS, 300.4 to 375.8 ps at FF | `make flat-timing` |
| Clock skew, flat | at most 100 ps | 83.9 ps at SS, 75.4 ps at FF; slice alone 77.5 ps | same |
| SLVT share of cells | at most 35% | slice 18.6%, top 7.9%, whole block 18.0% | `make check-targets` |
| Slice outline | aspect 1.5 to 2.5, 50% start | die 154.008 x 78.570 um (12,100.4 um2), 1.96:1, 50.0% at the floorplan | `make check-targets` |
| Channels between slices | at most 10 um | 10.0 um at the spine, 5.4 um between columns | `make check-targets` |
| Static IR drop per rail | at most 2.5% (1.0% slice, 1.5% top) | sign-off on the workload: slice 0.43%, top 1.19% (8.3 mV at 169.9 mW); own check at default activity: slice plus top 6.7% (VDD) | `slice-signoff-3`, `top-signoff-1`, `make ir-drop` |
| Idle-port latency | at most 12 cycles | 7 | bench `+test=latency` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload` |
| Withdrawn shape in netlists and DEF | none | none in 18 files of both levels | `make check-withdrawn` |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 (first synthesis); 41,499 placed and routed | first synthesis, `slice-signoff-3` |
| Top cells (estimate) | about 10,000 | 8,955 at the first synthesis; 19,180 placed and routed, about 2,700 of them hold buffers | `top-route-6` |
| Coverage | 90% of lines and branches | top 100% and 99.5%, slice 100% and 100% | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL in `top-signoff-1` (structure, electrical and record) | `slice-signoff-3`, `top-signoff-1` |

The IR-drop check takes every cell at the timer's default switching activity (the slice draws 60.9 mW there, against 20.4 mW on the workload in sign-off), so it is pessimistic. Sign-off's ir on the workload passes at both levels.

Mutants: the top's draw catches 29 of 30 and 19 of 20, and the slice's draw 29 of 30 and 19 of 20 (runs `tbmut-top` and `tbmut-slice`, `signoff run --only bench,mutants` on the bench of commit 52f2d17). The class-1 ring drain of the `order` run now catches the slice draw's class-credit mutant (`mca_search.sv` line 68, slot 100 of port 2). Four survivors remain, two in each draw, and each is argued in [doc/testbench.rst](doc/testbench.rst) to change nothing at the ports: a credit FIFO entry's clock gate on the falling edge and the held-pick term of the stage 2 discard (top), a credit FIFO entry's gate that no longer opens in reset and the pending term of the held pick's readiness stuck at 1 (slice). Those arguments rest on reading the RTL, with no run that compares the two designs.

## Tools

The build needs the tools of the machine image: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package `rumur`, and the bench cases need `patch`.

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
| `make bench-cases` | the testbench on fourteen broken copies of the RTL, each of which must fail |
| `make model` | Murphi models of the slot protocol and the pick pipeline |
| `make bench-256` | the testbench on a copy of the RTL with 256 slots |
| `.ci/run` | the CI run: lock, design, bench, mutants and coverage, the slice flow, early sign-off of both levels, the four-state and scan shift checks with their bad inputs |

Each own check has a `-cases` target that runs it on its bad inputs under `tests/cases` and passes only when the check fails there. `make signoff` has not yet been run from a clean checkout; its steps were run one by one, as the runs records say.

The test command is `.ci/run`.
