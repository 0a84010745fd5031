slice-signoff-3: the slice signed off
=====================================

The slew ECO stage split ``net7999`` (21 loads behind one ``BUFx6f``) and moved its 11 farther loads behind a new buffer at their center. The flow then counted no slew miss, with setup and hold unchanged (+7.7 ps and +15.0 ps in its own timing). ``signoff run signoff/mca_slice.toml --record`` on that database took 28 minutes at six jobs, beside a CI run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mca_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, SS)
     - +7.7 ps
   * - Hold slack, worst (FF, both modes)
     - +3.8 ps
   * - Clock latency, skew, port skew
     - 260.1 ps, 77.5 ps, 20.9 ps
   * - Worst clock-pin slew
     - 46.6 ps
   * - Power on the workload, IR drop
     - 20.4 mW, 0.43% (3.0 mV)
   * - Placed cells, cell area, utilization
     - 41,499, 5,141.4 um2, 56.7%
   * - Wire length
     - 510,685 um

The run's figures stand in ``runs/signoff.csv``. DRC and LVS pass as far as the kit allows: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins without device extraction, and the banks are black boxes taken as their LEF pins. Antenna rules are not applicable, because the kit has none. The hand-off views were written from this database afterwards, one corner a session.
