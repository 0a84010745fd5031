slice-signoff-1: first whole sign-off of the slice
==================================================

``signoff run signoff/mca_slice.toml`` on the database of ``slice-route-2`` (before the second ECO) took 40 minutes at four jobs. 24 checks passed, among them equivalence, crossings, routing, LVS as the kit allows it, DRC, clocks, constraints, IR drop (0.43%, 3.0 mV, at 20.4 mW on the workload), coverage and mutants. Four failed:

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: mca_release.sv:212: Assertion failed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 82 pins over; worst _56443_/D 0.4276 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.007662 ns (at least 0), bc_code[61] to in_code[61]$_DFF_P_/D; 1 of 7665 endpoints miss
   FAIL  record       no runs/signoff.csv yet

Setup passed at every corner (+8.0 ps at SS, the flow's own figure to the picosecond). Clock latency was 259.9 ps and skew 77.9 ps.

Gate-level runs start every register at an arbitrary value. The top's release assertions, which the bench runs as RTL around the slice's netlist, fired at the first clock edge, before the reset synchronizer had passed the reset on. The bench now turns the design's assertions on only after both resets have been low for eight ``mac_clk`` cycles, and ``--only bench,gatesim`` then passed 20 of 20.

The hold miss is on an input port. Sign-off counts the input budget from the register nearest the mean clock arrival, chosen one corner at a time, and at FF its choice (``port[0].u_out_queue.tail_record[67]``, 151.5 ps) lay 12.7 ps earlier than the flow's choice with both corners loaded, where the same path read +5.0 ps. The slew misses are on nets that the repair after global route left long, whose extracted load is higher than the estimate. Both go to the ECO stage, which now runs ``repair_design`` on the extracted parasitics and keeps 15 ps of hold.
