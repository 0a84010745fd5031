Integration notes
=================

The multicast arbiter is delivered as one hard block, ``mca_top``, with its eight slices merged into its layout. In runs ``make-signoff-2`` and ``release-2`` the block measures 663.12 um by 177.12 um, routes its signals on M1 to M7 and carries its supply mesh on M8 and M9. Its 32 egress ports, each with its copy and credit return interfaces, lie on the north and south edges, and the buffer manager's descriptor and free-slot interfaces on the west edge. What the ports and registers do is specified in Multicast arbiter interface, and the constraints are derived in Timing constraints.

Instantiating the block
-----------------------

``mca_top`` has no parameters at its boundary. The ring size is fixed at build time by ``SLOTS`` in ``mca_pkg``, 192 slots in this build. Connect every port. For the chip's LVS, take the netlist with supply pins, whose instance also connects ``VDD`` and ``VSS``.

.. code-block:: systemverilog

   mca_top u_multicast_arbiter (
     .clk        (core_clk),
     .mac_clk    (egress_mac_clk),
     .rst_n      (core_rst_n),
     .mac_rst_n  (egress_mac_rst_n),
     .scan_en    (scan_en),
     .scan_in    (scan_in),      // [42:0]
     .scan_out   (scan_out),     // [42:0]
     .desc_valid (desc_valid),
     .desc_ready (desc_ready),
     .desc_data  (desc_data),    // [159:0]
     .free_valid (free_valid),
     .free_ready (free_ready),
     .free_data  (free_data),    // [47:0]
     .egr_valid  (egr_valid),    // [31:0]
     .egr_ready  (egr_ready),    // [31:0]
     .egr_data   (egr_data),     // [3839:0]
     .crd_valid  (crd_valid),    // [31:0]
     .crd_data   (crd_data)      // [223:0]
   );

In functional operation ``scan_en`` must be tied to 0. The ``scan_in`` bits can be tied to either level and ``scan_out`` left open.

Clocks and resets
-----------------

``clk`` (800 MHz) runs every interface except credit return, and ``mac_clk`` (625 MHz) runs credit return. The two are asynchronous, and the block needs no phase relation between them. Both clocks must run whenever either reset is asserted.

Both resets are active low and asynchronous at the pins, and the block synchronizes each one in every domain that uses it. They act on their own domains and can be asserted and released in any order. A reset must stay low for at least 4 cycles of the slower clock.

.. list-table::
   :header-rows: 1

   * - Step
     - What you do
     - What the block does
   * - Power-up
     - Hold ``rst_n`` and ``mac_rst_n`` low with both clocks running
     - ``desc_ready``, ``free_valid`` and ``egr_valid`` are low from at most 3 ``clk`` edges after ``rst_n`` falls
   * - Core reset release
     - Raise ``rst_n``, and restart the ring at slot 0
     - ``desc_ready`` rises at most 3 ``clk`` edges later, and a descriptor can be accepted in the first cycle that it is high
   * - MAC reset release
     - Raise ``mac_rst_n``, before or after ``rst_n``
     - Credit returns stay ignored through the window below
   * - Credit restatement
     - From the 11th ``mac_clk`` rising edge after the later of the two resets rises, return the whole free space of every port and class
     - Returns sampled at the first 9 edges are ignored, and those from the 11th edge on are taken

A core reset alone clears the ring, the pending copies, the registers and every credit counter, and loses the copies in the output queues. A MAC reset alone clears the credit counters and drops the returns in flight between the clocks, and leaves the ring, the output queues and the registers as they were. After either one the MAC must send no return before the 11th edge and then state its space again, keeping room for copies that it has already received, and after a MAC reset alone also for two more copies a port in every class, which the block still sends. That room can be given back once the port's ``egr_valid`` is low at a ``clk`` edge from the 8th edge after ``mac_rst_n`` falls. The full table is in Multicast arbiter interface, Reset. The testbench asserts each reset alone in mid-traffic and makes an access in the first cycle after each one ends (Testbench, Runs).

Port budgets and clock insertion
--------------------------------

The top's port budgets are the specification's on its four interfaces (680 ps on descriptor ingress, 625 ps on free-slot return, 500 ps on egress copy and 640 ps of the ``mac_clk`` period on credit return), and the scan ports take 625 ps and ``scan_en`` 375 ps. Each is the delay outside the block, counted from the mean arrival of the clock at the block's own registers, with a minimum of 0 (Timing constraints, Port budgets). In ``shift`` every port takes 5000 ps. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and every output to drive 10 fF.

The budgets therefore hold when the chip clocks the registers that face the block (the buffer manager, the egress schedulers and the MACs) at the same time as that mean arrival. A partner clocked later than it by some amount loses that amount from the setup budget of each input and from the hold margin of each output, and gains it on the setup of the outputs and the hold of the inputs. In the release run ``release-2`` the hand-off's SDC files give the mean arrival at the top's own registers from the routed tree as 457.4 ps at SS and 314.8 ps at FF on ``clk``, and 452.4 ps at SS and 316.9 ps at FF on ``mac_clk``. Counted flat over every flop and bank, ``clk`` arrives at 396.4 to 475.5 ps at SS and 269.7 to 340.8 ps at FF, and ``mac_clk`` at 393.8 to 476.9 ps at SS and 270.7 to 338.3 ps at FF (``make flat-timing`` in the same run). The head of each hand-off SDC file states the insertion that its numbers assume.

``egr_ready`` has the least hold margin. Flat timing of the block gives hold +12.6 ps at FF with the budget's minimum of 0, after the top's flow gave ``egr_ready`` a hold offset of its own (Timing constraints, Hold budgets between the levels). An egress scheduler that drives ``egr_ready`` from a register clocked at the reference adds its own clock-to-output delay to that minimum.

Pins and layers
---------------

Every signal pin lies on the die edge. The egress and credit pins stand straight beyond the slice pins that they serve, so each port's pins group over its slice in port order from west to east.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``desc_valid``, ``desc_ready``, ``desc_data``, ``free_valid``, ``free_ready``, ``free_data``
     - west
     - M4
     - spread over the core height in that order from the north end, ``desc_data`` and ``free_data`` from the high bit down
   * - ``egr_*`` and ``crd_*`` of ports 0 to 15
     - north
     - M5
     - over slices 0 to 3
   * - ``egr_*`` and ``crd_*`` of ports 16 to 31
     - south
     - M5
     - under slices 4 to 7
   * - ``scan_in`` and ``scan_out`` of chains 0 to 39
     - north for slices 0 to 3, south for slices 4 to 7
     - M5
     - beside the ports of the same slice, chain ``5k+4`` at the middle of slice ``k``
   * - ``scan_in`` and ``scan_out`` of chains 40 to 42
     - north
     - M5
     - over the west region
   * - ``rst_n``, ``clk``, ``scan_en``, ``mac_clk``, ``mac_rst_n``
     - north
     - M5
     - in that order from the west, over the channel between slices 1 and 2
   * - ``VDD``, ``VSS``
     - the whole die
     - M9
     - straps 1.6 um wide, each rail at a 6.25 um pitch

The exact pin shapes are in the LEF abstract.

Supply and bump sites
---------------------

The block is fed from the chip's bumps on its M9 straps, which reach the M6 supply pins of each slice through the M8 and M7 straps. Its IR drop was analysed with sources at the following bump sites, written by ``flow/mca_top/bumps.tcl`` from the routed grid and listed in ``signoff/mca_top.toml``:

- 39 bumps a rail, 16 um pads at a 50 um pitch in both directions,
- ``VDD`` at x = 25, 75 ... 625 um and ``VSS`` at x = 50, 100 ... 650 um, so the rails alternate every 25 um,
- three rows at y = 38.56, 88.56 and 138.56 um, about the middle of the die,
- each bump fed at three points along each of the three M9 straps of its rail under the pad.

The specification allows 2.5% static IR drop a rail from these sites down to the cells, shared as 1.0% inside a slice and 1.5% in the top. At the activity of the testbench's sustained workload the project's own check reads 1.534% on ``VDD`` and 1.613% on ``VSS`` for slice and top together, and sign-off reads 1.18% for the top (8.3 mV at 170.2 mW) and 0.22% for a slice (``release-2``). Both take the bump sites as ideal sources, so the drop in the package, the bumps and any chip grid above M9 is not in these figures and belongs to the chip's own budget. If your bumps over the block stand elsewhere, the figures do not hold and the drop must be analysed again. The power includes the specification's 5 mW for each of the 16 SRAM banks, since their Liberty is a typical view only.

Scan and test
-------------

The block has full scan on the ASAP7 scan flops, in 43 chains with their own ``scan_in`` and ``scan_out`` ports and one ``scan_en`` for all of them. Every clock gate opens while ``scan_en`` is high. The chain lengths below are those of run ``make-signoff-2`` (``make scan-shift``), and ``release-2`` traced the same 43 chains. The scan description of each level in the hand-off lists every chain with its ports, clock and length. Some chains invert, because the scan flops have only an inverted output, and ``make scan-shift`` reports the polarity of each.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
   * - ``5k`` to ``5k+3`` for slice ``k``
     - slice
     - ``clk``
     - 896, 895, 895, 895
   * - ``5k+4`` for slice ``k``
     - slice
     - ``mac_clk``
     - 160
   * - 40 and 41
     - top
     - ``clk``
     - 1,112
   * - 42, through the 256 credit registers
     - top
     - ``mac_clk``
     - 256

To shift, hold ``scan_en`` at 1 and both resets high, and clock ``clk`` and ``mac_clk`` at up to 100 MHz. The sign-off mode ``shift`` times the shift paths of both levels at 10 ns. A capture with ``scan_en`` at 0 is timed by mode ``func`` at the functional periods. No path from ``mac_clk`` to ``clk`` is checked for hold (Timing constraints, Resets and exceptions), so a capture that pulses both clocks at once is not covered by the timing, and you should pulse one clock in each capture. No test patterns were generated and no fault coverage was measured. ``make scan-shift`` only proves that every chain shifts.

Kit modification
----------------

The ASAP7 release that the block is built on withdraws ``fakeram_256x128``. ``kit_setup.sh`` (``scripts/kit_setup.sh`` in the repository) makes a run-time copy of the installed platform without that shape, and every step of the flow reads the copy. Run it as follows, from a folder where you may write:

.. code-block:: sh

   kit_setup.sh [PLATFORM [COPY]]

``PLATFORM`` defaults to ``$FLOW_HOME/platforms/asap7`` and ``COPY`` to ``build/kit/asap7``. Set ``WITHDRAWN_SHAPE`` to name another shape. ``make kit`` runs it with the defaults, and again whenever the script or the installed platform changes. Point the flow at the copy with ``PLATFORM_DIR`` and the project's own scripts with ``KIT_DIR``.

The script copies the platform into ``COPY.staging``, removes every file whose name holds the shape's name or whose text (unpacked, for a ``.gz`` file) names it as a whole word, and then moves the copy to ``COPY`` and lists the removed files in ``COPY.removed``. In the installed kit it removes three files: ``lef/fakeram_256x128.lef``, ``lib/NLDM/fakeram_256x128.lib`` and ``verilog/fakeram_256x128.v``. It never writes into the installed platform and edits no file. Every other file of the copy, links included, stays identical to the installed one.

The script checks its own result, and stops with ``kit: FAIL`` and a non-zero status when it finds no view of the shape, when the LEF, Liberty or Verilog view is not among the removed files, when ``diff`` finds any other difference between the copy and the installed platform, or when a file of the copy still names the shape. It prints ``kit: PASS`` otherwise. ``make check-cases`` runs it on a platform that lacks the Verilog view and must see it fail.

``make check-withdrawn`` then searches every netlist, DEF, LEF, Liberty, parasitics file and GDS that the flow writes, and those of the hand-off folder, for the shape's name as a whole word, in GDS structure and reference names too. It fails when it finds the name, when a file that it was given is missing, or when a GDS stream does not read through to its end. In run ``make-signoff-2`` none of its 24 files held the shape.

Hand-off files
--------------

``make handoff`` writes these into one folder under ``build/`` from the routed databases of both levels. ``LEVEL`` is ``mca_slice`` or ``mca_top``.

.. list-table::
   :header-rows: 1

   * - File
     - What it is for
   * - ``gds/mca_slice.gds``, ``gds/mca_top.gds``
     - Layout of the slice, and of the top with the eight slices merged. The store banks are empty cells named ``fakeram_256x64``, because the kit has no layout for them.
   * - ``lef/mca_slice.lef``, ``lef/mca_top.lef``
     - Abstracts for placement and routing: pins, obstructions by layer, and for the top the M8 and M9 supply.
   * - ``lib/LEVEL_slow.lib``, ``lib/LEVEL_typical.lib``, ``lib/LEVEL_fast.lib``
     - Timing models at the three corners, for the chip's timing with the block as one cell.
   * - ``verilog/LEVEL.v``, ``verilog/LEVEL_pg.v``
     - Final netlist of each level, and the same with supply pins for the chip's LVS.
   * - ``spef/LEVEL_nominal.spef``
     - Parasitics of each level, for timing the block flat inside the chip. The kit has one set of extraction rules, which sign-off uses at every corner, so there is one file a level.
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``) at each corner, standalone with every delay resolved into numbers, and the assumed clock insertion stated in the head. The budgets count from the mean clock arrival at the block's registers, which differs by about 100 ps between SS and FF, so each corner has a file of its own. ``make handoff`` times each file alone on the hand-off netlist, Liberty and parasitics and fails unless it gives the same worst slack as the project's constraints.
   * - ``scan/LEVEL_scan.txt``
     - Scan chains with their ports, clocks and lengths, and ``scan_en``.
   * - ``kit/kit_setup.sh``
     - The kit-modification script above.
   * - ``MANIFEST.tsv``, ``NOTES.txt``
     - Every file with its size, SHA-256 checksum and the commit that built it, and notes on what the files leave out.

The timing models are written by ``write_timing_model``, which ignores the 5% OCV derates, so their arcs are nominal. Flat timing with the netlists and parasitics is the closer figure at the boundary (Timing constraints, Hold budgets between the levels). Every arc through a store bank rests on the typical-only SRAM view and is an estimate.

The written views repeat for one layout, so you can compare checksums between drops. ``write_timing_model`` orders the timing groups of a pin by the addresses of the clock edges in its session, so each Liberty file is written with the timing groups of every pin sorted by their text, which changes no arc. The SPEF and the GDS carry the time at which they were written, which the hand-off clears. Two builds of one slice layout, at four and two threads, gave the same checksum for every slice view. In the release 1.1 run ``release-3``, a second build of the whole hand-off from the same ECO layouts, with the slice's views written again at four threads instead of eight and every hand-off session at four threads instead of two, gave the same manifest and byte-equal files, the top's views among them. The SDC files name in their head the database that they were resolved on, so two builds compare equal only from the same build folder.

Views between releases
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changed the logic of the slices and the ``ID`` read at the top as an ECO, and kept the ports, the pins, the outline and every cell of release 1.0 in place. Its netlists, parasitics, GDS, timing models and SDC files of both levels differ from release 1.0's, and its slice LEF is byte for byte release 1.0's (754 pins, the same shapes, checked in ``release-3``). Release 1.1 is not signed off (README).

Release 1.2 is a new layout of both levels from synthesis, and ``make signoff`` and ``make handoff`` write its hand-off from those layouts. When it is released, every file of the hand-off changes against release 1.1's: the netlists, parasitics and GDS, the timing models, whose arcs come from new gates and a new clock tree, the SDC files with their clock insertion, and the scan chains, which hold the owed-slot counters' flops too. The slice keeps the outline frozen at RTL freeze and the pins that the floorplan script places from it, so its LEF pins are expected to match release 1.1's, while its obstructions come from the new routing. The port budgets do not change. No release 1.2 view has been written yet.

Timing views against flat timing
--------------------------------

Inside the block, the top's flow times the eight slices on the slice's Liberty timing views, which ``write_timing_model`` in OpenSTA writes from the routed slice. ``make boundary-pins`` measures how far these views stray from flat timing of both netlists with their parasitics. For every signal pin of every slice it takes the worst slack through the pin in the top, once on the views and once flat, for setup at SS and hold at FF in mode ``func``. It then reports, for each kind of pin, the pin where the views are kindest. Both timings count the port budgets from the reference registers that the top picks on the views. Flat timing would otherwise also take the slices' registers into the mean clock arrival, which moves the reference and shifts every budgeted figure by a clock offset (at ``egr_ready`` the setup figure reads +12.9 ps instead of +36.6 ps).

The table gives the figures of run ``release-3``, on the release 1.1 ECO layouts. Release 1.2's layouts have not been measured yet. Each figure is the slack on the views minus the flat slack, in ps, at the pin of that kind where the difference is largest. A positive figure means that the views are kinder than flat timing by that much. A negative figure means that the views are harsher at every pin of that kind.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Direction
     - Setup at SS
     - Hold at FF
   * - ``bc_code``, ``bc_slot``, ``bc_valid``
     - input
     - +89.0
     - +25.8
   * - ``bc_pending``
     - input
     - +49.2
     - +10.2
   * - ``bc_port_en``
     - input
     - +79.7
     - +9.6
   * - ``seg_sel``
     - input
     - +54.6
     - +11.7
   * - ``seg_done``
     - output
     - -41.2
     - +37.2
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - output
     - -23.5
     - +34.9
   * - ``egr_ready``
     - input
     - +36.6
     - +45.3
   * - ``egr_valid``, ``egr_data``
     - output
     - -36.5
     - +169.2
   * - ``crd_valid``, ``crd_data``
     - input
     - +42.4
     - +36.4
   * - ``scan_in``
     - input
     - +41.0
     - +19.3
   * - ``scan_out``
     - output
     - -42.6
     - +44.4
   * - ``rst_n``, ``mac_rst_n``
     - input
     - +169.7
     - no hold check
   * - ``scan_en``
     - input
     - not timed
     - not timed

``scan_en`` is held at 0 in ``func``, and the resets have no hold check (Timing constraints, Resets and exceptions). Mode ``shift`` and the typical corner were not compared.

The differences come from what the tools do:

- ``write_timing_model`` leaves the 5% OCV derate out of the setup and hold checks that it writes at the slice's inputs. Flat timing derates the clock and data paths inside the slice, so the views read every input more kindly.
- At each output the view keeps one clock-to-output table for each clock edge, taken from the longest path, and the top's hold check uses that table too. Hold at an output is therefore timed as if its slowest path had launched it. This gives the largest difference, +169.2 ps at the egress copy outputs.
- At the reset pins the view folds the slice's ``mac_clk`` insertion into the setup check of the pin. The resets are bounded with ``set_max_delay -ignore_clock_latency``, which cannot take out a latency that the check already holds.
- Flat timing in OpenSTA leaves out the wire on nets that join the top to a single slice pin, and loads their drivers with the pins alone. In ``release-3`` this holds for 600 of the 608 such nets at the pins of ``u_slice_3``, and the other 8, the ``bc_pending`` and ``bc_port_en`` nets, keep the top's wire but not the slice's. For example, the driver of ``u_slice_3/seg_done[51]`` is timed with 0.45 fF, its load pin alone, while the two parasitics files hold about 3.9 fF of wire on that net. A ``BUFx2_ASAP7_75t_L`` at SS is about 3 ps faster for each femtofarad left out, so flat setup figures at those pins are optimistic by a few picoseconds. Flat hold figures there are slightly pessimistic.

The views serve the block's own flow. For the chip's sign-off of paths that cross the block's boundary, time the block flat on the delivered netlists and parasitics of both levels, with the 5% OCV derate. If you time on the Liberty views instead, add the figures of the table as margin, by taking each positive figure off the view's slack at pins of that kind. When you time flat in OpenSTA, check with ``report_net`` that the nets at the slice pins carry their wire, and treat the setup slack at a net that shows none as a few picoseconds optimistic.

The figures were measured at the slice pins inside the block. The block's own timing models in the hand-off are written by the same command, so you should expect differences of the same causes at the block's ports, though they were not measured there. ``make boundary-pins`` writes its tables into ``build/checks/boundary_pins/``, and you can run it again after any change to either level.

What was checked
----------------

The figures come from the release run ``release-2`` (commit ``e1e54df``) and the project's checks in it, as the README lists them.

.. list-table::
   :header-rows: 1

   * - Check
     - Corners and modes
     - Result
   * - Sign-off of the slice (``signoff run signoff/mca_slice.toml``)
     - ``func`` and ``shift`` at SS, TT and FF, extracted parasitics, 5% OCV
     - SIGNOFF PASS, 27 checks, and 28 under the release bars: setup +6.3 ps, hold +14.2 ps, IR drop 0.22%, DRC 0
   * - Sign-off of the top (``signoff run signoff/mca_top.toml``)
     - the same
     - SIGNOFF PASS, 28 checks, and 29 under the release bars: setup +77.0 ps, hold +8.5 ps, IR drop 1.18%, DRC 0
   * - Flat timing of the block (``make flat-timing``)
     - ``func`` and ``shift`` at SS and FF, typical reported only
     - PASS: setup +6.3 ps at SS; hold +19.4 ps at SS and +8.5 ps at FF in ``func``, +38.5 ps and +15.4 ps in ``shift``. Typical reads hold +14.7 ps.
   * - Clock insertion and skew, flat
     - SS and FF
     - ``clk`` at most 475.5 ps, skew 79.0 ps at SS and 71.1 ps at FF, against 600 ps and 100 ps
   * - Static IR drop (``make ir-drop``)
     - activity of the testbench's sustained workload
     - 1.534% ``VDD``, 1.613% ``VSS`` for slice and top together, against 2.5%
   * - Scan shift (``make scan-shift``)
     - simulation, both clocks at 10 ns
     - all 43 chains flushed
   * - Withdrawn shape (``make check-withdrawn``)
     - netlists, DEF files, views and the hand-off's GDS
     - none of 24 files names ``fakeram_256x128``
   * - Testbench on the sustained all-port workload
     - RTL and netlists
     - first copy of an idle port after 7 cycles, 800 copies in 1000 cycles a slice

These were not checked, or only in part:

- The SRAM banks have a typical timing view only, timed with a 10% derate at every corner, and their power is the Liberty's plus the specification's 5 mW. Every figure that depends on them is an estimate.
- One set of extraction rules serves every corner.
- The kit has no antenna rules, so antennas were not checked. The DRC deck ran on a sample of windows (36 of 128 in the slice, 242 of 1,206 in the top), and markers of the rules that stock blocks break too were not judged. The banks have no layout and were taken as their LEF pins.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins without extracting devices, and traced the slices inside the top only to their pins.
- Equivalence was proved with ``scan_en`` at 0, without the scan outputs.
- Power comes from activity without cell delays, so glitch power is left out.
- No scan patterns were generated.
- The four-state check and the formal proofs ran on the RTL only.
