Release 1.0: run release-2
==========================

Release 1.0 is commit ``e1e54df``. Run ``release-2`` built both levels from a clean clone of that commit in an empty build folder on a newly laid machine, in one ``make signoff`` started at 11:43 UTC, and then ran the release bars, ``signoff run --release``, on each level in the same clone and build folder. The checkout was not moved, and nothing came from an earlier build.

The release bars ran as ``make release`` runs them, with the same command lines, outputs and logs, but each level's as soon as its recording sign-off had written its figures: the slice's beside the top's flow, the top's after ``make signoff`` ended. A release run compares its figures with ``runs/signoff.csv`` and can't write it, so it follows the recording run of its level.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Slice flow to its views (``make views-slice`` inside ``make signoff``)
     - 14:00
     - routed, DRC 0 by the router, views written one corner a session
   * - ``signoff run signoff/mca_slice.toml --record -j 6``
     - 14:27
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/mca_slice.toml --release -j 6`` (beside the top's flow)
     - 14:57
     - SIGNOFF PASS, 28 passed
   * - Top flow to its GDS (``make gds-top``)
     - 15:47
     - routed, global route overflow 0, DRC 0 by the router
   * - ``signoff run signoff/mca_top.toml --record -j 12``, beside the own checks and ``make handoff``
     - 16:30
     - SIGNOFF PASS, 28 passed
   * - ``make signoff``
     - about 17:00
     - ``signoff: make signoff ends with status 0``
   * - ``signoff run signoff/mca_top.toml --release -j 12``
     - 17:24
     - SIGNOFF PASS, 29 passed

The top's recording run rewrote its row of ``runs/signoff.csv`` (setup, hold, power, wire length and cell area changed, below), and the slice's row came out unchanged. The release commit's record is that file as the run left it, committed after the run.

Run ``release-1``
-----------------

The first attempt, ``release-1``, built commit ``814149b`` from a clean clone with ``make signoff SIGNOFF_FLAGS=--release`` (the flag that commit ``fbef6e7`` added). Both of that command's sign-offs stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, and the flow, the own checks and ``make handoff`` ran on. Sign-offs run by hand in that clone gave SIGNOFF PASS on the slice, with its figures recorded (27 checks, setup +6.291 ps, hold +14.196 ps, the same figures as ``make-signoff-2``) and under the release bars (28 checks). The top's two sign-offs were still running when the session ended, and the machine was then replaced, so the top's verdicts and the own checks' results of ``release-1`` were lost with its build folder. Commit ``e1e54df`` took the flag out of ``make signoff``, which records again, and added ``make release``. The two commits change no design file, so ``release-2`` builds the same design as ``release-1``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Main figures
   * - ``mca_slice``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (``record``: 18 of 18 figures within bounds of the record)
     - setup +6.291 ps, hold +14.196 ps, 38,331 cells at synthesis, cell area 5,129.6 um2, 20.184 mW, IR drop 0.22% (1.54 mV), clock skew 48.1 ps, DRC on 36 of 128 windows
   * - ``mca_top``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``record``: 18 of 18)
     - setup +77.010 ps, hold +8.518 ps, 9,312 cells at synthesis, cell area 2,543.4 um2, 170.18 mW, IR drop 1.18% (8.29 mV), clock skew 50.8 ps, DRC on 242 of 1,206 windows

Each verdict lists as not applicable: ``lock`` (the clone has no copy of the locked limits beside it, so nothing was compared), ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed) and ``faults`` (no fault is listed); the slice also ``levels`` (it holds no hardened block), and the recording runs ``record`` (figures written, not compared). ``signoff run --only lock`` on each level in the working checkout at the same commit, where the locked limits are at hand, passed 2 of 2 items at both levels. The mutant draws of the release runs kept two survivors at each level (slice: ``mca_clock_gate.sv`` line 14, ``mca_search.sv`` line 168; top: ``mca_clock_gate.sv`` line 12, ``mca_search.sv`` line 175), the four listed in the README.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Where it is shown in ``release-2``
     - Result
   * - Sign-off of the slice and the top with every target met
     - both levels' recording and release sign-offs, ``make checks`` (flat timing, targets, IR drop), ``make scan-shift``
     - met: SIGNOFF PASS in all four sign-offs, and every own check passes (below)
   * - No withdrawn shape in any netlist or DEF
     - ``make check-withdrawn`` over the netlists, DEF files, views and the hand-off's LEF, netlists and GDS
     - met: ``withdrawn: PASS, 24 files hold no fakeram_256x128``
   * - First copy of an idle port within 12 cycles, and 800 copies in 1000 cycles a slice on the sustained workload
     - the ``bench`` check of each level's sign-offs (``+test=latency`` and ``+test=workload``)
     - met: ``bench`` 14 of 14 in all four sign-offs, first copy after 7 cycles, 800 copies per 1000 cycles a slice
   * - Hand-off files with the kit script and the banking note
     - ``make handoff`` (``build/handoff``), with Record store banking in the repository
     - met: ``handoff: PASS, 32 files and MANIFEST.tsv in build/handoff``, the manifest naming commit ``e1e54df`` with a clean working tree; the kit script is ``kit/kit_setup.sh`` in the folder

Own checks
----------

All ran inside ``make signoff`` on the release build, except ``make banking-figures``, which ran by hand in the same clone after the slice's views.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck`` (four-state reset check, both clock gate models)
     - PASS: 7,885 state bits known after reset, after idle cycles and after one descriptor
   * - ``make scan-shift``
     - PASS: slice 5 chains, top 43 chains traced and flushed with 0 errors
   * - ``make check-targets``
     - PASS: slice start 50.0%, aspect 1.96:1, SLVT 18.6% slice, 7.5% top, 18.0% whole block, channels 10.0 um at the spine and 5.4 um between columns
   * - ``make flat-timing``
     - PASS in every session: ``func`` SS setup +6.3 ps, hold +19.4 ps; ``func`` FF setup +290.8 ps, hold +8.5 ps; ``func`` typical setup +226.6 ps, hold +14.7 ps (reported only); ``shift`` SS setup +850.6 ps, hold +38.5 ps; ``shift`` FF setup +1,015.0 ps, hold +15.4 ps. ``clk`` insertion 396.4 to 475.5 ps, skew 79.0 ps at SS, 269.7 to 340.8 ps and 71.1 ps at FF; ``mac_clk`` 393.8 to 476.9 ps and 83.1 ps at SS, 270.7 to 338.3 ps and 67.6 ps at FF
   * - ``make ir-drop`` (workload activity)
     - PASS: slice 0.602% ``VDD``, 0.634% ``VSS``; top 0.933% and 0.985%; slice plus top 1.534% and 1.613% of 2.5%
   * - ``make check-withdrawn``
     - PASS, 24 files
   * - ``make cell-classes``
     - top 19,352 cells: 2,489 registers, 6,283 logic, 1,202 clock tree, 6,426 repair, 2,937 hold buffers, 15 scan
   * - ``make boundary-paths``
     - ran, no failure; views against flat at the slice ports, egress hold on its five listed paths 46.6 to 52.3 ps from the views against 22.8 to 30.4 ps flat
   * - ``make handoff``
     - PASS, 32 files and the manifest
   * - ``make banking-figures``
     - every figure of Record store banking came out again, to the 0.1 ps and 0.1 um

Top placement repeats
---------------------

The top's layout had not repeated between ``top-route-8`` and ``make-signoff-2``. Both runs' databases were compared stage by stage on instance positions, orientations, cell types and connectivity. Global placement, scan insertion and repair gave the same design, yet the first legalization in detailed placement moved the cells differently (total displacement 4,800.8 um against 4,802.1 um). Detailed placement run three times from ``make-signoff-2``'s repaired database, with either run's slice views, gave ``make-signoff-2``'s placement each time, and run from ``top-route-8``'s repaired database it gave ``top-route-8``'s displacement. So the two databases differed in something other than the design. They differed in the order of the spine fences' members, which the legalizer follows.

The placement groups were sorted with ``lsort`` on the instances' handles, whose text holds a memory address, so the order changed from session to session. They are now sorted by instance name (commit ``814149b``). Two global placements from one floorplan then gave byte-equal databases.

To show it, run ``det-1`` built the top alone (``make build/mca_top/final.odb``) on a second clean clone of ``814149b``, on ``make-signoff-2``'s slice views, beside ``release-1``'s slice. Every database of the top, from the floorplan to ``final.odb``, and the final netlist and DEF were byte-equal between ``det-1`` and ``release-1``, and their parasitics differed only in the date. The slice of ``release-1`` had the same DEF, netlist and parasitics as ``make-signoff-2``'s (the databases differed in bytes only), and its slow timing view differed from ``make-signoff-2``'s in the order of its timing groups, which the top's flow did not follow. The databases of ``det-1`` and ``release-1`` were lost with the machine, so ``release-2``'s top could be compared with them by the figures that the record kept, not by bytes: the flat timing of ``release-2`` equals ``det-1``'s in every session and every clock figure, to the 0.1 ps. The flow's figures that the record kept for ``det-1`` (setup +12.6 ps, hold +7.3 ps, 19,342 cells, 2,541.9 um2) differ from ``release-2``'s final report (setup +12.7 ps, hold +7.3 ps, 19,352 cells, 2,543.4 um2); which of the flow's reports the ``det-1`` figures were read from was not kept, so whether the two top layouts are equal is not settled.

Compared with make-signoff-2
----------------------------

The slice's sign-off figures are those of ``make-signoff-2`` and ``slice-route-4`` in every recorded figure. The top's, whose placement changed with commit ``814149b``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make-signoff-2``
     - ``release-2``
   * - Sign-off setup at SS
     - +56.2 ps
     - +77.0 ps
   * - Sign-off hold at FF
     - +12.6 ps
     - +8.5 ps
   * - Flat hold at FF, ``func``
     - +12.6 ps
     - +8.5 ps
   * - Flat hold at SS, ``func``
     - +25.0 ps
     - +19.4 ps
   * - Power
     - 170.21 mW
     - 170.18 mW
   * - Cells placed and routed
     - 19,365
     - 19,352

The top's hold at FF sits 8.5 ps above its bound in sign-off and flat, on a path that the record did not trace.

Not checked, or open
--------------------

- Four mutants survive, two in each draw (README, Mutants). Each is argued in Testbench, and three are proved by ``make formal`` to change nothing at the ports; no test at the ports kills them.
- ``lock`` is not applicable in the clone (above); it passed in the working checkout at the same commit.
- The slice's fast timing view came out in a different order of its timing groups between two builds of the same layout (``release-1`` against ``make-signoff-2``), so the hand-off manifest's checksum of that file is not repeatable from build to build. Not traced.
- ``make banking-figures`` reports figures and fails only when its session fails; it has no bad input that it is seen to fail on.
- The slice's synthesis stamp hashes the file names with the checkout's path, so a checkout at another path reruns the slice's synthesis; the result is the same netlist.
- The slice is above its cell estimate (38,331 cells at synthesis against about 24,000); the reason is in Multicast arbiter plan.
- The SRAM banks' timing and power rest on a typical-only model; DRC ran on a sample of windows; the kit has no antenna rules and no LVS deck (Integration notes, What was checked).
- The make target ``make release`` was not run as one command in ``release-2``: its two command lines were run by hand, each as soon as its level's record was written.
