Release 1.2: both levels through sign-off in the working build
==============================================================

Run ``signoff-1.2-1`` is ``make signoff`` in the working build on commit ``a70432c``. The slice stages up to its detailed route are those of run slice-1.2-2, which the content stamps kept, and its ECO rounds are those in the slice-1.2 record (ECO rounds with every wire routed again). The top was built from synthesis on the slice's new views. Both levels run at eight threads. This is not a release run: it did not start from a clean clone in an empty build folder, and ``make release`` was not run.

Top flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells, cell area
   * - after the clock tree and its repair
     - -67.5 ps (``scan_en`` into ``u_ingress.data_q[3]``)
     - +18.2 ps
     -
   * - global route, after repair (no overflow)
     - -101.3 ps
     - -8.5 ps (``u_column_1.bc_code[126]`` into ``u_column_2.bc_code[1]``)
     -
   * - detailed route (0 violations, extracted)
     - +29.9 ps
     - +2.5 ps
     - 19,035, 2,486.1 um2
   * - ``eco``: 4 cells (1 hold buffer), every signal net routed again in 13 minutes, 0 violations
     - +23.2 ps
     - +10.0 ps
     - 19,039, 2,486.5 um2
   * - ``eco_slew``: 3 nets split (``column_code[452]``, ``[456]``, ``[468]``), every signal net routed again
     - +32.1 ps
     - +8.1 ps
     - 19,042, 2,487.0 um2

The flow's own setup figures before the detailed route include paths from ``scan_en``, which neither sign-off mode times, since both hold it by case analysis.

Sign-off
--------

Both levels ran ``signoff run --record`` from ``make signoff``: the slice beside the top's flow, the top after it. Excerpts of their logs::

   SIGNOFF PASS mca_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=40213 die_area_um2=12100 core_area_um2=11603 cell_area_um2=5486.6
            wire_length_um=4.8204e+05 power_mw=20.615 period_ns=1.25 setup_slack_ns=0.012538
            hold_slack_ns=0.014897 timed_endpoints=17564 ...
   SIGNOFF PASS mca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=9406 die_area_um2=1.1745e+05 core_area_um2=1.1655e+05 cell_area_um2=2487
            wire_length_um=2.5206e+05 power_mw=173.55 period_ns=1.25 setup_slack_ns=0.040371
            hold_slack_ns=0.006126 timed_endpoints=20896 ...

DRC passed at both levels (the slice's deck ran on 36 of its 128 windows, as sign-off draws them), and LVS traced the GDS's metal and vias to the cells' pins at both levels. Sign-off's static drop with its ideal supplies was 0.22% on both rails of the slice, and 1.15% (VDD) and 1.28% (VSS) on the top from its 351 bump points. The sign-off figures are in ``runs/signoff.csv``, written by this run.

Each level's mutant draw: the slice caught 29 of 30 and 18 of 20 (survivors 9, 99 and 109, ``doc/testbench.rst``), the top 29 of 30 and 19 of 20 (survivors 7 and 99, as before). The bench figure ``bench_first_copy_cycles`` read 7 at both levels.

Own checks
----------

``make -k xcheck scan-shift handoff checks cell-classes boundary-paths boundary-pins`` followed. ``xcheck``, ``scan-shift`` (every chain of both levels flushed with 0 errors), ``handoff`` (32 files and the manifest, every standalone SDC read back) and the targets check passed (slice start utilization 52.5%, aspect 1.96:1, SLVT 21.3% slice, 9.0% top, 20.7% whole block, channels at most 10.0 um).

Flat timing, both netlists with their parasitics in one OpenSTA session a corner, passed at SS (setup +12.5 ps, hold +23.3 ps), typical (setup +200.5 ps, hold +6.4 ps) and in shift at SS, and **failed at FF** in both modes. In ``func``::

   Startpoint: egr_ready[8] (input port clocked by clk)
   Endpoint: u_slice_2/port[0].u_out_queue.tail_valid$_SDFF_PN0_
     0.0  296.1 ^ input external delay
     9.1  306.0 ^ input457/Y (BUFx2_ASAP7_75t_L)
    14.7  320.7 ^ u_slice_2/hold8570/Y (BUFx4_ASAP7_75t_SL)
    21.0  341.7 ^ u_slice_2/input183/Y (BUFx2_ASAP7_75t_L)
   ...
                -8.0   slack (VIOLATED)
   verdict FAIL hold slack -8.0 ps   (total -18.7 ps)

``hold8570`` is the hold buffer that the slice's first ECO round put on ``egr_ready[0]``, an ``HB4xp67``, and that round's setup miss ran through it. The second round's setup repair changed two cells, and this buffer is a ``BUFx4`` in the final slice, so the hold it gave at FF is gone from flat timing, while the slice's sign-off, which times the input against the slice's own budget, kept +14.9 ps. The flat clock figures at FF: ``clk`` 283.6 to 365.5 ps (skew 81.9 ps), ``mac_clk`` 270.6 to 351.7 ps (81.0 ps); at SS ``clk`` 414.1 to 505.7 ps (91.6 ps), ``mac_clk`` 394.2 to 490.7 ps (96.5 ps). The miss is listed in ``signoff/pending`` (``flat-hold-fast``). Its mend, not made here, is a slice ECO round that keeps hold on the egress-ready inputs with the setup repair barred from those buffers, the slice's views again and a new top on them.

The own IR drop check on the bench's workload passed: slice alone 0.551% (VDD) and 0.578% (VSS) against the plan's 1.0%, top alone 0.966% and 1.171% against 1.5%, and slice plus top 1.517% and 1.590% against 2.5%. ``cell-classes`` counted 19,042 top cells, 6,127 of them repair cells and 2,779 hold buffers (1,851 on paths that start at a cell, 497 at ``crd_data``, 314 at ``desc_data``, 72 at ``crd_valid``, 42 at ``scan_in``, 2 at ``egr_ready``, 1 at ``desc_valid``). ``boundary-paths`` finished after this record was first written. At FF the views read hold at the egress inputs 31.3 to 32.6 ps kinder than flat timing (``egr_ready[8]`` +23.8 ps on the views, -8.0 ps flat), at the segment reports 29.2 to 30.4 ps kinder and at the broadcast inputs 8.4 to 11.3 ps kinder, while the credit inputs read about 10 ps harsher. ``boundary-pins`` did not finish, and the integration notes keep release 1.1's table. ``make signoff`` ends with a failure, on flat timing.

In ``shift`` at FF flat timing read hold -8.6 ps (total -133.0 ps), a miss that the first version of this record left out. Its worst path runs from ``crd_data[51]`` into ``u_credit_input_1.return_data[23]``, a credit register of the top, and it is described under the mend below, where the rebuilt top reads -9.4 ps on the same path.

Mend of flat hold (run top-1.2-2)
---------------------------------

The egress miss is a budget between the levels and not a slice fault. The top's flow gave ``egr_ready`` a hold offset of 15 ps, sized on a gap of 25.3 ps between the views and flat timing and on the flow's margin of 20 ps. The gap is now 32.6 ps, and after routing the top keeps only its ECO round's margin of 10 ps, so ``egr_ready[8]`` ended 8.8 ps above its offset. Commit ``3b15697`` raises the offset to 30 ps (``doc/constraints.rst``, Hold budgets between the levels). Run top-1.2-2 built the top again from synthesis in the working build on that commit, on the unchanged slice views, at eight threads. Its flow read +20.1 ps setup and +8.3 ps hold at the end (19,051 cells, 2,487.9 um2, 0 router violations), and ``make flat-timing`` gave:

.. list-table::
   :header-rows: 1

   * - Session
     - signoff-1.2-1
     - top-1.2-2
   * - ``func`` SS, setup and hold
     - +12.5 ps, +23.3 ps
     - +12.5 ps, +23.2 ps
   * - ``func`` FF, hold
     - -8.0 ps (``egr_ready[8]``)
     - +3.2 ps (``crd_data[51]``), egress +11.0 ps (``egr_ready[25]``)
   * - ``shift`` FF, hold
     - -8.6 ps, total -133.0 ps
     - -9.4 ps, total -154.3 ps (``crd_data[51]``)
   * - ``clk`` skew at SS, ``mac_clk`` skew at SS
     - 91.6 ps, 96.5 ps
     - 92.3 ps, 95.9 ps

The ``shift`` miss is the credit inputs' reference. In ``shift`` the flat ``mac_clk`` reference counts 640 sinks against 1,536 in ``func`` and arrived 12.6 ps earlier at FF (281.4 ps against 294.0 ps), and the credit registers keep their hold check at ``D`` in ``shift``::

     0.0  281.4 ^ input external delay
     0.8  282.2 ^ crd_data[51] (in)
    33.1  315.3 ^ hold9183/Y (HB4xp67_ASAP7_75t_R)
    11.0  326.3 ^ input180/Y (BUFx2_ASAP7_75t_L)
    34.8  361.1 ^ hold9184/Y (HB4xp67_ASAP7_75t_R)
   ...
    87.3  241.2 ^ mac_clk_tap_column_1_buffer/Y (BUFx12f_ASAP7_75t_SL)
   ...
     3.8  365.7 ^ u_credit_input_1.return_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                -9.4   slack (VIOLATED)

Commit ``d42b050`` gives the credit inputs a hold offset of 20 ps in the top's flow. Sign-off and flat timing keep the budget of 0. No working-build top was built on it, and its result is that of the release run.

