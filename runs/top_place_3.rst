top-place-3: scan enable bounded as a crossing
==============================================

This run repeated ``top-place-2`` with the top's flow constraints bounding ``scan_en`` into the slices' ``mac_clk`` scan flops to one core period, and with the slice rebuilt from the same RTL (its figures equal ``slice-place-2``'s). Setup at the slow corner improved from -1,293.4 ps to -89.3 ps, with a total of -486.6 ps, and hold at the fast corner read -7.5 ps before any tree.

The worst paths are still ``scan_en``, now into both clocks' scan flops of the slices:

.. code-block:: text

   625.0  625.0 v input external delay
   110.2  867.3 v place8353/Y (BUFx24_ASAP7_75t_SL)
     1.4  868.7 v u_slice_4/scan_en (mca_slice)
  -424.5  785.5   library setup time
           -83.2   slack (VIOLATED)

The top gives ``scan_en`` the 625 ps budget of the scan pins and then takes about 244 ps to spread it over the 656 um die, while the slice's constraints expect it at 775 ps. The two budgets do not add up for a pin that reaches eight slices across the die. The next run needs a split that leaves the top its distribution, for example a later slice budget for ``scan_en`` with the slice's internal tree held to what remains. The worst functional path was not read in this run, because every reported path ends on ``scan_en``.

.. image:: pictures/mca_top_placed.png
