Timing constraints
==================

The arbiter has two clocks, the core clock ``clk`` and the egress MAC clock ``mac_clk``, which are asynchronous to each other. Both levels, the top ``mca_top`` and the hardened slice ``mca_slice``, are constrained in ps and fF, the units of the ASAP7 Liberty files. Every SDC sources its parts by paths from the root of the repository, so you must start the tools there.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - ``clk``
     - 1250 ps
     - 10000 ps
   * - ``mac_clk``
     - ``mac_clk``
     - 1600 ps
     - 10000 ps

Each level has three SDC files (``LEVEL`` is ``mca_top`` or ``mca_slice``):

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - ``scan_en``
     - Periods
   * - ``sdc/LEVEL.sdc``
     - synthesis and the OpenROAD stages
     - free
     - ``func``
   * - ``sdc/LEVEL_func.sdc``
     - sign-off mode ``func``
     - held at 0
     - ``func``
   * - ``sdc/LEVEL_shift.sdc``
     - sign-off mode ``shift``
     - held at 1
     - ``shift``

``LEVEL_func.sdc`` is the flow file with ``scan_en`` held at 0. ``LEVEL_shift.sdc`` has its own clocks and port budgets. All of them source ``LEVEL_common.sdc``, which holds what is the same in every mode: the uncertainty, the outside drivers and loads, the derates, the resets and the clock-domain crossings.

The flow leaves ``scan_en`` free, so that repair sees the functional paths and the shift paths in one pass. OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so a flow that held ``scan_en`` at 1 would leave the shift paths into gated registers without hold repair. Only the sign-off modes hold ``scan_en``, by case analysis. In the flow, ``scan_en`` takes the scan budget as a target for repair, since neither sign-off mode times a path from it.

Every mode uses the same margins:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock uncertainty
     - 40 ps setup, 10 ps hold
   * - Derate on cells and nets
     - 0.95 early, 1.05 late
   * - Derate on ``fakeram_256x64``
     - 0.90 early, 1.10 late, because its Liberty is a typical view only
   * - Driver of every input, clocks included
     - ``BUFx2_ASAP7_75t_L``
   * - Load of every output
     - 10 fF

The timing views of the slice must be written without the driver on the clock ports, because ``write_timing_model`` adds that driver to every arc of the view. Set ``::writing_views`` to 1 before you read ``sdc/mca_slice.sdc`` for that step.

Port budgets
------------

A budget is the delay outside the block, counted from the mean arrival of the clock at the registers of the block. Each SDC gets that reference from ``at_mean_arrival``, which gives the clock alone before the tree is built and the register nearest the mean arrival after it. After clock tree synthesis, the flow must set ``::clock_tree_built`` to 1 and read the SDC again. Every budget has a minimum of 0.

Top
~~~

The budgets of the top are those of the specification.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, ``func``
     - Output, ``func``
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 680 ps
     - 680 ps
   * - ``free_ready``, ``free_valid``, ``free_data``
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``egr_ready``, ``egr_valid``, ``egr_data``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``crd_valid``, ``crd_data``
     - ``mac_clk``
     - 640 ps
     -
   * - ``scan_in[c]``, ``scan_out[c]`` for ``c`` = 4, 9, 14 ... 39 and 42
     - ``mac_clk``
     - 625 ps
     - 625 ps
   * - ``scan_in``, ``scan_out`` of the other chains
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``scan_en``
     - ``clk``
     - 375 ps
     -

In ``shift`` every port takes 5000 ps, half the period.

``crd_valid`` and ``crd_data`` are taken by the top's credit registers in the port strips, which are the top's only ``mac_clk`` registers. ``at_mean_arrival mac_clk`` therefore counts the credit budget from their clock arrival, in the top's own timing and in flat timing alike. The top's tree balances them against the slices' own ``mac_clk`` insertion, so the path from a credit register to the slice's boundary register has a whole ``mac_clk`` period and its hold check starts near zero, and the credit inputs should need no hold buffers. The top has not yet been built through its clock tree with these registers, so that rests on the plan.

The credit registers replace a chain of hold buffers. Without a ``mac_clk`` register at the top, the top's budget counted from the bare clock at the slice pins, and the hold check of every credit input had to cover the slices' whole insertion (260 ps at FF on the top of run top-post-cts-2, before repair). The flow met it with about 2,000 hold buffers in the port strips, about 1,000 ps on each credit input at SS, and flat timing, which counts the same budget from the slices' registers, then missed setup on the credit inputs by 325.2 ps at SS (flat timing of run top-route-6). The registers add one ``mac_clk`` cycle to every credit return, which the interface states.

Slice
~~~~~

The ports of the slice fall into two groups. The broadcast inputs, the segment select and the report outputs join the slice to the column registers of the top across the spine. The egress, credit and scan ports reach the die edge through the port strip, which is a buffer and a few microns of wire.

A spine path runs from a register of the top to a boundary register of the slice, or back, in one cycle. The cycle, less the uncertainty, is split at the slice pin, so that each side gets about half of it. The figures below are estimates for LVT cells at the slow corner, from the Liberty of the kit with the wire loads of the floorplan (80 um of spine and slice edge is about 14 fF). They are not results of the flow.

.. list-table::
   :header-rows: 1

   * - Spine path, part outside the slice
     - Broadcast in
     - Report out
   * - Column register, clock to output
     - 63 ps
     -
   * - Two buffered stages over at most 80 um
     - 110 ps
     - 110 ps
   * - AND with the other slice and the east report
     -
     - 29 ps
   * - Setup of the column register
     -
     - 16 ps
   * - Skew between the registers of the top and of the slice
     - 100 ps
     - 100 ps
   * - Sum
     - 273 ps
     - 255 ps
   * - Budget at the slice pin
     - 600 ps
     - 600 ps

The skew term is the flat skew limit of 100 ps, because the top and the slice each count from the mean arrival at their own registers. Inside the slice, 610 ps remain for a boundary register and the wire to it, which need about 130 ps.

A port that reaches the die edge keeps the budget of the top, and adds the port strip and the same skew term:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top
     - Port strip
     - Skew
     - Slice
   * - ``egr_ready``, ``egr_valid``, ``egr_data``
     - 500 ps
     - 50 ps
     - 100 ps
     - 650 ps
   * - ``crd_valid``, ``crd_data`` (``mac_clk``)
     - 640 ps
     - 50 ps
     - 100 ps
     - 790 ps
   * - ``scan_in``, ``scan_out``
     - 625 ps
     - 50 ps
     - 100 ps
     - 775 ps
   * - ``scan_en``
     - 375 ps
     - 300 ps
     - 100 ps
     - 775 ps

The port strip allows for a ``BUFx4`` into 10 fF and a few microns of wire. The credit inputs of the slice are driven by the top's credit registers in the strip, a clock-to-output delay and a few microns of wire, which the same 790 ps covers with room to spare. ``scan_en`` is the exception, because it enters with the clocks at the middle of the north edge and fans out over the whole die to the eight slices. Its tree took about 244 ps on the placed top (run top-place-3), so it is given 300 ps in place of the strip, and the top's budget at its pin is 375 ps. ``egr_ready`` is the only slice input that is not registered at the boundary, and its 560 ps inside the slice cover the pop logic of the output queues. Chains 0 to 3 of the slice shift on ``clk`` and chain 4 on ``mac_clk``. ``scan_en`` is counted from ``mac_clk`` in the slice, so that its paths into the ``clk`` registers fall under the bound on crossings from ``mac_clk`` to ``clk`` below, and not under a check between the closest edges of the two clocks (100 ps apart at most).

In ``shift`` the spine ports take 5000 ps and the ports through the strip 5150 ps. The budgets of the slice are not locked, and they stand in ``signoff/mca_slice.toml``.

Hold budgets between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level fixes hold against the reference of its own budgets, but flat timing counts the top's port budgets from the register nearest the mean arrival over every register of the block, most of which lie in the slices. Two offsets separate the analyses at an input of the top:

* The reference. The top alone counts from its own registers, and flat timing from the whole block's. On the layouts of run make-signoff-1 the flat reference arrived 10.9 ps earlier at FF (288.9 ps against 299.8 ps) and 23.2 ps earlier at SS (411.0 ps against 434.2 ps), so every input of the top loses that much hold slack in flat timing. ``scan_in[41]`` into the release logic of the top read +22.3 ps at SS on its own and -0.8 ps flat.
* The slice's view. ``write_timing_model`` writes its arcs without the 5% early and late derates, so the view's hold arc at a slice input is short by the derate on the slice's own clock and data paths. The hold arc of ``egr_ready[1]`` at FF is 97.2 ps, while the slice alone needs 117.8 ps there (a late clock of 165.8 ps and a hold time of 6.4 ps, less an early data path of 54.4 ps). On the layouts of run make-signoff-1, ``egr_ready[5]`` read +11.5 ps at FF on the views and -24.7 ps flat, 36.2 ps apart.

A hold buffer is four to five times slower at SS than at FF, so a level can absorb an offset only where its paths have the setup to spare:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Absorbed by
     - Hold offset
     - Where it is set
   * - ``scan_in``
     - top
     - 40 ps
     - ``sdc/mca_top.sdc``, when no sign-off mode is named
   * - ``crd_valid``, ``crd_data``
     - top
     - 20 ps
     - ``sdc/mca_top.sdc``, when no sign-off mode is named
   * - ``desc_valid``, ``desc_data``, ``free_ready``
     - neither
     - 0
     - the flow's hold margin of 20 ps covers most of the reference offset
   * - ``egr_ready``
     - top
     - 30 ps
     - ``sdc/mca_top.sdc``, when no sign-off mode is named

The offset is the larger gap of 36.2 ps rounded up. The top's scan inputs are timed against the 10 ns shift period and, in ``func``, against a budget of 625 ps, so they carry the buffers. In ``func`` the top's tree balances its credit registers against the slices' own ``mac_clk`` registers, so the top's ``mac_clk`` reference and the flat one coincide. In ``shift`` the flat reference counts fewer registers (640 ``mac_clk`` sinks against 1,536 in ``func``), and on the layouts of run top-1.2-2 it arrived 12.6 ps earlier at FF than in ``func`` (281.4 ps against 294.0 ps). The credit registers keep their hold check at ``D`` in ``shift``, so ``crd_data[51]`` into ``u_credit_input_1.return_data[23]`` read +3.2 ps flat in ``func`` and -9.4 ps in ``shift`` (total -154.3 ps). The credit inputs therefore take 20 ps, the 12.6 ps of the reference and about 7 ps of what the ECO round's margin of 10 ps leaves after routing. Their budget of 640 ps in a 1600 ps period carries the buffers at SS. With 40 ps there, and one column's credit registers left off the balance behind a cloned tap buffer, hold repair stopped at its limit of 2,727 buffers (run top-exp-3). Sign-off and flat timing keep the specification's budget of 0 everywhere. The outputs need no offset, because an earlier reference only adds to their hold slack.

``egr_ready`` takes a smaller offset of its own, sized on the layouts of run signoff-1.2-1. There the slice's views read hold at the egress inputs 31.3 to 32.6 ps kinder than flat timing (``make boundary-paths``), the reference offset included. Routing takes most of the flow's hold margin of 20 ps, and the routed top's ECO round restores only its own margin of 10 ps, so an egress input can end 10 ps above its offset on the views. A block's hold reads 4 to 6 ps worse inside the flat netlist than alone, so the offset is 32.6 + 6 - 10 = 28.6 ps, rounded up to 30 ps. With 15 ps, sized on the earlier gap of 25.3 ps against the 20 ps margin, ``egr_ready[8]`` ended at +23.8 ps on the views and -8.0 ps flat at FF in signoff-1.2-1. The top's egress inputs had 130 ps or more of setup at SS on the views in that run, which carries the hold buffer that the larger offset asks (about four times its FF delay at SS).

The full 36.2 ps of ``make-signoff-1`` could not be absorbed. With 40 ps in the top's flow on every input, the descriptor inputs took three ``HB4xp67`` (485 ps at SS) and missed setup by 129.7 ps after the tree (run top-exp-1). With 40 ps in the slice's hold ECO, the slice put two ``HB4xp67`` (308 ps at SS) on ``egr_ready[0]`` and missed setup by 79.8 ps there (run slice-route-4, before the ECO was run again without it). The rest of the gap is clock skew: the flat reference lies ahead of the mean arrival at the registers of the slices with the longest trunks.

Scan hops between gated branches are the block's thinnest hold. A scan hop runs from a flop's ``QN`` straight to the next flop's ``SI``, with no logic between, so its data path at FF is a clock-to-output delay and a few microns of wire, about 30 to 40 ps. In ``func`` the hop is still timed for hold, because the case analysis on ``scan_en`` leaves the ``SI`` check of the scan flop in place. Where the chain, which is ordered by place and not by clock branch, steps from a register on one clock gate's branch to a register on another's, the capture clock can arrive tens of ps after the launch clock, and the hold check must cover that skew, the 10 ps of uncertainty and the hold time. Hold repair fills the gap with ``HB`` buffers only up to its margin, so such a hop ends close to that margin. In ``release-2`` and its rebuild from a clean checkout of ``600d002``, the top's worst hold at FF, +8.5 ps in sign-off and flat, is the hop from ``u_release.g_segment[2].done_segment[29]`` (``QN``) to ``u_column_0.bc_code[0]`` (``SI``), whose capture clock arrives 44 ps after the launch clock behind another clock gate. A functional path has at least one gate and usually more, and its registers mostly share a branch, so none comes this close.

Resets and exceptions
---------------------

``rst_n`` and ``mac_rst_n`` are asynchronous at the pins. Each has an input delay of 0 on its own clock, so that the timer starts paths at the pin, and a maximum delay replaces the check against that clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - both, sign-off modes
     - Each mode times its own paths, with 0 in ``func`` and 1 in ``shift``.
   * - ``set_max_delay 400 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``mac_rst_n``
     - slice
     - The raw resets enter only two-stage reset synchronizers, one for each reset in each clock, which stand beside the reset pins at the middle of the inner edge.
   * - ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``mac_rst_n``
     - top
     - The same resets run from the north edge to the synchronizer of the top and to the reset pins of every slice.
   * - ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path -hold`` from ``mac_clk`` to ``clk``
     - slice
     - Every such path ends in the synchronizer of a Gray write pointer or is a credit FIFO word, which is read only after its pointer has passed the synchronizer. The bound is the shorter period, so the bits of a pointer cannot skew by a whole write cycle.

No path runs from ``clk`` to ``mac_clk`` in the slice, and the top's only ``mac_clk`` registers, the credit registers, take the credit ports and, after scan insertion, their scan chain, and feed only the slices' credit inputs, so neither direction has another bound. ``scan_en`` into them is bounded like the other crossings in the flow and held by case analysis in the sign-off modes. A new crossing would be timed between the closest edges of the two clocks and fail, which shows it.

Status
------

The sign-off configurations read these files in ``signoff run --early``. On a synthesized netlist of each level and on the placed slice with its scan chains, the checks ``sdc``, ``constrained`` and ``exceptions`` passed in both modes. The crossings check passed on the placed slice with its scan chains. Slack, clock latencies and the reference pins of the budgets are judged only by a whole run, which has not been made yet.
