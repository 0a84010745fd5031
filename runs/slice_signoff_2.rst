slice-signoff-2: sign-off after the ECO rounds
==============================================

``signoff run signoff/mca_slice.toml --record`` on the database of ``slice-route-3`` took 30 minutes at five jobs. 26 checks passed and one failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst _55519_/B 0.4193 ns (at most 0.32), _48989_/B2 0.4182 ns (at most 0.32)
   SIGNOFF FAIL mca_slice (not signed off): 26 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-signoff-1``
     - This run
   * - Setup slack, worst over modes and corners
     - +8.0 ps
     - +7.7 ps
   * - Hold slack, worst over modes and corners
     - -7.7 ps (input port, FF)
     - +3.8 ps
   * - Pins over the slew limit at SS
     - 82
     - 15
   * - Clock latency, skew, port skew
     - 259.9 ps, 77.9 ps
     - 260.2 ps, 77.5 ps, 20.9 ps
   * - Power on the workload, IR drop
     - 20.4 mW, 0.43%
     - 20.4 mW, 0.43% (3.0 mV)
   * - Placed cells, utilization
     - 40,909, 56.2%
     - 41,498, 56.7%

All 15 remaining slew misses are loads of one net, ``net7999``, which a ``BUFx6f`` repeater drives to 21 loads spread over the slice. Its slew is nearly the same at FF as at SS (0.395 ns against 0.419 ns), so the wire, not the driver, sets it, and upsizing the driver would not help. ``repair_design`` passed it because in the ECO session it sees no wire on a routed net (``EST-0027``). The slew ECO stage (``flow/mca_slice/eco_slew.tcl``) takes the nets with slew misses from the extracted parasitics and moves the farther half of each net's loads behind a new buffer at their center. The figures of this run are recorded in ``runs/signoff.csv``.
