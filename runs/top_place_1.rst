top-place-1: trial placement of the top
=======================================

The top's own logic synthesized to 8,955 cells (1,281.8 um2, 16.2% SLVT) with the slices as black boxes. Without a keep hook, flat synthesis merged the four spine columns' ``bc_valid`` registers with the first stage of the release delay line, so one flop drove the whole spine. ``flow/mca_top/synth_keep.tcl`` keeps every column register.

The die is 703.3 by 189.0 um, set by the placed slice outline of ``slice-place-1`` (166.5 by 84.5 um), a 10 um spine, 5 um channels between columns and port strips of 16 rows. A trial global route overflowed 6,121 times at 50% utilization in a 10 um west region and 149 times at 30%, at the mouth of the spine, so the west region was widened to 20.0 um at 26% utilization, which routed with no overflow. Each spine column is fenced under its own slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement
     - 14,472, of which 4,449 are port buffers
   * - Setup WNS at SS
     - +25.9 ps
   * - Hold WNS at FF
     - -133.8 ps, against ideal clocks and an estimated slice view
   * - Broadcast distance to columns 0 to 3
     - 167, 340, 510 and 588 um

The slice view of this run is an estimate: its LEF came from the placed 256-slot slice and its timing from a scalar model with 250 ps of slice clock latency, so the figures will move with the real views.


