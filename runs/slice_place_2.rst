slice-place-2: placement at 192 slots
=====================================

Synthesis of the 192-slot slice gave 38,331 cells, 4,395.6 um2 and 3,741 flops, with 26.2% SLVT. The floorplan gave a core of 151.8 by 76.4 um (die 154.0 by 78.6 um, 1.96:1) at 50.0% starting utilization, with ``u_bank_low`` mirrored at the west end and ``u_bank_high`` at the east end, both pin edges facing the middle.

.. code-block:: text

   before repair: setup at slow, worst -15405.8 ps
   after repair: setup at slow, worst 15.5 ps, total 0.0 ps
   placement: setup at slow, worst 25.5 ps, total 0.0 ps
   placement: hold at fast, worst -11.7 ps, total -74.6 ps

Scan swapped 3,741 flops into chains of 896, 895, 895 and 895 flops on ``clk`` and 160 on ``mac_clk``. The placed slice holds 38,397 cells, 4,702.2 um2, 52.9% utilization with taps and banks, and 18.3% SLVT. ``make check-slice`` passed all 19 floorplan items, and the withdrawn shape is absent from the synthesized and placed netlists and the DEF.

Hold was not repaired, since that belongs after the clock tree. Five M4-to-M5 vias over the west bank's supply pins are missing where one M5 strap half covers them (PDN-0110), and ``check_power_grid`` is clean. The kit's fast RVT Liberty of the XOR, XNOR and half-adder cells has timing arcs that differ from the slow one's (STA-1111), so fast-corner arcs of those cells are in doubt.

.. image:: pictures/mca_slice_placed.png
