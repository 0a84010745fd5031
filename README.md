# Javari-MCA multicast replication arbiter

The block is the multicast replication arbiter of a 32-port storage fabric switch (64GFC or 100GbE egress ports). It takes multicast descriptors from the buffer manager, stores one SEC-DED protected copy of each 120-bit record in every slice that owes copies, and issues one copy to each destination port as that port's class credit allows. Eight identical hardened slices (`mca_slice`, four ports each) sit under a top (`mca_top`) that holds the ingress, the encoder, the registers, the slot release logic and the spine. Each slice keeps its 256 x 128 record store on two `fakeram_256x64` macros, because the 256 x 128 shape has been withdrawn from the kit. The design is built in ASAP7 for 800 MHz at the slow corner.

![Placed top: west region, eight slices, spine registers](runs/pictures/mca_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipeline, floorplan, clocking) and [doc/interface.rst](doc/interface.rst) (ports, registers, reset behaviour). [doc/design_review.rst](doc/design_review.rst) holds the review findings and the tests that cover them.

## Status

The design is **not signed off**. The trial netlist is complete: both levels are placed at full size from the first synthesis, with `SLOTS` = 192. Clock trees, routing and the whole sign-off run are open. Figures come from commit `FIGURES_COMMIT` and the runs recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | slice +25.5 ps, top +14.0 ps after placement, ideal clocks | runs `slice-place-2`, `top-place-1` |
| Hold at FF | 0 ps | open: slice -11.7 ps, top -133.8 ps before the clock tree | same runs |
| Egress MAC clock | 1.6 ns | constrained, not yet timed with a tree | `sdc/` |
| Scan shift | 10 ns | constrained, not yet timed | `sdc/` |
| Insertion delay at every flop and macro | at most 600 ps | open | |
| Clock skew | at most 100 ps | open | |
| SLVT share of cells | at most 35% | slice 18.3% placed, top 16.2% at synthesis | runs `slice-place-2`, `top-place-1` |
| Slice outline | aspect 1.5 to 2.5, 50% start | 154.0 x 78.6 um die, 1.96:1, 50.0% at the floorplan | run `slice-place-2` |
| Channels between slices | at most 10 um | 10 um spine and column channels | run `top-place-1` |
| Static IR drop per rail | at most 2.5% (1.0% slice, 1.5% top) | open | |
| Idle-port latency | at most 12 cycles | 7 | bench `+test=latency` |
| Sustained all-port throughput | 800 copies per 1000 cycles a slice | 800 | bench `+test=workload` |
| Withdrawn shape in netlists and DEF | none | none | `make check-slice` |
| Slice cells (estimate) | about 24,000 | 47,367 at 256 slots, 38,331 at 192 | first synthesis |
| Top cells (estimate) | about 10,000 | 8,955 | first synthesis at 192 slots |
| Sign-off | SIGNOFF PASS at both levels | not run whole | |

Open items are listed with their figures in [signoff/pending](signoff/pending).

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
| `.ci/run` | the CI run: lock, design, bench and mutants, the slice flow, early sign-off of both levels |

The test command is `.ci/run`.
