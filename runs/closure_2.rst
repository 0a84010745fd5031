Closure 2: egress hold budget, global route repair and make-signoff-2
======================================================================

This record covers the runs after commit ``7ba083b``. The top was built once more in the working build on the views of ``slice-route-4`` (run ``top-route-8``), with its egress port buffers back, a hold offset of its own on ``egr_ready`` and a repair of the global route stage. ``make signoff`` was then run from a clean checkout of commit ``c075014`` (run ``make-signoff-2``).

Egress hold at FF
-----------------

Flat timing of ``slice-route-4`` and ``top-route-7`` missed hold at FF by 3.3 ps in ``func`` and 2.6 ps in ``shift``, both on ``egr_ready[24]`` into ``u_slice_6``'s output queue. ``make boundary-paths`` had shown that the slice's views read hold at the egress inputs between 6.3 ps harsher and 25.3 ps kinder than flat timing, because ``write_timing_model`` writes nominal arcs. The top's flow repairs hold on those views to its margin of 20 ps, so the worst egress input ended 3.3 ps short flat.

The top's flow constraints now give ``egr_ready`` a hold offset of 15 ps (25.3 ps of view difference plus 6 ps for a block's hold inside the flat netlist, less the 20 ps margin, rounded up). Sign-off and flat timing keep the budget of 0. The earlier trial of 40 ps on every input (``top-exp-1``) had failed on the descriptor inputs, which have no setup to spare, and the egress paths have over 100 ps at SS. The derivation is in Timing constraints, Hold budgets between the levels.

``make flat-timing`` on ``slice-route-4`` with ``top-route-7`` and then with ``top-route-8``:

.. list-table::
   :header-rows: 1

   * - Session
     - ``top-route-7``
     - ``top-route-8``
   * - func, SS
     - setup +6.3 ps, hold +38.6 ps
     - setup +6.3 ps, hold +28.9 ps
   * - func, typical (reported only)
     - setup +212.4 ps, hold +9.9 ps
     - setup +226.6 ps, hold +21.9 ps
   * - func, FF
     - hold -3.3 ps, FAIL
     - setup +293.6 ps, hold +9.3 ps
   * - shift, SS
     - hold +40.9 ps
     - setup +844.2 ps, hold +39.8 ps
   * - shift, FF
     - hold -2.6 ps, FAIL
     - setup +1,007.7 ps, hold +15.4 ps
   * - ``clk`` insertion and skew, SS
     - 406.4 to 495.5 ps, 89.1 ps
     - 408.2 to 487.1 ps, 79.0 ps
   * - ``clk`` insertion and skew, FF
     - 278.9 to 361.4 ps, 82.5 ps
     - 281.4 to 341.3 ps, 59.9 ps
   * - ``mac_clk`` insertion and skew, SS
     - 413.0 to 494.0 ps, 81.0 ps
     - 396.6 to 479.5 ps, 83.0 ps

The top's hold buffers after the tree rose from 1,458 to 1,646 in ``post_cts``, and the flow's setup after routing stayed at +49.6 ps (+51.8 ps in ``top-route-7``).

Global route repair
-------------------

The first attempt of ``top-route-8`` stopped in global route:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  load_slew11588
   [INFO DPL-0035]  load_slew11594
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 33 DPL-0036

On routed nets ``repair_design`` legalizes its new buffers at once, before the stage can add them to a fence. Both buffers stood at x = 10.5 and 19.1 um, deep inside the west region (0.5 to 29.2 um), where the region's density was only 40%. The legalizer keeps every cell outside a group out of that group's region, and the nearest rows outside lie beyond its reach of 500 sites and 100 rows. The stage now catches that error, adds the cells that stand in a fence to its group, legalizes and runs ``repair_design`` again (``flow/mca_top/global_route.tcl``). In ``top-route-8`` the second pass found the 12 slew violations left and mended them with no new buffer.

Run make-signoff-2
------------------

``make signoff`` ran from a clean clone of commit ``c075014``, with the build folder of a clean clone of ``7ba083b`` that had been started 2 hours earlier. That earlier run built the slice in full, and its layout is the same as ``slice-route-4``: the netlists, ``final.odb`` and the fast view are identical files, and the GDS, the parasitics and the slow and typical views differ only in a date or in the order of timing groups. The earlier run was stopped when its slice views were written, since ``c075014`` changes no input of the slice. In the new clone the slice's synthesis ran again, because its content stamp includes the worktree's path, gave the same netlist, and every later slice stage was skipped.

The first attempt stopped in the top's hold ECO (``Error: eco.tcl, 55 DPL-0036`` on ``hold11890``), a hold buffer that ``repair_timing`` put inside the west region before the stage's own legalization, for the cause of the global route stop above. The ECO stage now adds such buffers to the fence first (commit ``aaf7f1e``). ``make signoff`` ran again in the same clone after ``git pull`` to ``aaf7f1e``, with no other change in the tree than ``runs/signoff.csv``, which each sign-off run rewrites with its figures. The top's stages from its synthesis to its detailed route came from the first attempt, and the ECO stages, the GDS, both sign-offs, the own checks and the hand-off came from the second. ``make signoff`` ended with status 0 after 1 hour 21 minutes in the second attempt (``signoff: make signoff ends with status 0``).

The top of this run is not the same layout as ``top-route-8``: the databases are identical through the power grid and differ from global placement on. The inputs of those stages differ only in the text of the top's common constraints, where the clock ports' driver moved into a condition for the hand-off's timing views with the same effect in the flow, so the cause of the difference was not established. The figures below are those of ``make-signoff-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mca_slice``
     - ``mca_top``
   * - Sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS, hold at FF
     - +6.3 ps, +14.2 ps
     - +56.2 ps, +12.6 ps
   * - Clock latency and skew
     - 267.3 ps, 48.1 ps
     - 478.8 ps, 53.0 ps
   * - IR drop in sign-off
     - 0.22% (1.5 mV) at 20.2 mW
     - 1.18% (8.3 mV) at 170.2 mW
   * - DRC
     - 0
     - 0
   * - Placed cells, cell area
     - 41,407, 5,129.6 um2
     - 19,365, 2,543.4 um2
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Flow after routing (setup, hold)
     - +6.3 ps, +14.2 ps (``slice-route-4``)
     - +25.7 ps, +11.2 ps

The own checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS. ``func``: setup +6.3 ps at SS, hold +25.0 ps at SS, +12.6 ps at FF, +19.3 ps at typical (reported only). ``shift``: hold +37.5 ps at SS and +15.4 ps at FF
   * - Flat insertion and skew
     - ``clk`` 422.1 to 496.0 ps at SS (73.8 ps), 294.9 to 359.9 ps at FF (65.0 ps); ``mac_clk`` 403.0 to 483.8 ps at SS (80.8 ps), 275.3 to 344.6 ps at FF (69.3 ps)
   * - ``make check-targets``
     - PASS. SLVT slice 18.6%, top 7.5%, whole block 18.0%; channels 10.0 um at the spine and 5.4 um between columns; slice outline 1.96:1, 50.0% at the floorplan
   * - ``make ir-drop`` (workload activity)
     - PASS. Slice 0.602% VDD and 0.634% VSS (share 1.0%), top 0.933% and 1.000% (share 1.5%), slice plus top 1.534% and 1.613% (2.5%)
   * - ``make check-withdrawn``
     - PASS, 24 files, the hand-off's netlists, abstracts and GDS among them
   * - ``make scan-shift``
     - PASS, every chain of both levels traced and flushed (5 in the slice, 43 in the top)
   * - ``make xcheck``
     - PASS
   * - ``make handoff``
     - PASS, 32 files and the manifest; each of the 12 standalone SDC files gives the project's worst slack within 0.001 ps

Placed cells of the top by class (``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``make-signoff-1``
     - ``top-route-7``
     - ``make-signoff-2``
   * - Registers
     - 2,233
     - 2,489
     - 2,489
   * - Logic
     - 6,150
     - 6,283
     - 6,283
   * - Scan
     - 3
     - 15
     - 15
   * - Clock tree
     - 386
     - 1,184
     - 1,202
   * - Repair and port buffers
     - 6,545
     - 1,949 (no egress port buffers)
     - 6,417
   * - Hold buffers
     - 3,852
     - 2,653
     - 2,959
   * - Total
     - 19,169
     - 14,573
     - 19,365
   * - Hold buffers from ``crd_valid`` and ``crd_data``
     - 1,911
     - 578
     - 739
   * - Hold buffers from ``egr_ready``
     - 0
     - 12
     - 24
   * - Hold buffers from ``desc_data`` and ``desc_valid``
     - 336
     - 337
     - 338
   * - Hold buffers from ``scan_in``
     - 52
     - 44
     - 39

The egress offset cost 12 more hold buffers on ``egr_ready``. The credit inputs took 161 more than in ``top-route-7``, on a tree whose credit registers are balanced against the slices in the same way, and the cause was not traced.

``make boundary-paths`` in the same run (slack in ps; the worst of the five paths on the views with its flat figure, and the range of flat less views):

.. list-table::
   :header-rows: 1

   * - Kind
     - Hold at FF, views and flat
     - Flat less views
     - Setup at SS, views and flat
     - Flat less views
   * - broadcast in
     - +48.6, +40.5 (``bc_port_en[0]``, slice 1)
     - -8.1 to +3.5
     - +622.1, +592.7 (``bc_valid``, slice 3)
     - -51.5 to -21.6
   * - report out
     - +54.2, +23.3 (``seg_done[63]``, slice 2)
     - -31.2 to -30.7
     - +451.5, +490.0 (``ecc_uncorrectable[1]``, slice 1)
     - +38.4 to +40.9
   * - egress
     - +34.5, +21.2 (``egr_ready[2]``, slice 4)
     - -13.5 to -12.0
     - +114.3, +113.0 (``egr_ready[3]``, slice 1)
     - -7.9 to -1.3
   * - credit
     - +72.5, +52.0 (``crd_data[7]``, slice 6)
     - -20.5 to +1.4
     - +1,065.3, +1,025.5 (``crd_data[0]``, slice 4)
     - -41.8 to +30.9

The egress inputs now keep over 20 ps of hold flat on these paths, and their worst setup on the views went from +141.4 ps (``top-route-7``) to +114.3 ps.

Not checked
-----------

- ``make signoff`` did not run from an empty build folder in one piece: the slice's stages came from a clean clone of ``7ba083b``, and the top's stages up to its detailed route from the first attempt on ``c075014``. Every commit between them changes no input of those stages, and make's content stamps reran nothing of them.
- The top's layout does not repeat at a fixed thread count (above), so a later ``make signoff`` can give another top with other figures.
- ``make handoff``'s standalone constraints were read back only by this project's timer, and no other tool has read the LEF, Liberty or netlists with supply pins. No LVS ran on them.
- The credit inputs' hold buffers rose from 578 to 739 without a traced cause.
- ``make banking-figures`` gives figures and no verdict, and was not run on a bad input.
