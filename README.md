# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Placed top: west region, eight slices, spine registers](runs/pictures/mca_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Status

The design is **not signed off**. The trial netlist is complete: both levels are synthesized and placed at full size, with `SLOTS` set to 192 after the first synthesis. Clock trees, routing, GDS and the whole sign-off run are open, and so are the items in [signoff/pending](signoff/pending). The figures below come from commit `695ce56` and later, in the runs recorded in [runs/runs.rst](runs/runs.rst), and the bench figures from `signoff run --only bench` on the last commit.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | slice +25.5 ps after placement with ideal clocks; top -89.3 ps, every worst path on `scan_en` reaching the slices | runs `slice-place-2`, `top-place-3` |
| Hold at FF | 0 ps | open: slice -11.7 ps, top -7.5 ps, both before the clock tree | same runs |
| Egress MAC clock | 1.6 ns | constrained, not yet timed with a tree | `sdc/` |
| Scan shift | 10 ns | constrained, not yet timed | `sdc/` |
| Insertion delay at every flop and macro | at most 600 ps | open, no tree yet | |
| Clock skew | at most 100 ps | open, no tree yet | |
| SLVT share of cells | at most 35% | slice 18.3% placed, top 7.0% placed | runs `slice-place-2`, `top-place-2` |
| Slice outline | aspect 1.5 to 2.5, 50% start | die 154.0 x 78.6 um, 1.96:1, 50.0% at the floorplan | run `slice-place-2` |
| Channels between slices | at most 10 um | 10 um spine, 5 um between columns | run `top-place-2` |
| Static IR drop per rail | at most 2.5% (1.0% slice, 1.5% top) | open | |
| Idle-port latency | at most 12 cycles | 7 | bench `+test=latency` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload` |
| Withdrawn shape in netlists and DEF | none | none in the slice's netlists and DEF | `make check-slice` |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 | first synthesis |
| Top cells (estimate) | about 10,000 | 8,955 | first synthesis at 192 slots |
| Sign-off | SIGNOFF PASS at both levels | not run whole | |

The top's placed setup figure rests on timing views of the placed slice without its clock tree, so it is an estimate. Its worst paths all carry `scan_en` from the west edge to the eight slices, whose budgets between the levels do not yet add up (run `top-place-3`), and the worst functional path was not read.

Mutants: the check passes its bars (26 of 30 and 14 of 20 caught) on the last commit, and four mutants survive. Directed cases were added for two of them, and a second mutant run on the last commit shows that neither case reaches the mutated instance yet. The credit-return sweep runs on port 5, and the mutant sits in port 6's refusal of the bypass after a credit return, so the sweep must run on every port. The ECC case flips data bits 57, 63, 100 and 119, while the mutant breaks the syndrome compare of one data bit, which only a single error at the bit whose column is that compare's column plus 64 shows, so every data bit from 57 to 119 must be flipped. The other two survivors, a clock gate of one credit FIFO entry clocked on the falling edge and the held-slot term of the stage 2 discard, change only when an entry or a pick is loaded, not what leaves the ports, as far as reading the RTL shows. No test separates them yet.

## Tools

The build needs the tools of the machine image: OpenROAD-flow-scripts and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. `make model` also needs the Debian package `rumur`.

## Running

| Command | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform without the withdrawn shape |
| `make place-slice` | slice synthesis, floorplan, grid, placement, scan and repair |
| `make check-slice` | own checks of the placed slice (withdrawn shape, floorplan and scan targets) |
| `make place-top` | top synthesis and placement against the slice abstract |
| `make model` | Murphi models of the slot protocol and the pick pipeline |
| `make bench-256` | the testbench on a copy of the RTL with 256 slots |
| `.ci/run` | the CI run: lock, design, bench and mutants, the slice flow, early sign-off of both levels |

The test command is `.ci/run`.
