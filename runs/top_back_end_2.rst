top-droute-2 to top-signoff-2: where the top's violations stood, and the first sign-off of the top
==================================================================================================

Cause
-----

``top-droute-2`` repeated the first two passes of the detailed route on the ``top-groute-3`` database at ten threads, only to write the router's markers (10,503 after the second pass, as in ``top-droute-1``). Sorting the markers by place ruled out both suspects of ``top-droute-1``:

.. code-block:: text

   region          markers
   west region      10,303   (x 0 to 30 um, y 55 to 70 and 105 to 120 um)
   spine               198
   port strips           2

Those two bands held 2,750 and 2,295 cells at 82% and 66% of their area, against 18% for the west region as a whole. The broadcast stage had a fence of its own at the mouth of the spine (y 70.4 to 106.4 um), and the rest of the west logic a fence of two boxes above and below it. The global placer took the second fence as one box over the whole west region and put 2,635 of its 5,147 cells inside the broadcast fence. The legalizer then moved them to the nearest free rows, just above and below the broadcast fence. The release logic, the ingress and about 600 of the hold buffers stand there.

Fixes
-----

- One fence holds the whole west region, with the broadcast stage in it. The placer's own report after this change: no fenced cell outside its fence, and the densest 10 x 2.16 um bin of the west region at 56% after detailed placement, against 100% before.
- The branch buffer of the scan flops' enables stands beside the ``scan_en`` input buffer from scan insertion on, so that repair grows the enable tree from the north edge. Until now it moved there only at global route, after the tree below it had been built from the west region.
- M7 straps at a 5.4 um pitch, and a halo of 0.36 um in place of 0.54 um around the slices for the core grid's straps. These come from the own drop check on the placed top of this run with the timer's default activity (498 mW in all), which is harsher than sign-off's workload:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at a slice (VDD / VSS)
     - Worst drop anywhere (VDD / VSS)
   * - M7 0.544 um at 10.8 um (as in ``top-place-5``)
     - 33.9 / 32.7 mV
     - 63.5 / 54.2 mV
   * - M7 1.088 um at 10.8 um
     - 31.2 / 30.1 mV
     - 63.3 / 53.9 mV
   * - M7 0.544 um at 5.4 um
     - 23.8 / 24.8 mV
     - 63.1 / 53.8 mV
   * - M7 0.544 um at 5.4 um, grid halo 0.36 um
     - 23.8 / 24.8 mV
     - 23.8 / 24.8 mV

Wider straps changed little, so the cuts from M7 into the slices' M6 pins bind, and twice as many straps give twice as many cuts. The worst drop elsewhere sat on the row next to each slice. With the slices' own halo of 0.54 um the M3 straps ended above that row's rail, which then drew its current along the rail from the channels.

Result
------

The top was rebuilt from synthesis with these changes (``top-place-6`` to ``top-route-6``, flow of commit ``ccdd8ec``, eight threads). Figures are the flow's own, at SS for setup and FF for hold. The setup figure includes the flow's own bound on ``scan_en``, which sign-off does not time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Clock skew at SS, flat (ps)
     - Cells
   * - detailed placement, ideal clocks
     - +19.8 / 0
     - not repaired
     - 
     - 14,667
   * - after the tree and repair
     - -33.7 / -101.1
     - +18.8
     - 81.0
     - 18,968
   * - global route, after repair
     - -119.2 / -8,665.1
     - +3.2
     - 123.4
     - 19,174
   * - detailed route, extracted
     - +22.5 / 0
     - +0.9
     - 81.2
     - 19,174
   * - slew ECO, extracted
     - +22.5 / 0
     - +0.9
     - 81.2
     - 19,180

Repair after the tree took 13 minutes (39 before) and placed the hold buffers without a failed legalization. The global route ended with no overflow. Its worst paths were ``scan_en`` into the slices on clock trunks whose estimate was pessimistic: the trunk nets from the channel between slices 1 and 2 to the west region were routed on M2 and M4, and the extracted route later gave the tree of the placement estimate back. Detailed routing ended with no violation after four passes in 15 minutes:

.. code-block:: text

   pass        0      1      2      3
   markers  3,599    404    266      0

The first sign-off run (``top-signoff-1``, on this database before the slew ECO) passed 27 checks and failed three: ``structure`` (the six reserved bits of ``free_data`` are constant outputs, now listed under ``[[allow]]`` with that reason), ``electrical`` (six pins over the 320 ps slew limit at SS, on long nets from the north port strip to spine column 0) and ``record`` (no row yet). The slew ECO split those six nets. Five pass, and one pin is left at 335.8 ps at SS (``place7512/A``): its net runs from a buffer in the north strip above slice 0 to a buffer in the spine, about 240 um round the slice through the channel, with 5.9 kohm and 32 fF. A buffer halfway along would stand over the slice, where the top has no rows, and the legalizer moved it back to the strip. The top's signal wires use almost no M7 (215 um in all), though M7 is the one layer that crosses a slice, and why the router does not take it there has not been looked into. The ECO's second version puts the buffer of such a net at the passage round the slice (the channel or the west region) on the driver's side, which is where the route turns, and no slew miss is left on its extracted parasitics. ``top-signoff-2`` ran on the first version and was stopped during ``drc`` once the database had changed; up to then it had passed 25 checks and failed only ``electrical`` on that one pin (335.8 ps at SS).

.. code-block:: text

   top-signoff-1  setup +74.6 ps, hold +5.7 ps (func, FF), drc 0, ir 1.19% (8.3 mV) at 169.9 mW,
                  clock latency 476.8 ps, skew 53.4 ps, port skew 18.1 ps, clock slew 49.1 ps

Flat timing
-----------

``make flat-timing`` times both netlists with every copy's parasitics in one timer, with the port budgets counted from the mean clock arrival at all the registers of the block, the slices' included. It fails where the top's sign-off passes:

.. code-block:: text

   func_slow   setup -325.2 ps  crd_data[32] -> u_slice_1/return_input_data[4]   (11 HB4 hold buffers, 1,180 ps at SS)
   func_fast   hold   -22.4 ps  egr_ready[17] -> u_slice_4/port[1].u_out_queue.head_valid
   func_typ    hold   -13.8 ps  same kind of path
   shift_fast  hold    -1.7 ps
   clk insertion 431.1 to 515.0 ps, skew 83.9 ps (SS); 300.4 to 375.8 ps, skew 75.4 ps (FF)

The top has no ``mac_clk`` register, so its sign-off counts the credit budget from the bare clock, and the flow adds hold buffers to make up the slices' insertion (260 ps at FF before repair). The hold buffers are about 2.7 times slower at SS than at FF, so the same chain costs about 1,000 ps at SS, while flat timing counts the budget from the slices' ``mac_clk`` registers at about 440 ps and leaves the chain no room. Both analyses can only agree with a ``mac_clk`` register stage at the top, which then sets the reference for both and needs no hold buffers. That is an RTL change and a change of the credit return's latency, left for the next pass. The ``egr_ready`` misses come from the same difference in reference: the flat mean includes the slices' registers and lies 22 ps earlier at FF than the top's own.

Not checked in these runs: the top's flow was run from a clean checkout only in parts, and ``make signoff`` has not been run as one command.
