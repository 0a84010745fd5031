slice-route-3: ECO rounds for sign-off's slew and hold
=====================================================

The routed database of ``slice-route-2`` went through the ECO stage again, now with ``repair_design`` on the extracted parasitics and 15 ps of hold margin, to clear what ``slice-signoff-1`` found. Each attempt starts from the same routed database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells changed
     - Nets rerouted
     - Setup WNS at SS
     - Hold WNS at FF
   * - ECO with the hold buffers freed before ``repair_design``
     - 587
     - 1,174
     - -79.4 ps
     - +10.5 ps
   * - ECO with the hold buffers freed after it
     - 587
     - 1,174
     - -12.0 ps
     - +10.5 ps
   * - Second round (``eco_2``) on the ECO above
     - 12
     - 23
     - +7.7 ps
     - +15.0 ps

In the first attempt ``repair_design`` took ``HB1xp67``, a hold buffer, as a repeater on a read path of the store, where it drove 25 fF with 472 ps of slew:

.. code-block:: text

   2    6.0   67.6  111.3  383.7 ^ u_read_path.read_code[42]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
   3   24.7  471.9  205.6  589.3 ^ wire8005/Y (HB1xp67_ASAP7_75t_L)
                                 -79.4   slack (VIOLATED)

With the hold buffers freed only for hold repair, the one miss left was ``egr_ready[3]`` into the tail clock gate of port 3 (-12.0 ps), behind a hold buffer of 113 ps that the 15 ps margin had put on the unregistered input. The second round resized two cells and placed eight more hold buffers, and routing ended with no violation. Each ECO round costs about 10 minutes of detailed routing, most of it the router's first pass over the whole slice.

The final slice holds 41,498 cells (5,141.3 um2, 56.7% with taps and banks, 18.6% SLVT). The ``clk`` tree reaches its 3,581 sinks at 232.4 to 309.9 ps at SS (skew 77.5 ps), and ``mac_clk`` at 221.8 to 257.7 ps (skew 35.9 ps). The flow's own ``repair_design`` found fewer slew misses than its slew count (3 against 23), so the slew check rests on the sign-off run.

.. image:: pictures/mca_slice_routed.png
