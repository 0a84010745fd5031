Release 1.1: run release-3
==========================

Release 1.1 is commit ``af29cc5``. Run ``release-3`` built it from a clean clone of that commit in an empty build folder, on a machine whose build cache from the earlier session was gone, with one shell line: ``make signoff; make release``. Nothing came from an earlier build: release 1.0's slice and top were built again from the checkout, then the ECO of each level, the sign-off of both ECO levels with their figures recorded, the own checks and the hand-off from the ECO layouts, and then the release bars on both ECO levels. Excerpts of its logs are in ``runs/release_3`` (``signoff.txt``, ``checks.txt``, ``manifest.txt``).

Commit ``af29cc5`` differs from ``a98d79e``, the head of the last ECO runs, only in ``make signoff``: release 1.0's top flow and the patched top's synthesis, which read only release 1.0's slice views, now run beside the slice's ECO instead of after it. No design file or flow script changed.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - Start of ``make signoff``
     - 22:09
     -
   * - Release 1.0 slice to its views (``make views-slice``)
     - 23:15
     - flow figures equal to ``release-2``: setup +6.3 ps, hold +15.0 ps, 41,407 cells, 5,129.6 um2
   * - Slice ECO to its views (``make eco-views-slice``)
     - 23:39
     - the same figures as eco-slice-20 (below)
   * - ``signoff run signoff/mca_slice_eco.toml --record -j 6``
     - 23:56
     - SIGNOFF OPEN, 27 passed, ``equiv`` open
   * - Release 1.0 top to its GDS (``make gds-top``, beside the slice's ECO)
     - 23:57
     - flow figures equal to ``release-2``: setup +12.7 ps, hold +7.3 ps, 19,352 cells, 2,543.4 um2
   * - Top ECO to its GDS (``make eco-synth-top eco-top``)
     - 00:09
     - the same figures as eco-top-2 (below)
   * - ``signoff run signoff/mca_top_eco.toml --record -j 12``, beside the own checks and the hand-off
     - 00:30
     - SIGNOFF OPEN, 28 passed, ``levels`` open
   * - ``make signoff``
     - 00:51
     - ``signoff: make signoff ends with status 1``: every build step and own check passed, and the two verdicts are not SIGNOFF PASS
   * - ``make release``
     - 01:13
     - ``release: make release ends with status 1``: SIGNOFF FAIL at both ECO levels, on ``equiv`` (slice) and ``levels`` (top) alone

``make signoff`` took 2 hours 42 minutes and ``make release`` 22 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Main figures
   * - ``mca_slice_eco``
     - SIGNOFF OPEN, 27 passed; open: ``equiv``
     - SIGNOFF FAIL, 28 passed (``record`` 18 of 18); failed: ``equiv``
     - setup +5.025 ps, hold +8.084 ps, 38,412 cells at synthesis, cell area 5,161.7 um2, 20.29 mW, IR drop 0.221% (1.54 mV), wire 480,756 um
   * - ``mca_top_eco``
     - SIGNOFF OPEN, 28 passed; open: ``levels``
     - SIGNOFF FAIL, 29 passed (``record`` 18 of 18); failed: ``levels``
     - setup +71.938 ps, hold +8.525 ps, 9,318 cells at synthesis, cell area 2,546.2 um2, 171.04 mW, IR drop 1.19% (8.34 mV), wire 271,947 um

``equiv`` leaves the corrector's 126 registers undecided (``correct_record``, ``correct_valid``, ``correct_drop``, ``ecc_uncorrectable``, ``restore_live``) and proves the other 3,636; this is its ``tool:`` row in ``signoff/pending``, tried again here as the rows ask (859 s in the recording run). Under ``--release`` a pending row does not soften a check, so ``equiv`` reads FAIL there. The top's ``levels`` reads the slice's recorded report, which says OPEN on that row, and is open or failed for that reason alone. Every other check passed at both levels under both bars, among them ``frozen``, ``goals``, ``slack``, ``electrical``, ``drc``, ``lvs``, ``ir``, ``bench``, ``gatesim``, ``mutants`` and ``coverage``. Each verdict lists as not applicable ``lock`` (the clone has no copy of the locked limits beside it), ``antenna`` (no antenna rules in the kit), ``rebuilt`` and ``faults`` (none listed); the slice also ``levels`` (it holds no hardened block), and the recording runs ``record``.

The recording runs left ``runs/signoff.csv`` unchanged: every figure of both ECO levels equals the row that eco-slice-20 and eco-top-2 recorded, and ``record`` passed 18 of 18 at both levels under the release bars. The mutant draws kept two survivors at each level, of the kinds that the README lists (slice: ``mca_clock_gate.sv`` line 14, ``mca_search.sv`` line 168; top: ``mca_clock_gate.sv`` line 12, ``mca_search.sv`` line 175).

So release 1.1 is **not signed off**: both ECO levels stand on the slice's ``equiv`` row alone, a fault of the command that the own check ``make eco-cone-equiv`` stands in for (it passed in this run, below).

The ECO in this run
-------------------

Both ECO levels came out as in eco-slice-20 and eco-top-2, figure for figure: the release databases were rebuilt the same, and the ECO stages are deterministic at eight threads. The slice picture with the new cells marked (``make eco-slice``) came out byte for byte as the committed ``runs/pictures/mca_slice_eco.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mca_slice``
     - ``mca_top``
   * - Changed roots found (``scripts/eco_cones.py``)
     - 91: 48 registers as functions of their old next state (152 cells), 23 cells copied, 21 new flops, 49 pins rewired
     - 1 (the ``ID`` read register): 42 cells copied, 5 swept
   * - Cells added / removed / moved (``goals``)
     - 243 (at most 244) / 0 / 0
     - 42 / 5 swept (under ``frozen.except``) / 0
   * - Of the added cells
     - 175 copied, 21 flops, 20 load buffers, 23 + 4 repair buffers; 1 new cell resized; release buffer ``place4888`` swapped to SLVT in place
     - 42 copied
   * - Nets routed again (``make eco-wire-changes``)
     - 573 release nets with new wires, 41,155 unchanged, 243 new nets
     - 73 with new wires, 24,244 unchanged, 42 new nets, 5 gone
   * - Router violations, slew and capacitance misses
     - 0, 0, 0
     - 0, 0, 0
   * - Flow figures (SS setup, FF hold)
     - +5.0 ps, +6.3 ps
     - +12.4 ps, +7.4 ps

Before and after
----------------

Release 1.0's figures are those of ``release-2`` (its recorded sign-off rows and own checks). This run rebuilt release 1.0's layouts with the same flow figures, and did not sign them off; after ``make release``, ``make -k ir-drop flat-timing`` ran by hand in the same clone on those layouts and gave ``release-2``'s figures in every session and on both rails, to the 0.1 ps and 0.001% (end of ``runs/release_3/checks.txt``). Release 1.1's figures are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Slice sign-off setup at SS / hold at FF
     - +6.291 ps / +14.196 ps
     - +5.025 ps / +8.084 ps
   * - Top sign-off setup / hold
     - +77.010 ps / +8.518 ps
     - +71.938 ps / +8.525 ps
   * - Flat ``func`` setup at SS / hold at FF
     - +6.3 ps / +8.5 ps
     - +5.0 ps / +3.6 ps
   * - Flat ``shift`` hold at SS / FF
     - +38.5 ps / +15.4 ps
     - +36.5 ps / +11.1 ps
   * - Slice power (sign-off)
     - 20.184 mW
     - 20.290 mW
   * - Top power with the slices (sign-off)
     - 170.18 mW
     - 171.04 mW
   * - IR drop in sign-off, slice / top
     - 0.22% / 1.18%
     - 0.221% / 1.191%
   * - IR drop at the workload (own check), slice VDD / VSS
     - 0.602% / 0.634%
     - 0.610% / 0.637%
   * - IR drop at the workload, top VDD / VSS; slice plus top
     - 0.933% / 0.985%; 1.534% / 1.613%
     - 0.949% / 0.996%; 1.559% / 1.633%
   * - Cells placed, slice / top
     - 41,407 / 19,352
     - 41,650 / 19,389
   * - Cell area, slice / top
     - 5,129.6 / 2,543.4 um2
     - 5,161.7 / 2,546.2 um2
   * - Wire, slice / top (sign-off)
     - 474,853 / 270,213 um
     - 480,756 / 271,947 um
   * - SLVT share, slice / top / whole block
     - 18.6% / 7.5% / 18.0%
     - 18.5% / 7.6% / 17.9%

Own checks
----------

All ran inside ``make signoff`` on the ECO layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-xcheck`` (four-state check of the patched RTL, both clock gate models)
     - PASS: 7,885 state bits known after reset, after idle cycles and after one descriptor
   * - ``make eco-scan-shift``
     - PASS: slice 5 chains (3,762 of 3,762 scan flops), top 43 chains, flushed with 0 errors
   * - targets (in ``make eco-checks``)
     - PASS: slice start 50.0%, aspect 1.96:1, SLVT 18.5% slice, 7.6% top, 17.9% whole block, channels 10.0 um at most
   * - flat timing (in ``make eco-checks``)
     - PASS in every session: ``func`` SS setup +5.0 ps, hold +19.4 ps; ``func`` FF setup +290.4 ps, hold +3.6 ps; ``func`` typical setup +225.9 ps, hold +14.8 ps (reported only); ``shift`` SS setup +850.5 ps, hold +36.5 ps; ``shift`` FF setup +1,015.0 ps, hold +11.1 ps; ``clk`` insertion 396.5 to 475.5 ps at SS, 269.8 to 341.4 ps at FF; ``mac_clk`` 393.6 to 476.9 ps at SS, 270.6 to 338.3 ps at FF
   * - IR drop at the workload's activity of the patched bench (in ``make eco-checks``)
     - PASS: slice 0.610% ``VDD``, 0.637% ``VSS``; top 0.949% and 0.996%; slice plus top 1.559% and 1.633% of 2.5%
   * - withdrawn shape (in ``make eco-checks``)
     - PASS, 24 files hold no ``fakeram_256x128``
   * - ``make eco-handoff``
     - PASS, 32 files and ``MANIFEST.tsv``, the manifest naming commit ``af29cc5`` with a clean working tree
   * - ``make eco-cone-equiv``, ``make eco-cone-equiv-case``
     - PASS: 133 registers, 253 functions equal by BDD; the swapped ``D`` pins of ``u_read_path.correct_record[5]`` fail, as they should
   * - ``make eco-reports``
     - ran: wire changes above; top cells 19,389 (2,489 registers, 6,320 logic, 1,202 clock tree, 6,426 repair, 2,937 hold buffers, 15 scan); boundary paths listed in ``checks.txt``

The hand-off repeats
--------------------

To show that two builds of one layout give one manifest, the hand-off was built a second time in the same clone after ``make release``, from the same ECO layouts, with the commands below (by hand; no make target runs them):

- the ECO slice's views were moved to ``build/eco/mca_slice/views.first`` and written again by ``flow/mca_slice/views.tcl``, one session a view as ``make eco-views-slice`` runs them, but at four threads instead of eight;
- ``make handoff LAYOUT_SLICE=build/eco/mca_slice LAYOUT_TOP=build/eco/mca_top TOP_SLICE_VIEWS=build/eco/mca_slice/views HANDOFF_SLICE=build/eco/mca_slice HANDOFF_TOP=build/eco/mca_top HANDOFF=build/handoff_again2 HANDOFF_THREADS=4``, which writes the top's LEF and Liberty views, the netlists with supplies, the 12 standalone SDC files and the scan tables in sessions of its own, at four threads each instead of the two of ``make eco-handoff``.

Every slice view came out byte for byte as the first (LEF, netlist, three Liberty views and three parasitics files), the two manifests are equal, and all 33 files of the two hand-off folders are byte for byte equal (``runs/release_3/manifest.txt``). A first try wrote the second slice views into another folder, ``build/eco/mca_slice_again``; there the manifests differed only in the line that names the slice's source folder and in the six slice SDC files, whose head names the database that they were resolved on, so the folder's name is part of the hand-off and a repeat must build in the same folder. The top's views had not been compared between two builds before this run.

Seen and left alone
-------------------

- The slice's thinnest hold after the ECO is the release path ``u_slot_array.slot_class[519]`` to ``port[0].u_search.stage_class[30]``: +8.1 ps in sign-off and +3.6 ps in flat timing at FF (in ``u_slice_6``). ``flow/eco/leaf_probe.tcl``, run on both slices of this run (slice alone, its SDC and extracted parasitics, FF), gives +19.4 ps on release 1.0's slice and +6.3 ps on the ECO's. The data path is the same to 0.3 ps. The capture clock pin now arrives 17.4 ps after the leaf buffer ``clkbuf_leaf_14_clk_regs``, against 4.7 ps in release 1.0, and its slew raises the library hold time from 5.4 to 6.8 ps. The leaf took the new flop ``u_read_path.launch_class[6]`` at (96.6, 44.6) um, the southernmost of its 31 sinks, and the router routed the whole leaf net again, so ``stage_class[30]`` at (99.8, 49.1) um now hangs further down the net. Hold is met at every corner and in both sign-offs, so the ECO was not run again for it; a later ECO that adds flops should choose, among the leaves near a new flop, one whose sinks already surround it.
- The top's thinnest hold at FF is unchanged by the ECO: the scan hop ``u_release.g_segment[2].done_segment[29]`` (``QN``) to ``u_column_0.bc_code[0]`` (``SI``), +8.5 ps in sign-off, as in release 1.0.
- At the egress ports the slice's timing view gives 68.5 ps of setup slack where flat timing gives 66.7 ps (``egr_ready[15]``, ``make boundary-paths``), 1.8 ps kinder; the flow's margins cover it, and it was not traced.

What went unchecked
-------------------

- ``equiv`` on the corrector's 126 registers (the ``tool:`` row); ``make eco-cone-equiv`` proves their next states and clock enables by BDD against the patched synthesis, with ``scan_en`` held at 0.
- ``lock`` in the release clone, which has no locked limits beside it. ``signoff run --only lock`` on each ECO level in the working checkout at commit ``356702e``, where the locked limits are at hand, passed 1 of 1 item at both levels.
- The ECO's random simulation (``scripts/eco_cones.py``) finds the changed registers and the release nets that the patch reuses; the slice's changes outside the corrector are proved by ``equiv``, the corrector's by the own check only.
