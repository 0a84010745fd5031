Release 1.1 ECO: runs eco-slice-1 to eco-slice-20
==================================================

Release 1.1 drops a copy with an uncorrectable codeword and restores its credit (interface, Uncorrectable copies). The change was made as an all-layer ECO on the routed slice of release 1.0, rebuilt in this session from a clean checkout of ``600d002`` (slice flow to its views in 45 minutes, top to its GDS in about an hour). Every run below starts from that slice's ``final.odb`` and ``final.spef`` and writes into ``build/eco/mca_slice``.

The patch
---------

The RTL change is ``eco/rtl.patch``. It touches four files of the slice (``mca_read_path``, ``mca_credit_fifo``, ``mca_out_queue``, ``mca_slice``) and the ``ID`` constant in ``mca_config``. The patched slice synthesizes to 38,414 cells against release 1.0's 38,333 (first synthesis with release 1.0's settings, ``make eco-synth-slice``).

``scripts/eco_cones.py`` finds what changed by simulating both synthesized netlists on the same random leaf values (4,096 patterns, a quarter biased towards 0 and a quarter towards 1) and comparing every register's, bank's and output's input. On the slice it finds 91 changed roots: 49 registers whose next state changed (the credit FIFOs' return registers and read pointers, the output queues' reservation counters and ``correct_valid``) and the 21 new flops with their clock pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers with a changed next state
     - 49
   * - of them written as a function of their old next state
     - 48, mapped to 128 gates
   * - Gates copied from the patched netlist (new flops' cones, ``correct_valid``)
     - 23
   * - New flops
     - 21
   * - Release cells removed
     - 0
   * - Release nets reused as cone inputs
     - 34

A changed register is written as a function of its old next state where the simulation shows one: the function's inputs are the old next states and outputs of the register's group and the leaves that only the patch reads, pruned to those that it needs, and Yosys and ABC map it per register group. The release's cone then stays as it is, and the new gates stand between the old next state and the register's ``D`` pin. The top's change, the ``ID`` read, sits behind the configuration packet's all-zero bitmap, read operation and address 0, which no random pattern reached (the first top plan found no changed register), so the top names that register, ``u_free_return.response_payload[4]``, and copies its 42-gate cone gate for gate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Result
   * - eco-slice-1
     - cones copied from the patched netlist wherever the release had no net of the same function
     - -629.0 / -454,623
     - -11.9
     - 372 gates copied, among them most of the grant logic for ``launch_class`` and port 1's reservation counter, whose loads slowed every path through the grant (``pick_slot[5]`` at 674 ps of slew)
   * - eco-slice-2
     - RTL: the launch stage notes every port's pick class, the read stage selects the charged one, so no new gate reads the grant; changed registers written as functions of their old next state, mapped in one module
     - -455.1 / -3,509
     - +2.1
     - ABC shared gates between ports, so weak gates sat between distant registers (``OAI21x1`` at 410 ps of slew); the new flops' ``SE`` pins on the root of the scan enable tree cost the flow's ``scan_en`` bound 23 ps
   * - eco-slice-3
     - functions mapped per register group, ``SE`` from the chain neighbour's branch
     - -100.8 / -2,720
     - +7.0
     - the new flops' outputs drove up to 40 gates over the four ports at 937 ps of slew (322 slew misses); repair stopped on a do-not-touch load (RSZ-3006)
   * - eco-slice-4
     - buffers in front of new loads: one in front of every release net that feeds new gates, and one per 20 um square of a wide new net (85)
     - -135.5
     - -423.2
     - the detailed router rerouted the ``mac_clk`` trunk ``clknet_0_mac_clk_regs`` at twice its capacitance (43.2 to 87.0 fF in the extracted parasitics)
   * - eco-slice-5
     - release nets isolated only for four new loads or more (19 buffers)
     - -111.9
     - -309.3
     - the same trunk rerouted again
   * - eco-slice-6
     - placement blockages 2 um around the clock trunk's buffers while the new cells are legalized
     - -128.1 / -1,981
     - +10.2
     - the trunk kept its wires; repair by sizing reached -63.8 ps, and its legalization failed (DPL-0033) because it had locked the resized cells too
   * - eco-slice-7
     - gates in front of a register placed beside the old next state's driver; repair legalizes resized cells
     - -43.7 / -1,291
     - +8.3
     - the worst path is the release's own, through ``port[1].u_search.pick_class[2]``, whose output now also fed a distant new ``launch_class`` flop (138 ps of clock-to-output)
   * - eco-slice-8
     - a new flop placed beside the driver of its ``D`` pin
     - -98.1 / -1,057 routed, -63.6 / -612 after repair by sizing (estimate)
     - +6.1
     - the release's paths are back to their own slack; the misses are the patch's own, on the output queues' reservation counters, whose old next state arrives at 1,374 ps at SS (the ``egr_ready`` input budget and the pop logic) and then crosses two new gates and the wire to the register

The state after eco-slice-8
---------------------------

In eco-slice-8 the patch keeps every release cell in place (the legalizer locks them and the stage stops if one moves), adds 172 cells and 25 buffers, removes no release cell, reroutes 331 nets with no router violation, and leaves the clock trunks as they were (the leaves that took new flops gained 3 to 5 fF). Hold is met at FF by 6.1 ps. Setup misses by about 60 ps, on the four ports' reservation counters alone:

.. code-block:: text

    10   12.1   97.8  102.2 1249.2 ^ _60058_/Y (NAND2x2_ASAP7_75t_SL)
     1    0.6   15.0   49.0 1298.2 v _61537_/Y (XNOR2x2_ASAP7_75t_SL)
     3   21.5  133.2   76.1 1374.3 v _61538_/Y (AND2x2_ASAP7_75t_R)
     1   13.5  140.8  150.5 1524.8 v eco11_function_19_10/Y (OR5x1_ASAP7_75t_L)
     1    0.7   39.9   41.3 1566.0 ^ eco11_function_19_11/Y (OAI21x1_ASAP7_75t_L)
                39.9    0.1 1566.1 ^ port[3].u_out_queue.reserved[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

The old next state (``_61538_``) drove the register's ``D`` pin over a long wire, and the two gates that ABC chose for the new function sit on that wire. ABC maps the function without knowing that one input arrives 300 ps after the others. The next step is to split each such function on its old next state inputs, so that they enter only the last gate (an ``XOR`` for bit 0 of a reservation counter, which a drop decrements), map the early part alone, and place the last gate at the register.

Sign-off of the logic on eco-slice-8
------------------------------------

``signoff run signoff/mca_slice_eco.toml --only equiv,frozen,structure,crossings,goals`` on the finished layout of eco-slice-8 (its final stage, GDS and views ran after the repair, at -63.4 ps setup and +6.1 ps hold, the same as the repair's):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``structure``
     - PASS, 6 of 6
   * - ``crossings``
     - PASS, 6 of 6, 124 crossings
   * - ``frozen``
     - pins, pin order, outline, placement and clock tree pass; cells added 197 (goal at most 220), removed 0, resized 0, moved 0, nets rerouted 1,944. The one failing item was the configuration's: ``FILLER*`` under ``except`` matched no change, because fill is not counted, and it has been taken out.
   * - ``equiv``
     - FAIL: 136 of 3,762 registers' next states differ from the patched synthesis (the picks of ports 0 to 2, port 2's credit counters) and 49 registers are unmatched (port 3's 48 credit counters and a register that the check names ``port[1].u_out_queue.free``); ``correct_record`` and ``correct_drop`` were left undecided
   * - ``goals``
     - FAIL: the slice's locked ``die_area_um2`` goal needs a layout figure that this subset does not measure

``signoff run signoff/mca_slice_eco.toml --only gatesim`` then passed: the patched bench, all 11 runs, passes on the patched synthesized netlist and on eco-slice-8's final netlist, from random starts and from all ones. The equivalence failure is not traced yet. The registers that differ are not among those that the patch changed, so the first suspects are a release net that the simulation matched to a patched net of another function, a function whose unsimulated patterns were filled wrongly, and the naming of the reservation counter's register. ``nets_rerouted`` counts 1,944 nets against the 331 whose wires the ECO destroyed, because the detailed router also moves neighbouring wires.

Tracing the equivalence failure
-------------------------------

Two naming differences between release 1.0's synthesis and the patched one caused the differing and unmatched registers; the ECO's logic did not.

- Synthesis leaves 48 registers of the searches' stage unnamed (``stage_offset`` and ``stage_class``, cells such as ``_71696_``) and numbers them anew on each run: the patched synthesis calls them ``_71819_`` to ``_71866_``, and gives ``_71696_`` to an ``AND2`` gate. The check paired the layout's registers with the wrong cells, so every pick behind them differed.
- 24 named registers changed their cell suffix with their new reset or enable (``return_count[0]$_DFFE_PP_`` in the release, ``$_SDFFE_PP1P_`` in the patched synthesis; the reservation counters' ``$_SDFFE_PN0P_`` against ``$_SDFF_PN0_``). The check matched most of them by function, but not port 1's reservation counter bit 0 and port 3's return count bit 0, and the credit counters behind those then differed or went unmatched.

``scripts/eco_register_names.py`` now writes ``build/eco/mca_slice/synth_named.v``: the patched synthesis with the 48 unnamed registers under the release's names (paired by the next-state key of ``scripts/eco_cones.py``), the 24 registers under the release's full names, and the 48 cells that held a wanted name given a suffix. Nothing else in the netlist changes, and the slice's ``files.synth`` names it. With it, ``signoff run --only equiv`` on eco-slice-8's layout (run ``eq-try-2``, 1,295 s) proves every register but the corrector's 126 (``correct_record``, ``correct_valid``, ``correct_drop``, ``ecc_uncorrectable``, ``restore_live``), which stay undecided: the release's layout and the patched synthesis build the same wide syndrome parities in different orders, and the check's SAT run ends after 10 minutes without a verdict. That is the tool's limit, and it stands in ``signoff/pending`` as a ``tool:`` row.

The own stand-in is ``scripts/cone_equiv.py`` (``make eco-cone-equiv``): it cuts both netlists at registers, macros and ports, matched by name, writes the cones of the chosen registers' ``D`` pins and clock enables into one miter, and lets ABC's BDD collapse decide each output exactly. On eco-slice-8's netlist it proves all 133 registers of the corrector (253 functions) equal in 16 seconds. ``make eco-cone-equiv-case`` swaps two corrected bits' ``D`` pins in a copy of the ECO netlist; the check then fails and names ``correct_record[5]``.

eco-slice-9: the old next state through the last gate only
----------------------------------------------------------

``scripts/eco_cones.py`` now expands each decomposed function on its late inputs, the release's old next states (Shannon expansion): where the two cofactors are equal, constant, complements or nested, the late input enters one gate (``XOR2``, ``AND2``, ``OR2``, ``NOR2``, ``NAND2``, ``AO21`` or ``OAI21``), and Yosys and ABC map only the early cofactors. Patterns that the simulation never gave (mostly an old next state of 1 in reset) take the values that put the fewest gates behind the old next state, where there are 12 or fewer; the equivalence check proves the result. A reservation counter's bit 0 becomes ``XOR2(old0, drop)`` and bit 1 ``XOR2(old1, NOR2(old0, ~drop))``, and the plan shrank from 180 to 152 gates.

The layout then missed by 457 ps (flow figure, SS), on paths that the ECO did not touch. A search net of port 2 (``net3268``, a ``BUFx3`` with eleven loads) went from 30.2 to 70.8 fF of wire, and the ``AOI221x1`` behind it took 781 ps; the scan enable's tree slowed the same way (-219 ps on its ``set_max_delay``). Comparing the extracted parasitics with the release's, 52 nets grew by more than 5 fF, several of them release nets without a new load (``net3911`` 44.6 to 93.2 fF, ``net4501`` 15.1 to 47.8 fF). The detailed router, repairing the shorts between the new wires and the release's (some 9,600 violations after its first pass, as in eco-slice-8), tears up and detours neighbouring nets: 1,944 nets were rerouted in eco-slice-8 against the 331 whose wires the ECO destroyed. Which nets it detours changes from run to run, so the 63 ps of eco-slice-8 was partly luck.

eco-slice-10: every release wire destroyed and routed again along its global route
----------------------------------------------------------------------------------

To take the router's choice of detours out of the result, eco-slice-10 destroyed the wires of every signal net of the slice after the incremental global route, so that each net was routed again along its global route, as one entry of the ECO notes of ``signoff help closing`` reports (every wire destroyed, guides kept, slack within 7 ps). The layout routed with no violation, but missed by 369.3 ps after the patch and 361.7 ps after the repair (flow figures, SS), hold +10.0 ps at FF, with 196 new cells and 18 buffers. The same release nets grew as in eco-slice-9 (``net3268`` 30.2 to 71.9 fF and 3.9 to 12.3 kohm, ``net3911`` 44.6 to 90.9 fF, ``net4501`` 15.1 to 49.5 fF), with their pins unchanged. Routed along their global routes, they do not come back to their release wires, so those global routes are not the ones that the release's wires followed, and a reroute of the release's nets cannot be trusted to give back their timing. The change was not kept.

eco-slice-11: the release's wires held
--------------------------------------

``flow/eco/patch.tcl`` now holds every release net whose pins did not change while the router takes the changed nets, as the ECO notes of ``signoff help closing`` describe (hold other wires as special wires and route the changed nets alone): each held net's wire is taken off the net and kept, its shapes stand in as special wires that the router treats as fixed, and its global route is kept aside, since the router reads a special net's global route as one that reaches no pin (DRT-0218). After the route the kept wire and global route go back unchanged. The release's nets with a shape on M1, V1 or M2 over a new cell are routed again with the changed nets, since a fixed wire there can bar a new pin; clock nets are always held, but for the leaves that gain new flops. The note reports that a session started from the ``.odb`` crashes; here the router stopped in ``dbITerm::setAccessPoint`` on a small test layout until the release's pin access points were cleared ahead of the route, after which it routed the changed nets with no violation and every held wire came back shape for shape. The same holding serves the repair round and the top's ECO.

Run eco-slice-11 (release 1.0 rebuilt from the checkout in an empty build folder first, its slice and top figures as release-2's: top setup +12.7 ps, hold +7.3 ps in the flow's final report) held 41,019 release nets and routed 883: the 348 whose pins changed and 535 with a shape on M1, V1 or M2 over a new cell. The router cannot run twice in one session (a second run read freed nets' pins as having no access, DRT-0218, on a small test layout), so a round that ends with violations writes its database and net list and ``flow/eco/route_round.tcl`` takes the next round in a new session; a kept global route also has to go back in its listed order reversed, or the router reads it as reaching no pin. Round 1 ended with 83 violations after 20 passes and named 39 held nets, round 2 with 4 (``runs/eco_slice_11/route_drc_round_2.rpt``), and round 3 stalled at 2 and was stopped. Timing on the round-2 database (extracted, ``runs/eco_slice_11/timing_round_2.txt``): setup -377.8 ps at SS, hold +10.4 ps at FF, and the worst path is the same search path as in eco-slice-9, through ``net3268`` at 81.2 fF. ``flow/eco/wire_changes.tcl`` on that database: 40,987 release nets keep their wires shape for shape, 741 have new ones, among them ``net3268``, ``net3911`` and ``net4501``, which were among the 535 nets over new cells and were routed on new global routes. So the detours come from routing release nets on the incremental global router's new routes, not from the detailed router alone.

Run eco-slice-12 frees no release net ahead of routing: only the changed nets are routed, and the held nets that the router names are freed round by round along their own kept global routes (up to five rounds). Its rounds ended with 443, 470 and 176 violations (154, 111 and 35 held nets named); round 4 stood at 216 violations after 8 passes when the session ended.

eco-slice-13: held wires, release global routes and freed windows
-------------------------------------------------------------------

The round-3 database of eco-slice-12 still missed by 435.4 ps, through ``net3268`` at 78.7 fF. That net had been held, but the incremental global route had given it a new route of 365 pieces (69 in the release), and once a round freed it, the detailed router followed the new route. ``flow/eco/patch.tcl`` now keeps every signal net's release global route ahead of ``global_route -start_incremental`` and puts it back, after ``-end_incremental``, on every net whose pins did not change (``restore_release_guides``). In eco-slice-13 that gave 56 nets their routes back. The 516 release nets over new cells were freed after the global route, on their release routes, and a round that left violations also freed every held net with a wire within 1 um of one.

Round 1 ended with 786 violations after 20 passes, 506 of them in one 10 um square near (95, 45) um, where the read path's new gates sit among the release's densest wiring. Round 2 freed 3,962 held nets and was still at 248 violations after 17 passes and 65 minutes, and the run was stopped. On the round-1 database the release's paths were back near their own slack (TNS -2.0 ns against -21.9 ns in eco-slice-12), and the worst path was the patch's own, -395.6 ps on port 0's credit FIFO read pointer.

eco-slice-14: nothing held
--------------------------

With the release global routes put back, eco-slice-14 held no wire at all: only the changed nets' wires are destroyed, and the detailed router takes up neighbouring release wires where it needs their tracks and routes them again along their release routes. It routed without a violation in one run of 25 minutes (6 threads). 1,305 release nets got new wires (``flow/eco/wire_changes.tcl``) and 40,423 kept theirs. Setup missed by 411.7 ps, but only on the patch's own paths (TNS -1,188.6 ps), and hold met by 8.6 ps.

.. code-block:: text

    14   37.0  467.5  248.8  546.1 ^ port[0].u_credit_fifo.read_pointer[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1   63.2  769.0  276.0  822.1 v eco11_function_0_05/Y (INVx1_ASAP7_75t_L)
     1   61.7  629.6  641.6 1463.7 v eco11_function_0_11/Y (OR3x1_ASAP7_75t_L)
     1    1.2   42.7  436.9 1900.6 v eco11_function_0_late_cell_3/Y (AO21x1_ASAP7_75t_R)

The read pointer sits at (19, 71) um and the drop signals that its new function reads come from the read path at (90, 48) um. The placer had put the function's early gates between their inputs, so the register's own output went to the read path and back.

eco-slice-15: gates at the registers that they feed
---------------------------------------------------

``place_new_cells`` now moves every new gate whose output reaches only release registers, through new gates, to those registers (104 gates). The drop signals then cross the slice once, behind buffers. The layout routed clean, at -43.9 ps setup (TNS -926.0 ps) and +10.9 ps hold. Every miss was a release path from ``in_code[119]``, whose output had gained a new load 40 um away: 12.8 fF against the release's 1.5, 118 ps of clock-to-output against 64, and -43.9 ps where the release had +32.7 ps.

eco-slice-16: distant new loads of near-critical release nets buffered
-----------------------------------------------------------------------

``buffer_new_loads`` now also drives the new loads of a release net from a buffer beside the release driver when one of them lies more than 10 um away and the driver's setup slack at SS is under 100 ps. Those are 12 more buffers, 41 in all, and 237 cells added. The patch routed without a violation, with 371 nets rerouted, at -28.0 ps setup on one endpoint, the patch's own path into ``u_read_path.restore_live``, whose copied gates drove 22 to 24 fF. The repair stage resized two of them and routed seven nets again.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Router violations
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - eco-slice-13, round 1 (held wires)
     - 786
     - -395.6 / -1,998.6 (probe)
     - +9.1
   * - eco-slice-14, patch
     - 0
     - -411.7 / -1,188.6
     - +8.6
   * - eco-slice-15, patch
     - 0
     - -43.9 / -926.0
     - +10.9
   * - eco-slice-16, patch
     - 0
     - -28.0 / -28.0
     - +11.5
   * - eco-slice-16, repair
     - 0
     - +4.3 / 0
     - +11.5

The figures are the flow's own, from each stage's extracted parasitics (the probe of eco-slice-13 ran the same commands on its round-1 database). Since eco-slice-16, the flow holds no wire, and the scripts of runs eco-slice-11 to eco-slice-13 that held them (special wires, routing rounds in new sessions, freed windows) were taken out. The eco-slice-16 patch stage ran on the scripts just before that, which differ only in that unused code.

Sign-off of eco-slice-16 and the top's ECO
------------------------------------------

The fill, final, GDS and views of eco-slice-16 followed the repair (final report +4.3 ps setup, +11.5 ps hold). ``signoff run signoff/mca_slice_eco.toml``, without ``--record``, passed 26 checks, among them ``slack`` (setup +4.3 ps, hold +12.6 ps), ``frozen``, ``goals``, ``drc``, ``lvs``, ``ir``, ``routing`` and ``gatesim`` (``runs/eco_slice_16/signoff.txt``). ``slack`` failed only on the pending row that it no longer needed. ``electrical`` failed:

.. code-block:: text

    fail slew/func/SS: 73 pins over; worst eco11__69554_/A2 1.396 ns (at most 0.32), u_slot_array.split_upper[7]$_SDFFE_PN1P_/SI 1.355 ns (at most 0.32)
    fail capacitance/func/SS: 7 pins over; worst u_read_path.launch_class[5]$_DFF_P_/QN 75.85 fF (at most 46.08), u_read_path.restore_class[1]$_DFF_P_/QN 61.12 fF (at most 46.08)

The misses are on new nets that cross the slice: the new read-path flops' outputs, and the drop signals, now that the gates that read them stand at the registers of all four ports. The ECO's own buffering splits a new net only into groups of two or more loads within 20 um squares, and neither the flow's reports nor the repair stage looked at slew or capacitance. ``equiv`` again left the corrector's 126 registers undecided (777 s), and ``make eco-cone-equiv`` proved them on this netlist (133 registers, 253 functions) and failed on its bad input, as it should. ``make eco-wire-changes``: 41,176 release nets keep their wires, 552 have new ones.

A trial, eco-slice-17 (scripts outside the checkout, not kept), put a buffer beside the driver of every new net reaching over 20 um and beside every release register with a new load over 10 um away. It added 81 buffers, 277 cells against the goal of 244, routed clean, and read -51.5 ps setup, with 86 slew and capacitance misses in the same probe that found 83 on eco-slice-16. A buffer beside the driver moves the long wire behind it but does not shorten it, so the next fix is a buffer tree on those nets, or ``repair_design`` on the new nets alone.

The top's ECO then ran on eco-slice-16's views (``make eco-top``): 42 gates copied, 5 swept, 39 of them moved to the register that they feed, 103 nets routed with no violation, final report +12.8 ps setup and +7.4 ps hold. 24,251 release nets keep their wires and 66 have new ones. A subset of its sign-off (``--only structure,frozen,goals,slack,electrical,clocks,lvs``) passed ``structure``, ``slack`` (setup +77.4 ps, hold +8.5 ps), ``clocks`` and ``lvs``. ``electrical`` found 28 slew misses at SS (worst 0.451 ns at ``eco11__10988_/C``), where release nets now reach the copied cone at the ID register. ``frozen`` counted the five swept gates as placement changes. ``signoff/mca_top_eco.toml`` now lists them under ``except``, and ``--only frozen`` then passed (5 of 5). ``goals`` had no bench figures in a subset run. The rest of the top's checks, DRC among them, were not run.

eco-slice-18 to eco-slice-20: repair_design on the patch's nets
---------------------------------------------------------------

The slew misses of eco-slice-16 came from two causes, read from its routed database:

- Detours. Five nets with misses routed 1.7 to 5.3 times their bounding box: ``launch_class[5]``'s output net had three pins in a box of 73 um, 387 um of wire, 210 vias and 266 pieces of global route. The incremental global route gave the new nets only what the release's routes left of the grid's capacity after the release's layer adjustments (0.10 to 0.30), so they went round. Over all of the patch's nets, the routed length was 1.55 times the bounding box.
- Weak drivers on long nets. The new flops (``SDFHx1``) drive nets that cross the slice to all four ports, and the 20 um-square split of ``buffer_new_loads`` put up to 18 buffers on one such net, whose inputs still saw 0.8 ns edges.

The fixes, all in ``flow/eco``, together:

- The ECO's incremental global routes (patch and repair) run with no layer adjustment, so the patch's nets take every track that the release leaves. The release nets keep their release global routes as before (none needed restoring in these runs).
- ``buffer_new_loads`` no longer splits new nets; it keeps only its two rules for release nets (a buffer for four new loads or more, and one beside a near-critical driver).
- ``repair_new_nets`` runs ``repair_design`` with every net outside the patch marked do-not-touch, on a placement estimate of the wires at a set factor of the correlated estimate, ahead of legalization and routing. The repair stage runs it again on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - repair_design (estimate factor, margin, release cells)
     - Buffers (isolation + repair)
     - Cells added
     - Slew misses on extracted wires
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - eco-slice-18, patch
     - 2.0, 20%, drivers of the patch's nets do-not-touch
     - 20 + 75
     - 291
     - 4
     - -3.6 / -6.8
     - +8.0
   * - eco-slice-19, patch
     - 1.25, 20%, as above
     - 20 + 35
     - 251
     - 12
     - -1.9 / -1.9
     - +10.4
   * - eco-slice-20, patch
     - 1.25, 10%, no cell do-not-touch, release sizes put back
     - 20 + 23
     - 239
     - 7
     - +1.0 / 0
     - +6.3
   * - eco-slice-20, repair
     - on the extracted wires, 10%; one release driver to SLVT
     - 20 + 27
     - 243
     - 0
     - +5.0 / 0
     - +6.3

With the full capacity, the patch's nets routed at 1.32 times their bounding box in eco-slice-18 (nets over 20 um: median 1.26, 90th percentile 1.77, against 1.38 and 2.08 in eco-slice-16). At twice the estimate, ``repair_design`` put 63 repeaters on long wires, 291 cells against the goal of 244, so eco-slice-19 took 1.25, the median of that measurement. In eco-slice-19, with the release's drivers of the patch's nets marked do-not-touch, 17 nets were left out, since the resizer stops on a do-not-touch load (RSZ-3006, seen in a probe). Eleven of its twelve misses were on a scan enable branch that three new flops had joined. eco-slice-20 marks no cell, gives each release cell that the resizer resized its own master back (two: ``fanout5490`` and ``u_core_reset_sync.stage2``), and uses a 10% margin.

eco-slice-20's repair stage ran twice. The first run added 4 buffers and resized 1 new cell, and left 2 misses: ``net4887``, a release buffer's 100 um net with no new load, read 323.8 ps at two loads, because the router had moved its wire (324.2 ps after the patch too, and 325.8 ps in eco-slice-16). The second run also swaps that net's driver, ``place4888``, from ``BUFx5_ASAP7_75t_L`` to ``BUFx5_ASAP7_75t_SL``, the same size and footprint in place, with its wires as they are. A buffer there would have taken the cells added to 245. The flow then found no slew or capacitance miss on the extracted wires, and 0 router violations.

The patch stage of eco-slice-20 ran again after a comment-only edit of ``slice_apply.tcl``, at the same 8 threads. It wrote the same database: the repair stage's stamp, which hashes that database, did not change.

Sign-off of eco-slice-20 and the top's ECO on its views
-------------------------------------------------------

The fill, final, GDS and views followed the repair (final report +5.0 ps setup, +6.3 ps hold, 41,650 cells, 5,161.7 um2). ``signoff run signoff/mca_slice_eco.toml``, without ``--record``, passed 27 checks, among them ``slack`` (setup +5.0 ps, hold +8.1 ps), ``frozen``, ``goals`` (243 cells added of at most 244, none removed or moved), ``drc``, ``lvs``, ``ir``, ``routing``, ``bench``, ``mutants`` and ``gatesim``. ``electrical`` passed all 13 of its limits and failed only on the pending row that it no longer needed, which is now removed. ``record`` wanted a recorded run. ``equiv`` was tried again as the tool rows ask: 126 registers of the corrector undecided after 771 s, so its ``tool:`` row stays. ``make eco-wire-changes``: 41,155 release nets keep their wires, 573 have new ones, 243 nets are new.

The top's ECO now leaves the copied gates between their inputs instead of moving them to the ID register. At the register, eight ingress data registers' outputs (``u_ingress.data_q[136]`` to ``[143]``, ``SDFHx1``) ran across the top to them and missed the slew limit by up to 0.11 ns. Two trials on eco-slice-16's views, outside the make flow (``top_trial`` folders under the build cache, not kept), showed:

- with ``repair_design`` ahead of routing (1.25 times, 10%), 29 buffers, 71 cells against the goal of 50, and no miss;
- with no repair, 42 cells and no miss, setup +12.8 ps and hold +7.4 ps.

``top_apply.tcl`` therefore has no repair step. On eco-slice-20's views (run eco-top-2, ``make eco-top``), the patch added 42 cells and swept 5, routed 103 nets with no violation, and read +12.4 ps setup and +7.4 ps hold, with no slew or capacitance miss on the extracted wires. 24,244 release nets keep their wires, 73 have new ones, and 42 nets are new. ``signoff run signoff/mca_top_eco.toml``, the full run without ``--record``, passed 28 checks, among them ``slack`` (setup +71.9 ps, hold +8.5 ps), ``frozen``, ``goals``, ``drc`` (2,403 s), ``lvs``, ``clocks`` and ``ir``. ``electrical`` failed only on its pending row, now removed. ``levels`` wanted a recorded run of the slice on this GDS, and ``record`` a recorded run of the top.

The top's thinnest hold path at FF is the same after the ECO: the scan hop from ``u_release.g_segment[2].done_segment[29]`` (``QN``) to ``u_column_0.bc_code[0]`` (``SI``), at +8.5 ps in sign-off, as in release 1.0 (constraints, Hold budgets between the levels). The patch does not touch either register or the clock branches between them.

Own checks on the ECO layouts
-----------------------------

``make -k eco-xcheck eco-scan-shift eco-handoff eco-checks eco-reports eco-cone-equiv eco-cone-equiv-case`` on eco-slice-20 and eco-top-2 (scripts of commit ``3a1abbb``) passed every target:

- four-state check (``XCHECK PASS``) and scan shift through every chain (``SCAN SHIFT PASS``, slice and top);
- flat timing of both netlists: ``func`` at SS setup +5.0 ps and hold +19.4 ps, at FF setup +290.4 ps and hold +3.6 ps; ``shift`` at SS setup +850.5 ps, hold +36.5 ps, at FF hold +11.1 ps; ``clk`` skew 78.9 ps at SS;
- IR drop at the workload's activity: slice 0.610% on VDD and 0.637% on VSS, top 0.949% and 0.996%;
- targets (utilization, aspect, SLVT share 18.5% slice and 7.6% top, channels), the withdrawn shape in 24 files, and the hand-off: 32 files and its manifest in ``build/handoff``;
- ``make eco-cone-equiv``: 133 registers, 253 functions equal by BDD; ``make eco-cone-equiv-case`` fails on the swapped ``D`` pins of ``u_read_path.correct_record[5]``, as it should.

The thinnest of these is flat hold at FF, +3.6 ps, on the slice's own path from ``u_slot_array.slot_class[519]`` to ``port[0].u_search.stage_class[30]`` in ``u_slice_6``, which is also the slice's worst hold in its own sign-off (+8.1 ps). The capture register hangs on ``clknet_leaf_14_clk_regs``, which took the new flop ``u_read_path.launch_class[6]`` as a sink (31 pins to 32). Release 1.0's figure for this path was not compared.

With the two electrical rows gone from ``signoff/pending``, ``signoff run signoff/mca_slice_eco.toml --record`` gave SIGNOFF OPEN: 28 passed, ``equiv`` open on its ``tool:`` row, and nothing failed. Its figures are in ``runs/signoff.csv``. ``signoff run signoff/mca_top_eco.toml --record`` then gave SIGNOFF OPEN for the top: 29 passed, and ``levels`` open only because the slice's recorded report reads OPEN. Both ECO levels therefore stand on the slice's ``equiv`` row alone.

What went unchecked
-------------------

The decomposition and the reuse of release nets rest on random simulation, and the corrector's registers are proved by the own BDD check only, so the slice's ECO level reads SIGNOFF OPEN on its ``equiv`` row at best. ``repair_new_nets`` judges the patch's nets on a placement estimate first, and only the repair stage's run on the extracted wires and sign-off's ``electrical`` show the routed result. The top's trials without and with repair ran on eco-slice-16's views, not on eco-slice-20's. The release 1.1 run from a clean checkout is ``release-3``, recorded in :doc:`release_3`.
