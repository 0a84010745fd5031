Release 1.1 ECO: runs eco-slice-1 to eco-slice-8
================================================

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
     - see below
     - see below
     - see below

What went unchecked
-------------------

No sign-off of an ECO level has been run yet, so ``equiv``, ``frozen``, ``crossings`` and the layout checks have not judged the ECO. The decomposition and the reuse of release nets rest on random simulation, and only the equivalence check of the sign-off proves them. The top's ECO has not been run.
