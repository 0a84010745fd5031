Release 1.1 equivalence: runs eq-patience-1 and eco-slice-21 to eco-slice-24
============================================================================

In release 1.1 as cut in ``release-3`` (commit ``af29cc5``), the sign-off's ``equiv`` leaves the corrector's 126 registers of the ECO slice undecided (``correct_record``, ``correct_valid``, ``correct_drop``, ``ecc_uncorrectable``, ``restore_live``). ``correct_record`` is unchanged in function, but the ECO layout keeps release 1.0's syndrome parity trees, while the patched synthesis that ``equiv`` compares with builds them again in another order. This record covers two attempts to close that item: the same check with more time, and a variant of the slice ECO whose corrector cones come from the patched synthesis.

Attempt with more time: run eq-patience-1
-----------------------------------------

``signoff run signoff/mca_slice_eco.toml --only equiv -j 4`` ran on ``release-3``'s ECO slice (eco-slice-20's layout, rebuilt from ``af29cc5``) with ``patience = 8`` added to a copy of the configuration, which gives each tool 80 minutes.

.. code-block:: text

    OPEN  equiv        5 of 6 items passed, 2324 s
            error registers: 126 of 3762 registers' next states are undecided: u_read_path.correct_drop,
            u_read_path.correct_record[0], u_read_path.correct_record[100], ... and 121 more

The check's solver call, ``yosys-abc ... &fraig -x -C 50000; &sat -a -z -C 50000``, ended on its own after 38 minutes, inside the longer time-out: it stops at its conflict limit of 50,000 on each point, whatever the time allowed. ``points.txt`` lists the same 126 registers as in ``release-3`` (859 s). More time does not decide them, so ``patience`` was not kept.

Attempt with the cones from the patched synthesis
-------------------------------------------------

``scripts/eco_cones.py`` already copies a named register's cone gate for gate (``--exact-roots``, used at the top for the ``ID`` read). The slice's plan now names the corrector's registers (``^u_read_path\.(correct_|ecc_|restore_live)``), and the script copies their cones first, before any other cone can map one of their nets to a release net of the same function but another structure. The registers' whole cones, back to registers and ports, then come from the patched synthesis, and the release's corrector gates and buffers that nothing else reads are swept. The plan, the same in every run below:

.. list-table::
   :header-rows: 1

   * - Item
     - ``release-3`` (eco-slice-20's method)
     - eco-slice-21 to eco-slice-24
   * - Changed roots
     - 91
     - 221 (the 133 inputs of the corrector's registers named)
   * - Cells copied from the patched synthesis
     - 23
     - 603, of them 585 in the corrector's cones
   * - Registers written as functions of their old next state
     - 48 (152 cells)
     - 48 (152 cells)
   * - New flops
     - 21
     - 21
   * - Release cells swept
     - 0
     - 641 (540 gates, 57 hold buffers, 44 other buffers)
   * - Release nets that feed the copied cones
     -
     - 135

``scripts/eco_plan_limits.py`` writes the ``[frozen]`` exceptions (the 21 new flops by register and the 641 swept cells) and the three cell goals from the plan into ``signoff/mca_slice_eco_plan.toml``, which the slice's configuration includes. ``make eco-plan-limits`` writes it again from the plan of each build and fails when the committed copy differs; ``make eco-plan-limits-cases`` drops the first removed cell from a copy of the committed file, and the check failed on it as it should (``signoff/mca_slice_eco_plan.toml differs from the plan's: FAIL``). The goals allow the plan's new gates and flops, one buffer for each release net that feeds the copied cones, and a quarter of the new cells again for repair, the ratio of eco-slice-9's bound (48 buffers for 196 new cells): at most 1,105 cells added, 641 removed and 0 moved.

The corrector sits between the read data register ``read_code`` and the output queues. Its worst slack, into the D pins of its 133 registers, from ``flow/eco/corrector_probe.tcl`` on the routed slices and from the patch stage's own report at placement:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
   * - Release 1.0, routed (``release-3``)
     - +135.2 ps
     - +15.2 ps
   * - eco-slice-20, routed (``release-3``)
     - +28.6 ps (into ``restore_live``)
     - +15.4 ps
   * - eco-slice-21, placed, estimate at 1.25 times
     - +236.1 ps
     - +8.7 ps
   * - eco-slice-23, placed, estimate at 1.25 times
     - +212.5 ps
     - +8.7 ps
   * - eco-slice-23, routed and extracted
     - -79.2 ps
     - (slice -8.8 ps)
   * - eco-slice-24, placed, estimate at 1.5 times
     - +131.7 ps
     - +11.3 ps

eco-slice-21: sweep inside the incremental global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run stopped in ``global_route -end_incremental``:

.. code-block:: text

    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The patch had destroyed 641 cells and the nets that they left empty between ``-start_incremental`` and ``-end_incremental``. ``flow/eco/slice_apply.tcl`` now rewires the registers, sweeps the cells and removes the empty nets before the incremental global route starts, and creates the new cells inside it (``create_patch_nets``, ``rewire_registers``, ``remove_dead_cells`` and ``remove_empty_nets`` in ``flow/eco/patch.tcl``; the top's ECO keeps the old order through ``apply_patch``). The run then routed with no violation, at -50.2 ps setup, +4.5 ps hold and 160 slew misses. The corrector's own path missed by 39.1 ps: the stored codeword's registers now drove the copied gates directly, where the release had driven its corrector through buffers that the sweep removed.

.. code-block:: text

     2   43.6  567.8  246.9  516.1 ^ u_read_path.read_code[125]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    6.4   56.6  275.8  791.9 v eco11__63528_/Y (XNOR2x2_ASAP7_75t_R)

The worst path was the scan enable's bound into the read gate's clock gate (``u_read_path.u_read_gate.u_icg/SE``, -50.2 ps): four new flops took their scan enable from the branch ``fanout5520`` that also feeds that clock gate, a buffer isolated them, and the branch was routed again longer.

eco-slice-22 and eco-slice-23: buffers for the copied cones, hold and release paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes followed:

- ``buffer_new_loads`` drives the distant loads of every release net that feeds the copied cones from a buffer beside its driver (eco-slice-22 did so only where the sweep had taken a buffer, 105 buffers, and left 17 codeword registers unbuffered; eco-slice-23 does it for all, 152 buffers).
- A new flop takes its scan enable from a chain neighbour whose branch reaches no clock gate.
- The repair stage puts a delay cell in front of each register input that misses hold (``mend_hold_misses``), since ``repair_timing -hold`` stopped on a kept register's input (RSZ-3009 in eco-slice-22), and it swaps release gates on paths under the setup margin to the SLVT cell of the same size, in place (``speed_up_release_paths``).

On eco-slice-23's routed patch, before any repair, ``signoff run --only equiv`` **passed in 29 s** (6 of 6 items, every register proved). The cones from one synthesis are what the check needed. Timing was not met: -79.2 ps setup on the corrector itself, -8.8 ps hold and 46 slew misses.

.. code-block:: text

     1   42.2  175.5   64.9  400.8 ^ eco11_isolate_33/Y (BUFx4_ASAP7_75t_R)
     2    6.0   60.2  276.2  677.1 ^ eco11__63588_/Y (XNOR2x2_ASAP7_75t_R)
     ...
     1   42.0  472.8  151.9 1300.5 ^ eco11__69729_/Y (AND3x1_ASAP7_75t_SL)
     1    3.4   50.1  219.9 1520.4 ^ eco11__69730_/Y (XNOR2x2_ASAP7_75t_SL)
                50.2    1.1 1521.5 ^ u_read_path.correct_record[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -79.2   slack (VIOLATED)

The copied cones span the slice: the codeword's registers lie from x = 4.9 to 132.8 um, next to the two banks, and the corrected record's from 2.2 to 141.8 um, so a bit's correction crosses up to 130 um. The placement estimate at 1.25 times gave these nets a fraction of their routed load (+212.5 ps at placement against -79.2 ps routed). The repair stage's sizing brought the slice to -4.6 ps, but its ``repair_design`` ran on wire load models (EST-0027: it does not read the extracted wires) and left 25 slew misses. The run was stopped there.

eco-slice-24: repeaters on the copied cones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch stage now runs ``repair_design`` a second time on the nets of the copied cones alone, at 1.5 times the correlated estimate and with a longest wire of 40 um (58 repeaters), and the repair stage repairs slew on the placement estimate at 1.5 times before it reads the extracted wires again.

It routed with no violation at -15.4 ps setup, -8.6 ps hold and 37 slew misses, the corrector's own worst path now ending in a weak decode gate (``AND3x1`` at 37.8 fF). The repair stage then sized new cells, put six delay cells in front of scan inputs (the worst -8.6 ps, where ``read_code[55]``'s output, relieved of its copied loads, reached ``slot_class[198]``'s scan input 0.2 ps later), and swapped 25 release gates on paths under +5 ps to SLVT in place. After its reroute of 43 nets the flow read +5.2 ps setup and +2.5 ps hold, with 16 slew misses left:

.. code-block:: text

    eco11__67620_/A2                      320.0  643.5 -323.5 (VIOLATED)
    _71715_/SI                            320.0  532.4 -212.4 (VIOLATED)
    u_read_path.launch_class[1]$_DFF_P_/QN  320.0  532.4 -212.4 (VIOLATED)
    eco11_isolate_10/A                    320.0  477.7 -157.7 (VIOLATED)
    u_read_path.correct_mask[0]$_SDFF_PN0_/QN  320.0  430.2 -110.2 (VIOLATED)

Two new flops (``launch_class[0]``, ``launch_class[1]``) drove scan neighbours that the new branch rule had put up to 60 um away, ``repair_design`` resized neither, and the release register ``correct_mask[0]`` and two release buffers drove rerouted nets.

eco-slice-25: nearest scan neighbours and stronger drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new flop again joins the chain ahead of its nearest flop, as in eco-slice-20, and takes only its scan enable from the nearest flop whose branch reaches no clock gate. The repair stage gives a new cell that drives a pin over the slew limit the next larger drive of its family (``strengthen_new_drivers``), lets release drivers of nets with new loads take SLVT in place too, and mends hold to +5 ps instead of +2 ps.

eco-slice-25 ran the patch again with the new scan enable rule and the repair stage with these changes. The patch routed with no violation at -36.0 ps setup, -8.2 ps hold and 40 slew misses. The repair stage gave six new drivers a larger drive (the new flops ``launch_class[0]``, ``[1]``, ``[3]`` to ``SDFHx2``, two decode gates to ``AND3x2``), put twelve delay cells in front of scan inputs, swapped release drivers and path gates to SLVT in place, and after its reroute the flow read **+5.7 ps setup and +5.2 ps hold**, with 24 slew misses. The layout's picture, new cells in red, shows the copied corrector as a band over the store's read side, where the release's corrector stood (``runs/eco_slice_25/eco.png``).

Its sign-off (``signoff run signoff/mca_slice_eco.toml -j 8``, without ``--record``, in a scratch copy of the checkout that read the working build's ECO slice) gave SIGNOFF FAIL with 27 checks passed, among them ``equiv``, ``slack`` (setup +5.73 ps, hold +5.56 ps), ``frozen`` (1,036 cells added, 641 removed, 29 resized, 0 moved), ``goals``, ``drc``, ``lvs``, ``ir``, ``routing``, ``bench``, ``gatesim`` and ``mutants``, and two failed:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 80 s
    FAIL  electrical   7 of 13 items passed, 113 s
            fail slew/func/SS: 24 pins over; worst eco11__66836_/A2 0.4581 ns (at most 0.32), wire8145/A 0.4535 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst wire8145/A 0.4483 ns (at most 0.32), eco11__66836_/A2 0.3773 ns (at most 0.32)
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 4.9096e+05, recorded as 4.8076e+05 (within 9.62e+03)
    SIGNOFF FAIL mca_slice_eco (not signed off): 27 passed; failed: electrical, record; not applicable: lock, antenna, rebuilt, levels, faults

``record`` compares with the figures that ``release-3`` recorded for eco-slice-20's layout, and this layout's wire is 2.1% longer; a recording run writes the new row. eco-slice-24's sign-off had failed on the same two checks, with 16 slew misses and hold +3.04 ps. The slew misses lie on three kinds of net: the two new flops' outputs, which reach a functional load and a scan neighbour tens of micrometres apart (458 and 430 ps even at ``SDFHx2``); nets of the copied corrector and of the functions at the reservation counters, driven from a buffer beside a release driver (361 to 389 ps); and release nets that the router took up and routed again longer (``net8146``, 453 ps behind a ``BUFx16f``, and ``net4887``, 342 ps behind a ``BUFx5`` already swapped to SLVT).

eco-slice-26 (stopped): buffers halfway to the slow loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair stage that put a ``BUFx4`` halfway between the driver and each load pin still over the limit (25 buffers, half of them on the release nets ``net4887`` and ``net4329``) ran on eco-slice-25's patch. Its reroute stalled: the router's fourth pass took 12 minutes 51 seconds on one thread and left 73 violations, and the run was stopped after 27 minutes. The scripts of the checkout are those of eco-slice-25.

A probe then ran a second repair round in a session of its own on eco-slice-25's repaired database, with scripts outside the checkout (not kept): it gave the new drivers one more size step and put a ``BUFx4`` halfway to each load still over the limit only on nets that the patch touched (12 buffers). Its reroute ended with no violation after six passes, at +6.6 ps setup and +5.2 ps hold in the flow, and the slew misses fell from 24 to 10. The ten left are all on release nets that the router routed again longer, with no new cell on them: five loads of ``net4887`` (up to 343 ps, behind ``place4888``, already SLVT) and five of ``net4329`` and its neighbours (up to 327 ps). The next step is a second repair round in ``make``, and for those release nets either a buffer halfway as on the patch's nets, or their release wires kept.

What went unchecked
-------------------

- No clean release run of this variant was made, and the top's ECO was not run on its slice views, so ``mca_top_eco`` was not signed off on them.
- eco-slice-25 ran on the checkout's flow scripts. After it, only ``flow/eco/eco.mk`` changed, in recipes that its stages do not run (``make eco-plan-limits-cases`` and ``make signoff``).
- The hand-off and the own checks (flat timing, IR drop at the workload, scan shift) were not run on eco-slice-25.
