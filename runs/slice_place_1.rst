slice-place-1: first placement at 256 slots
===========================================

The first full synthesis of the slice at the planned 256 slots gave 47,367 cells (5,393.7 um2, 4,329 flops, 28.4% SLVT), against an estimate of about 24,000. A plain ABC mapping of the same RTL gave 32,215. The largest parts were the per-slot class-credit filter of the four searches (about 8,700 cells), the stage 1 summaries (about 5,600) and the pending and class flops with their logic (about 4,300).

Placement at 50% starting utilization gave a core of 164.3 by 82.4 um. Before repair, setup at the slow corner read -16.1 ns:

.. code-block:: text

   before repair: setup at slow, worst -16109.3 ps, total -60939950.3 ps
   0* |  +0.0% | ... | -481.557 | ... | 3244 | u_slot_array.slot_class\[627\]$_DFFE_PP_/SE

The cause was ``scan_en``, a single net to every scan-enable pin with no buffer tree, so every flop's SE pin was an endpoint. A fanout bound of 32, set in the flow only, gave it a tree. After repair and detailed placement the run ended at -2.3 ps setup and -10.3 ps hold.

Two decisions followed. ``SLOTS`` was set to 192, the accepted size nearest to the estimate (26,781 cells in the plain mapping). A second setup repair and legalization were added after detailed placement, since legalization cost about 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1 (256 slots)
     - slice-place-2 (192 slots)
   * - Cells at synthesis
     - 47,367
     - 38,331
   * - Die (um)
     - 166.5 x 84.5
     - 154.0 x 78.6
   * - Setup WNS at SS (ps)
     - -2.3
     - +25.5
   * - Hold WNS at FF (ps)
     - -10.3
     - -11.7
   * - SLVT share
     - 21.0%
     - 18.3%
