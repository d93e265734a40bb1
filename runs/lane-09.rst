lane-09: lane signed off whole, SIGNOFF PASS
=============================================

After lane-08 the power figure was renewed with ``--record`` and the lane,
unchanged since lane-08 (28,731 synthesized cells, window of 16 entries), was
signed off whole again with ``make signoff-lane``. The run's figures were
recorded in commit 0f43dd0.

Sign-off
--------

The run passed every check that applies to the lane. ``frozen``, ``macros``,
``antenna``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` did
not apply (no frozen table, no macro in the lane, no antenna rule in the kit's
views, no goal in the lane's limits at that time, and the figures were being
recorded)::

  PASS  mutants      2 of 2 items passed, 812 s
  PASS  drc          3 of 3 items passed, 650 s
  PASS  slack        30 of 30 items passed, 108 s
  PASS  sdc          21 of 21 items passed, 502 s
  SIGNOFF PASS gdma_lane

.. list-table::
   :header-rows: 1

   * - figure
     - lane-08
     - lane-09
   * - verdict
     - SIGNOFF FAIL (record), mutants open
     - SIGNOFF PASS
   * - mutants caught, all and control
     - 83.3%, 90.0%
     - 90.0%, 90.0%
   * - lines and branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - setup slack, functional at SS
     - +40.3 ps
     - +40.3 ps
   * - hold slack at SS, TT and FF
     - +30.2, +14.9, +7.9 ps
     - +30.2, +14.9, +7.9 ps
   * - power (typical, workload)
     - 8.19 mW
     - 8.19 mW
   * - static IR drop
     - 0.28%
     - 0.28%
   * - DRC violations
     - 0
     - 0
   * - placed cells, utilization
     - 34,332, 71.8%
     - 34,332, 71.8%
   * - die area
     - 8,242 um2
     - 8,242 um2
   * - eclk insertion and skew at the lane's registers
     - 192 ps, 19.1 ps
     - 192 ps, 19.1 ps

The mutant figure rose from 83.3% to 90.0% (27 of 30) because the testbench
gained tests aimed at the surviving mutants of both levels in between (commit
913d8bc); the layout did not change. The ``die_area_um2`` goal joined the
lane's limits later and was not judged in this run.
