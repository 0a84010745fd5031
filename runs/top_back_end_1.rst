top-place-4 to top-droute-1: the top's clock tree and routing
=============================================================

These runs took the top from placement through the clock tree and global route, first against the placed slice's views and then, from ``top-place-5`` on, against the routed slice's views of ``slice-route-2``. Figures are the flow's own, at SS for setup and FF for hold, with clock arrivals counted flat through the slices' views, midway between early and late.

Placement
---------

With the ``scan_en`` budget at the top pin cut from 625 ps to 375 ps, the placed top met its bound (``top-place-4``: +8.8 ps, against -89.3 ps in ``top-place-3``). Scan swapped the top's 2,224 flops and stitched chains 40 and 41 of 1,112 flops each, keeping the reset synchronizer's two stages together, so that no chain ends on a first stage. The first global route overflowed vertically in the west region, which was 21.3 um wide, and was stopped after 31 extra passes. ``top-place-5`` sizes the west region at 18% utilization (29.5 um wide, die 663.984 x 177.120 um) and adds M3 straps over the spine and the strips of each column, because the flow's drop estimate on the previous grid read 22.7% on VDD in the spine rows, 80 um from the nearest channel.

Clock tree
----------

The stock builder put the eight slice clock pins and the nine clock gates on one macro tree clustered over 312 um without repeaters, and balanced it with 662 delay buffers, which gave 1,132 to 2,873 ps of insertion (``top-cts-1``). With the slices on a trunk of their own, the builder's tree of the free registers still spread 270 ps across the die (``top-cts-2``). Each clock now runs from its pin down the channel between slices 1 and 2 to a tap for each region (west region and spine columns 0 to 3) and a branch for the slices' clock pins. The builder grows only the trees below the taps and the clock gates, and delay stages then balance every group against the slices, whose own insertion is read from their views.

.. code-block:: text

   top-cts-4 (routed views), at SS: clk 442.4 to 526.1 ps, skew 83.8 ps (top 472.7 to 503.4, slices 477.6 to 491.0)
                             at FF: clk 306.0 to 384.5 ps, skew 78.5 ps
                             mac_clk 412.3 to 452.6 ps at SS, skew 40.3 ps

Repair and global route
-----------------------

After the tree, 2,706 hold buffers were placed, about 2,000 of them on the credit inputs. The top has no ``mac_clk`` register, so the credit budgets count from the bare clock, while the slices' ``mac_clk`` registers sit about 430 ps later. Most setup misses after repair were scan flop enables, whose branch buffer stood in the west region, so the enable ran west and back east (-211 ps). The global route stage moves that buffer beside the ``scan_en`` input, but the tree below it still starts in the west region. Sign-off times no path from ``scan_en``, since both modes hold it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
   * - ``top-place-5``
     - +4.4 / 0 (ideal clocks)
     - -2.2
     - not routed
     - 1,898.9
   * - ``top-post-cts-2``
     - -202.9 / -193,699
     - +17.7
     - not routed
     - 2,402.3
   * - ``top-groute-3``
     - -122.5 / -44,101 (functional paths only: -43.8 / -295.1)
     - +19.1
     - 0
     - 2,446.2

Global route with 25% of M2 and 15% of M3 to M7 held back ended with no overflow after four extra passes (M2 21.4%, M4 23.3%, M7 4.3% used). The worst functional path runs from ``desc_data`` into ``u_ingress.data_q`` behind hold buffers (-43.8 ps). Flat ``clk`` skew on global-route parasitics was 76.0 ps at SS, with insertion up to 539.9 ps, and the worst clock-pin slew 62.0 ps at SS on a slice's ``mac_clk`` pin.

Detailed route (``top-droute-1``) left 14,597 violations after the first pass (14 minutes at four threads) and 10,503 after the second, and the process ended in the third pass, at 9,766 violations halfway, when the session that had started it stopped. The first pass's violations lie on M2 to M4, mostly end-of-line keep-outs and shorts, with cut spacing on V3 and V4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    472      0    321      0     19      0
   EOL                  0    502      0    458      0    299      0     82      0     12
   Metal Spacing       57    407      0    656      0    201      0     64      0     12
   Short                0   1553    129   1185     33    543     20    151      3     34
   eolKeepOut           0   2310      0   1405      0   1713      0    414      0     63

The slice, at twice the cell count, started from 28,190 and reached none in twelve passes, so the top's count is high for its size. Two causes are suspected and neither has been checked: the M3 straps that ``top-place-5`` added over the spine, which take M3 tracks and put V2 and V3 cuts among the spine registers, and the clusters of hold buffers at the credit inputs. The routed timing, fill, GDS and drop estimate of the top are not yet seen, and the top has not been through sign-off.
