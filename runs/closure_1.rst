Closure 1: rebuilt layouts, hold budgets, views and IR drop
==========================================================

This record covers the runs of the closure work after commit ``20d23fc``. The rebuilt layouts come from the flow of commit ``51243ab`` and the checks from the scripts of ``9b9277f``: a slice rebuilt with a denser grid (run ``slice-route-4``), four trial builds of the top on the credit registers against the slice views of ``make-signoff-1`` (runs ``top-exp-1`` to ``top-exp-4``), the top built on the new slice (run ``top-route-7``), and the own checks on them. The trial runs used the working scripts of their time, and the table below names the change that each one tried. ``make signoff`` from a clean checkout was not run.

Slice timing views
------------------

The views session read setup -155.5 ps at SS. The path runs from ``scan_en`` to ``u_read_path.read_code[17]`` (pin SE) in the path-delay group:

.. code-block:: text

   u_read_path.read_code[17]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1198.70 1354.15 -155.46 (VIOLATED)
   stages: scan enable bound 1436.7 ps, from a mac_clk arrival of 186.7 ps
   u_read_path.read_code[17]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1385.40 1354.15   31.25 (MET)

Every stage of the flow after the tree restates the bound on ``scan_en`` into the ``clk`` registers (``budget_scan_enable``), and the views session did not. With it, the same path has +31.3 ps. The session now calls it, and its report is the flow's. The views cannot be written from the sign-off modes' constraints, because one view a corner serves both modes, and ``func`` holds ``scan_en`` at 0, which removes the scan arcs that ``shift`` needs. No sign-off mode times ``scan_en``, so the bound changes nothing in the written views.

Writing the fast view again with the derates set to 1.0 gave a file identical to the view written with 0.95 and 1.05: ``write_timing_model`` ignores ``set_timing_derate``. The views' arcs are therefore nominal, while flat timing derates the slice's own clock and data paths. The boundary table below shows what that costs.

Views against flat timing
-------------------------

``make boundary-paths`` takes the five worst paths through each kind of slice pin on the top with the views (setup at SS, hold at FF, mode ``func``) and times each again flat through the same pin. On the layouts of ``make-signoff-1``, at FF:

.. list-table::
   :header-rows: 1

   * - Kind
     - Path
     - Views (ps)
     - Flat (ps)
   * - broadcast in
     - ``u_column_0.bc_code[60]`` to ``u_slice_0/in_code[60]``
     - +46.1
     - +44.0
   * - report out
     - ``u_slice_7`` ``seg_done[0]`` to ``u_column_3.report[0]``
     - +41.5
     - +13.1
   * - egress
     - ``egr_ready[5]`` to ``u_slice_1`` ``port[1].u_out_queue.head_valid``
     - +11.9
     - -24.7
   * - credit
     - ``crd_data[68]`` to ``u_slice_2/return_input_data[12]``
     - +181.5
     - +249.0

The broadcast inputs agree within 2.3 ps, because they end at boundary registers next to the pins. The report outputs read 28 ps better on the views: the view's clock-to-output arc of ``seg_done[0]`` at FF starts at 226.7 ps, nominal, while the slice alone gives 205.4 ps with its early derate. The egress inputs read 36.2 ps better on the views. 10.9 ps of that is the reference of the top's budgets (below), and 25.3 ps the view: the hold arc of ``egr_ready[1]`` at FF is 97.2 ps, while the slice alone needs 117.8 ps (a late clock of 165.8 ps and a hold time of 6.4 ps, less an early data path of 54.4 ps). The credit rows are the old top's paths through its hold buffers, which the credit registers replace.

Hold budgets between the levels
-------------------------------

Flat timing counts the top's port budgets from the register nearest the mean arrival over the whole block. The top alone counts from its own registers, 10.9 ps later at FF (299.8 against 288.9 ps) and 23.2 ps later at SS (434.2 against 411.0 ps) on the layouts of ``make-signoff-1``. ``doc/constraints.rst`` derives the offsets, and these runs tried them:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-exp-1``
     - 40 ps of hold offset on every data input of the top, in the flow only
     - the descriptor inputs took three ``HB4xp67`` each (485 ps at SS) and missed setup by 129.7 ps after the tree; global route stopped in repair with DPL-0036
   * - ``top-exp-2``
     - the offset on the scan and credit inputs only; no port buffer on the egress outputs
     - after the tree -30.6 ps and +18.3 ps, 14,139 cells; global route stopped again with DPL-0036 on a repeater of the scan enable tree over a slice
   * - ``top-exp-3``
     - the credit registers' scan enables fed from a branch in each strip
     - hold repair after the tree stopped at its limit of 2,727 buffers (RSZ-0060) on the credit inputs: one column's credit registers hung on a tap buffer that the tree builder had cloned, which the balancing step skipped, and they were clocked 137 ps ahead of the others at FF
   * - ``top-exp-4``
     - clones of tap buffers balanced too; no offset on the credit inputs
     - see below
   * - ``slice-route-4``
     - 40 ps of hold offset on ``egr_ready`` in the slice's hold ECO
     - two ``HB4xp67`` (308 ps at SS) on ``egr_ready[0]`` and setup -79.8 ps; the offset was taken out and the ECO run again

A hold buffer is four to five times slower at SS than at FF, so the offset can only go where setup has room. The scan inputs keep it, the credit inputs need none once their registers are balanced with the slices', and ``egr_ready`` has no level that can take it. That input stays open in flat timing.

IR drop
-------

The own check and sign-off both feed the slice at its 14 M6 supply pins and use the same resistances for layers and cuts (``V1`` to ``V3`` 17.2 ohm, ``V4`` and ``V5`` 11.8 ohm a cut). They differ in the power they spread over the cells:

.. list-table::
   :header-rows: 1

   * - Item
     - Own check (``make ir-drop``)
     - Sign-off (``ir``)
   * - Activity
     - the top bench's sustained workload, 2,000 cycles after the ring fills, at ``u_slice_1``'s registers and ports, propagated by the timer
     - sign-off's own workload at the slice's ports
   * - Cells
     - 7.1 mW
     - 5.8 mW
   * - Store banks
     - 5.0 mW each, 10.0 mW
     - 5.0 mW each over their Liberty power, 14.6 mW
   * - Total
     - 17.1 mW
     - 20.4 mW
   * - Worst drop, ``make-signoff-1``
     - 1.058% VDD at ``place2803``
     - 0.43%

The worst node of the own check lies at three ``BUFx5`` (``place2803`` to ``place2805``, 31 loads each) at the top edge of the slice's middle. They drive the corrector's flip decode from the syndrome of ``u_read_path.read_code``, which toggles with every read in the bench's workload and is idle in sign-off's (its ``instances.tsv`` gives them leakage only). Over the rest of the slice the own check's drop stays under 1.5 mV.

Most of that drop lies in the single-cut via stacks from the M2 rails to the M5 straps, 5.4 um apart. The same post-tree database with its grid rebuilt three ways, checked at the workload's activity on estimated wires:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
   * - 0.12 um at 5.4 um, as built
     - 0.970%
     - 0.961%
   * - 0.216 um at 5.4 um
     - 0.742%
     - 0.772%
   * - 0.12 um at 2.7 um
     - 0.606%
     - 0.598%

The slice's grid now has M5 straps 2.7 um apart. Global routing of ``slice-route-4`` used 40.5% of M5 against 43.9% before, with no overflow.

``make ir-drop`` at the workload's activity on ``slice-route-4`` and ``top-route-7``:

.. list-table::
   :header-rows: 1

   * - Level
     - ``make-signoff-1``, VDD and VSS
     - ``slice-route-4`` and ``top-route-7``, VDD and VSS
     - Share
   * - slice alone
     - 1.058%, 0.958% (17.1 mW)
     - 0.602%, 0.634% (16.7 mW)
     - 1.0%
   * - top alone
     - 0.958%, 0.996%
     - 1.008%, 0.978% (141.0 mW)
     - 1.5%
   * - slice plus top
     - 2.016%, 1.955%
     - 1.534%, 1.612%
     - 2.5%

The slice's worst node is at ``place2777``, the same corner of the slice as before. Both shares and the sum are met on both rails.

Slice: run slice-route-4
------------------------

The slice was rebuilt from synthesis at a fixed eight threads with the denser grid, in 2 hours 45 minutes to its views. Its first hold ECO carried the 40 ps egress offset above, which was then taken out and the ECO stages run again from the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - after the tree and repair
     - -10.2
     - +5.4
     - 40,476
   * - global route, no overflow
     - -2.5
     - +10.0
     - 40,656
   * - detailed route, extracted
     - -11.8
     - +6.3
     - 40,656
   * - two ECO rounds and the slew ECO, final
     - +6.3
     - +15.0
     - 41,407

The views session now reads +6.3 ps setup and +30.1 ps hold at SS, +120.0 ps setup at typical. Sign-off of the slice (``signoff run signoff/mca_slice.toml --record``) gave SIGNOFF PASS with 28 passed and the outline goal met: setup +6.3 ps, hold +14.2 ps, clock latency 267.3 ps, skew 48.1 ps, port skew 20.6 ps, IR drop 0.22% (1.5 mV) at 20.2 mW, DRC 0, 41,407 cells (5,129.6 um2), die 12,100.4 um2. ``make scan-shift-slice`` flushed every chain of the routed netlist.

Top: run top-route-7
--------------------

The top was built from synthesis on the slice views of ``slice-route-4`` at its fixed eight threads, with the changes of ``top-exp-4`` and the scan enable branch of the credit registers run down the channel between slices 1 and 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - detailed placement
     - +49.8
     - -25.0 (before the tree)
     - 10,611
   * - after the tree and repair
     - +5.3
     - +16.9
     - 14,423
   * - global route, after repair
     - -4.0
     - -27.1
     - 14,568
   * - detailed route, extracted
     - +51.8
     - -38.4
     - 14,568
   * - hold ECO
     - +51.8
     - -2.6
     - 14,572
   * - slew ECO, final
     - +51.8
     - -2.6
     - 14,573

Global routing had no overflow, and detailed routing ended with 0 violations. The hold ECO mended six endpoints with four buffers (the worst was the scan input of ``u_config.ecc_corrected[1]``, -38.4 ps), and one path stayed 2.6 ps short in the flow's own figure. A second round was not run. The bump sites, written again from the new top's grid by ``flow/mca_top/bumps.tcl``, are the same 351 points a rail as before, so ``signoff/mca_top.toml`` keeps them.

Placed cells by class (``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``make-signoff-1``
     - ``top-route-7``
   * - Registers
     - 2,233
     - 2,489
   * - Logic
     - 6,150
     - 6,283
   * - Scan
     - 3
     - 15
   * - Clock tree
     - 386
     - 1,184
   * - Repair and port buffers
     - 6,545
     - 1,949
   * - Hold buffers
     - 3,852
     - 2,653
   * - Total
     - 19,169
     - 14,573
   * - Hold buffers from ``crd_valid`` and ``crd_data``
     - 1,911
     - 578
   * - Hold buffers from ``egr_ready``
     - 0
     - 12
   * - Hold buffers from ``desc_data`` and ``desc_valid``
     - 336
     - 337
   * - Hold buffers from ``scan_in``
     - 52
     - 44
   * - Hold buffers behind registers (mostly scan hops)
     - 1,552
     - 1,682

The egress port buffers (3,872) are gone, and the credit inputs keep 578 hold buffers where they had 1,911. They remain because the top's 256 credit registers spread over 60 ps at SS (433.8 to 494.0 ps), so the registers clocked after the reference need hold on their inputs. The balancing of the credit registers against the slices' own insertion added about 800 delay buffers to the tree.

Sign-off of the top on ``top-route-7`` (``signoff run signoff/mca_top.toml --record``, ten jobs) passed 28 checks, drc among them (0 markers in 242 windows, 35 minutes), and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 104 s
        fail port_buffers: 3872 ports meet logic with no buffer or pad between: egr_data[0], egr_data[1000], ...
   PASS  slack        30 of 30 items passed, 105 s
   PASS  drc          3 of 3 items passed, 2072 s
   SIGNOFF FAIL mca_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +59.2 ps, hold +11.0 ps, clock latency 476.0 ps, skew 60.2 ps, port skew 32.6 ps, IR drop 1.18% (8.3 mV) at 169.2 mW, 14,573 cells (2,141.3 um2), die 117,452 um2. Sign-off's hold (+11.0 ps) is better than the flow's (-2.6 ps).

Sign-off asks for a buffer at every port that switches, so the egress port buffers are not the excess that the size breakdown took them for. ``flow/mca_top/global_place.tcl`` gives them their buffers again, and the top must be rebuilt on it. That rebuild was not run in this work.

Own checks
----------

``make flat-timing`` on ``slice-route-4`` and ``top-route-7``:

.. list-table::
   :header-rows: 1

   * - Session
     - ``make-signoff-1``
     - ``slice-route-4`` and ``top-route-7``
   * - func, SS
     - setup -341.3 ps, hold -0.8 ps
     - setup +6.3 ps, hold +38.6 ps, PASS
   * - func, typical (reported only)
     - setup +127.6 ps, hold -15.2 ps
     - setup +212.4 ps, hold +9.9 ps
   * - func, FF
     - hold -24.7 ps
     - hold -3.3 ps (``egr_ready[24]`` into ``u_slice_6``), FAIL
   * - shift, SS
     - hold +26.8 ps
     - hold +40.9 ps, PASS
   * - shift, FF
     - hold +2.5 ps
     - hold -2.6 ps (the same path), FAIL
   * - ``clk`` insertion and skew, SS
     - 422.3 to 506.1 ps, 83.8 ps
     - 406.4 to 495.5 ps, 89.1 ps
   * - ``clk`` insertion and skew, FF
     - 290.6 to 367.5 ps, 77.0 ps
     - 278.9 to 361.4 ps, 82.5 ps
   * - ``mac_clk`` insertion and skew, SS
     - 379.5 to 434.6 ps
     - 413.0 to 494.0 ps, 81.0 ps

The typical corner's -15.2 ps was the same egress path as the FF miss, ``egr_ready[5]`` into ``u_slice_1``, and it was real in the sense that flat timing measures: the slice's registers there were clocked after the flat reference by more than the path's delay. It now reads +9.9 ps at typical. The egress path at FF stays open, as above.

``make boundary-paths`` on the new layouts (slack in ps, views then flat):

.. list-table::
   :header-rows: 1

   * - Kind
     - Hold at FF, worst on the views
     - Difference, flat less views
     - Setup at SS, worst on the views
     - Difference, flat less views
   * - broadcast in
     - +50.0 (``bc_port_en[0]``, slice 0)
     - -7.8 to +3.3
     - +607.2 (``bc_code[116]``, slice 7)
     - -90.0 to -95.4
   * - report out
     - +58.7 (``seg_done[15]``, slice 7)
     - -31.3 to -32.1
     - +330.7 (``ecc_uncorrectable[1]``, slice 0)
     - +38.5 to +40.1
   * - egress
     - +19.6 (``egr_ready[18]``, slice 4)
     - -25.3 to +6.3
     - +141.4 (``egr_ready[11]``, slice 2)
     - -21.3 to -34.6
   * - credit
     - +66.9 (credit register 4, bit 7)
     - -18.0 to +1.2
     - +1,093.9 (credit register 5, bit 9)
     - -41.4 to +29.3

The hold differences above 10 ps follow from the views' nominal arcs, which carry none of the 5% derates that flat timing puts on the slice's own clock and data paths: the report outputs read 31 to 32 ps kinder on the views at hold, because the view's clock-to-output arc is nominal where flat timing derates the launch early, and the egress inputs up to 25 ps kinder, for the hold arc's missing late derate on the capture clock. The two egress paths at -3.3 ps flat are the flat miss. The setup differences (broadcast inputs 90 to 95 ps kinder on the views, report outputs about 40 ps harsher, egress inputs 21 to 35 ps kinder) are larger than the derates alone explain on paths of this length, and they were not traced. They leave every setup path with over 100 ps flat. Each kind keeps its worst flat slack positive except the egress hold.

The other own checks on the same layouts pass: ``make check-targets`` (SLVT slice 18.6%, top 9.5%, whole block 18.2%; channels 10.0 um at the spine and 5.4 um between columns; the slice's outline and start utilization), ``make check-withdrawn`` (16 files, none holds the withdrawn shape), and ``make scan-shift-top``, which traced and flushed all 43 chains of the top over the slices' netlists, chain 42 through the credit registers among them.

Not checked
-----------

The top was not rebuilt with its egress port buffers, so no layout of the current flow has given SIGNOFF PASS at the top, and ``make signoff`` was not run from a clean checkout. The setup differences between the views and flat timing were not traced. The slice's scan-hop hold buffers and the inverters behind its output queues and the top's spine registers stay as they are. The xcheck and the formal runs were made on the RTL only.
