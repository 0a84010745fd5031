top-place-2: the top against the placed slice's views
=====================================================

This run placed the top against the LEF and the three timing views that ``make abstract-slice`` wrote from the detailed placement of the 192-slot slice (``slice-place-2``), each view in a session with its corner alone. The die came out at 655.8 by 177.1 um, with a west region of 21.3 by 176.0 um at 25.8% utilization and 14,340 placed cells (1,722.7 um2, 7.0% SLVT).

Setup at the slow corner read -1,293.4 ps:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_slice_4 (rising edge-triggered flip-flop clocked by mac_clk)
    625.0 29375.0 ^ input external delay
     34.0 29567.8 ^ u_slice_4/scan_en (mca_slice)
   -485.5 28274.5   library setup time
          -1293.4   slack (VIOLATED)

The slice's own constraints clock ``scan_en`` from ``mac_clk`` and bound its paths into ``clk`` flops as a crossing. The top's flow constraints clocked it from ``clk`` with no such bound, so the timer checked it into the slices' ``mac_clk`` scan flops 50 ps after the launching edge. Case analysis removes the path in both sign-off modes, and the fix is a bound of one core period with no hold check in the flow constraints alone, which is committed but has not been run again. The worst functional path ends at a slice input:

.. code-block:: text

   1210.0 ^ u_slice_0/clk (mca_slice)
   -424.5  785.5   library setup time
           -43.5   slack (VIOLATED)

That path is within the trial's bound of -62 ps, but it rests on slice views without a clock tree, so it is an estimate. Hold at the fast corner read -7.4 ps, also before any tree.
