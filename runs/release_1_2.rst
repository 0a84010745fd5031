Release 1.2: run release-6
==========================

Run ``release-6`` built release 1.2 with ``make signoff`` and ``make release``, from a clean clone in an empty build folder, at eight threads a level. The clone was taken at commit ``3b15697`` and fast-forwarded twice while the slice was in its ECO rounds: to ``d42b050`` (the credit inputs' hold offset of the top's flow) and to ``2f62de4`` (the slot reuse checks of the testbench, in the ``release`` run). Neither step changed a file that a slice stage reads (``git diff --name-only 3b15697 2f62de4`` lists ``README.md``, ``design.json``, ``designs/mca_slice.json``, ``doc/constraints.rst``, ``doc/testbench.rst``, ``sdc/mca_top.sdc``, ``tb/bench.mk``, ``tb/mca_tb.sv`` and one bench case), and both came before the slice's views, its sign-off and every top stage. The run is therefore the build of ``2f62de4``. Later commits change records and documents only. Excerpts of its logs are in ``runs/release_1_2`` (``signoff.txt``, ``checks.txt``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Start of ``make signoff``
     - 09:46
     -
   * - Slice to its detailed route
     - 11:14
     - setup +4.2 ps, hold -0.8 ps, 42,936 cells, equal to run slice-1.2-2
   * - Slice ECO rounds (every signal net routed again in each)
     - 13:09
     - ``eco`` 739 cells (-36.4 ps, +11.1 ps), ``eco_2`` 38 cells (+12.5 ps, +13.8 ps), ``eco_slew`` nothing to split
   * - Slice views (``make views-slice``)
     - 13:16
     - Liberty of each corner byte-equal to the working build's (run signoff-1.2-1)
   * - ``signoff run signoff/mca_slice.toml --record -j 6``
     - 13:45
     - **SIGNOFF PASS**, 27 passed
   * - Top to its GDS (``make gds-top``, beside the slice's sign-off)
     - 15:22
     - setup +22.4 ps, hold +8.3 ps in the flow, 19,243 cells, 2,507.5 um2, 0 router violations
   * - ``signoff run signoff/mca_top.toml --record -j 12``, beside the own checks and the hand-off
     - 16:03
     - **SIGNOFF PASS**, 28 passed
   * - ``make release``, started by hand as soon as both recording sign-offs had ended
     - 16:49
     - **SIGNOFF PASS** on the slice (28 passed) and the top (29 passed), ``release: make release ends with status 0``
   * - Own checks of ``make signoff``
     - not ended
     - flat timing, ``xcheck``, ``scan-shift``, the hand-off, the targets and the IR drop passed; ``cell-classes``, ``boundary-paths`` and ``boundary-pins`` were still running when the run was stopped

Slice
-----

The slice's flow repeated run slice-1.2-2 and its ECO rounds exactly (``runs/slice_1_2.rst``): 43,710 cells and 5,486.6 um2 at the end, +12.5 ps setup at SS and +13.8 ps hold at FF in the flow. Its sign-off::

   SIGNOFF PASS mca_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_copies_per_kcycle=800 bench_cycles=21465 bench_first_copy_cycles=7 synth_cells=40213
            die_area_um2=12100 core_area_um2=11603 cell_area_um2=5486.6 wire_length_um=4.8204e+05
            power_mw=20.615 period_ns=1.25 setup_slack_ns=0.012538 hold_slack_ns=0.014897 ...

``lock`` is not applicable in a clone outside the project's folder, since the sign-off finds no locked limits to compare. The project's copy of the locked limits equals them (checked with ``rsync -n`` in the working checkout). The slice's mutant draw caught 29 of 30 and 19 of 20. Mutant 109, which survived the draws of signoff-1.2-1 and slice-mutants-1.2, is caught by the slot reuse at the end of the ``release`` run. The survivors are mutants 9 and 99, the two kinds argued and proved in ``doc/testbench.rst``.

Top
---

The top was built from synthesis on the slice's views, with the hold offsets of the egress-ready inputs (30 ps) and the credit inputs (20 ps) in its flow (``doc/constraints.rst``, Hold budgets between the levels).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells, cell area
   * - after the clock tree and its repair (1,966 hold buffers)
     - -67.5 ps (``scan_en`` paths, which neither sign-off mode times)
     - +11.2 ps
     - 19,152, 2,494.1 um2
   * - global route, after repair (no overflow)
     - -101.3 ps (``scan_en`` paths)
     - -8.5 ps
     - 19,234, 2,506.4 um2
   * - detailed route (0 violations, extracted)
     - +20.5 ps
     - +3.2 ps
     - 19,234, 2,506.4 um2
   * - ``eco``: 6 cells (1 hold buffer), every signal net routed again, 0 violations
     - +22.0 ps
     - +9.0 ps
     - 19,240, 2,507.1 um2
   * - ``eco_slew``: 3 nets split (``column_code[452]``, ``[456]``, ``[468]``)
     - +22.4 ps
     - +8.3 ps
     - 19,243, 2,507.5 um2

The flow's hold figures include the offsets, so the top alone has 20 to 30 ps more at those inputs in sign-off. Its sign-off::

   SIGNOFF PASS mca_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_copies_per_kcycle=800 bench_cycles=21465 bench_first_copy_cycles=7 synth_cells=9406
            die_area_um2=1.1745e+05 core_area_um2=1.1655e+05 cell_area_um2=2507.5 wire_length_um=2.5234e+05
            power_mw=173.56 period_ns=1.25 setup_slack_ns=0.029692 hold_slack_ns=0.012889 ...

DRC and LVS passed at both levels. The top's mutant draw caught 29 of 30 and 19 of 20 (survivors 7 and 99). Coverage: slice 100% of 355 lines and 136 branches, top 100% of 593 lines and 228 of 229 branches.

Own checks
----------

Flat timing, both netlists with their parasitics in one OpenSTA session a corner, passed at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - Session
     - signoff-1.2-1
     - release-6
   * - ``func`` SS, setup and hold
     - +12.5 ps, +23.3 ps
     - +12.5 ps, +25.4 ps
   * - ``func`` typical, hold (reported only)
     - +6.4 ps
     - +15.3 ps
   * - ``func`` FF, hold
     - -8.0 ps
     - +10.8 ps
   * - ``shift`` SS, hold
     - passed
     - +25.4 ps
   * - ``shift`` FF, hold
     - -8.6 ps
     - +13.7 ps
   * - ``clk`` skew at SS and FF
     - 91.6 ps, 81.9 ps
     - 90.1 ps, 82.2 ps
   * - ``mac_clk`` skew at SS and FF
     - 96.5 ps, 81.0 ps
     - 96.9 ps, 81.1 ps

``xcheck``, ``scan-shift`` (every chain of both levels), the hand-off (32 files and the manifest) and the targets check passed (slice start utilization 52.5%, aspect 1.96:1, SLVT 21.3% slice, 8.9% top, 20.7% whole block, channels at most 10.0 um). The own IR-drop check on the bench's workload passed: slice alone 0.551% (VDD) and 0.578% (VSS), top alone 0.966% and 1.169%, slice plus top 1.517% and 1.590%. ``cell-classes``, ``boundary-paths`` and ``boundary-pins`` were still running when the run was stopped, so ``make signoff`` gave no final status and their figures are not given.

``make release`` was started by hand, with the same target, as soon as both recording sign-offs had ended, while ``make signoff`` was still in its own checks, because the run had to end within the session. ``lock`` is not applicable in the clone, as in every release run.

