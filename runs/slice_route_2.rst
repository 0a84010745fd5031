slice-route-2: routed slice with the scaled wire estimate
=========================================================

The slice of ``slice-place-2`` was rebuilt from the floorplan with the wire estimate scaled to what extraction found in ``slice-route-1`` (1.15 times the capacitance, 1.3 times the resistance), and taken through the clock tree, repair, global route, detailed route, a timing ECO on the routed database, fill and GDS. Its views (LEF abstract, one Liberty view a corner, netlist, parasitics) are the ones that the top uses from this run on.

The tree is built on SLVT buffers with the clock wires estimated on M5, and the two banks are detached before the builder and hung afterwards on a buffer of their own, fed two levels above the nearest leaf of the free registers. Three rounds split 46 leaf nets whose registers saw edges slower than 40 ps.

.. code-block:: text

   cts:             setup at slow -123.3 ps, hold at fast -215.0 ps (before repair)
   post_cts:        setup at slow +9.6 ps, hold at fast +4.2 ps
   global route:    setup at slow -40.4 ps on the routed estimate, +7.9 ps after two rounds of repair, overflow 0
   detail route:    0 violations after 12 iterations, setup at slow -4.3 ps (one endpoint), hold at fast +1.9 ps
   eco:             4 cells (1 threshold-voltage swap, 3 hold buffers), 11 nets rerouted, 0 violations
   final:           setup at slow +8.0 ps, hold at fast +5.0 ps

Detailed routing took about 75 minutes at six threads, with 28,190 violations after the first pass. The one setup miss after routing ran from ``port[1].u_search.pick_class[1]`` to ``port[1].u_search.stage_class[36]``. The ECO stage (``flow/mca_slice/eco.tcl``) repairs on the parasitics extracted after routing, with margins of 5 ps, moves only new and resized cells, and reroutes only their nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-1``
     - This run
   * - Setup WNS at SS, after routing
     - -91.9 ps
     - +8.0 ps
   * - Hold WNS at FF
     - +0.9 ps
     - +5.0 ps
   * - ``clk`` insertion at SS, mean and max
     - 256.3 ps, 285.3 ps
     - 259.9 ps, 309.7 ps
   * - ``clk`` skew at SS, FF
     - 53.0 ps, 45.0 ps
     - 77.9 ps, 67.3 ps
   * - ``mac_clk`` insertion at SS, max, and skew
     - 240.5 ps, 17.1 ps
     - 257.7 ps, 35.9 ps
   * - Cells, cell area
     - 40,706, 5,046.9 um2
     - 40,909, 5,081.6 um2
   * - Utilization with taps and banks
     - 55.9%
     - 56.2%
   * - SLVT
     - 18.5%
     - 18.8%

All these figures are the flow's own, with both corners loaded in one session and parasitics from OpenROAD's extraction with the kit's rules. The insertion figures include the 36 ps of the ``BUFx2`` that the constraints put on the clock pins. In the sessions that write the Liberty views, which leave that driver out, the ``clk`` mean at SS is 215.9 ps. The slice's skew at SS (77.9 ps) leaves 22 ps of the 100 ps flat limit to the top. The sign-off run on this database is recorded in the runs table.

.. image:: pictures/mca_slice_routed.png
