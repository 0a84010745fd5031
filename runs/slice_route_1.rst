slice-route-1: first routed slice
=================================

The placed 192-slot slice of ``slice-place-2`` went through the clock tree, repair, global route and detailed route with the kit's own wire estimate. The first global route, with 25% of every layer held back, overflowed almost only on the horizontal layers in the north band, where the output queues fan out to the egress pins, while M6 was half used. Holding back 30% of M2, 25% of M3 and M5, 15% of M4 and 10% of M6 routed with no overflow (M2 70%, M3 68%, M4 68%, M5 45%, M6 51% used).

.. code-block:: text

   global route:   setup at slow +16.1 ps, hold at fast +10.0 ps, overflow 0
   detail route:   router violations 0
   final:          setup at slow, worst -91.9 ps, total -14923.9 ps
   final:          hold at fast, worst 0.9 ps, total 0.0 ps

Setup fell by 108 ps from global route to the extracted layout. The worst path runs from a search stage through the pick and clear logic into a pending bit of the slot array (``u_slot_array.group[6].port[3].port_pending[15]``), and three buffers of the repair's fanout tree on it each see 18 to 30 fF, against the estimate's lighter loads. Extraction found about 1.15 times the estimated wire capacitance. With the estimate scaled by 1.15 in capacitance and 1.3 in resistance (``wire_capacitance_scale`` and ``wire_resistance_scale`` in the slice settings), the estimated hold and total setup slack matched the extracted ones, so every stage from the clock tree on now repairs against the scaled estimate.

Fill then stopped with ``DPL-0050 No fillers found for LVTN``, because only the RVT fill cells were listed and the placer fills each threshold-voltage region with its own. The fill list now holds the fill cells of all three flavours, and a trial fill of this routed database placed 161,337 fill cells with a clean ``check_placement``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``slice-place-2``)
     - Routed (this run)
   * - Setup WNS at SS
     - +25.5 ps (ideal clocks)
     - -91.9 ps
   * - Hold WNS at FF
     - -11.7 ps (ideal clocks)
     - +0.9 ps
   * - ``clk`` insertion at SS, mean and max
     -
     - 256.3 ps, 285.3 ps
   * - ``clk`` skew at SS
     -
     - 53.0 ps
   * - Cells, cell area
     - 38,397, 4,702.2 um2
     - 40,706, 5,046.9 um2
   * - SLVT
     - 18.3%
     - 18.5%

Nothing of this run was signed off, and no GDS or view from it is used.
