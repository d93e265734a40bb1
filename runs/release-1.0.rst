Release 1.0
===========

Version 1.0 is the top of run top-15 and the lane of run lane-11, both
rebuilt from a clean checkout with the release bars of the sign-off command.

How it was built
----------------

``make signoff SIGNOFF_BARS=--release`` ran from a fresh clone of commit
``6fd77c9`` into an empty build folder. It built the lane from synthesis to
its routed views, signed the lane off (run lane-11, SIGNOFF PASS), built the
top to GDS beside it and ran the project's own scripts. The top's release
run was stopped after 22 checks had passed, because a trial on the same
scripts had shown the sdc check failing the lane chains' scan outputs (see
run top-15). The clone was brought to commit ``b041ef3``, whose only change
to the build is in the constraints, the top was rebuilt from synthesis by
``make final-top``, and the top's release run (``make signoff-top
SIGNOFF_BARS=--release``) and the own scripts ran again on it. The lane's
files did not change, so its build and its sign-off stood. ``make handoff``
then built the hand-off set from the same build folder.

A rebuild in a second build folder, at a commit whose build inputs equal
``b041ef3``'s, gave the same DEF, netlist, SPEF and GDS of both levels byte
for byte.

Steps and wall times
--------------------

The table is the step table that ``make signoff`` writes
(``build/signoff-steps/times.tsv``), put together from both parts of the
build, with a column for the commit; ``runs/release-1.0-steps.tsv`` holds it
in that form. Times
are on this machine's 15 cores, with the steps side by side as shown.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - seconds
     - threads
     - commit
   * - lane synthesis to routed views
     - pass
     - 64
     - 8
     - 6fd77c9
   * - signoff-lane
     - pass
     - 1961
     - 4
     - 6fd77c9
   * - final-top
     - pass
     - 330
     - 8
     - 6fd77c9
   * - hold-area-lane
     - pass
     - 1
     - 2
     - 6fd77c9
   * - clock-report-lane
     - pass
     - 5
     - 2
     - 6fd77c9
   * - scan-sim-lane
     - pass
     - 3
     - 2
     - 6fd77c9
   * - signoff-top
     - stopped
     - 6109
     - 10
     - 6fd77c9
   * - final-top
     - pass
     - 456
     - 8
     - b041ef3
   * - signoff-top
     - pass
     - 10528
     - 12
     - b041ef3
   * - hold-area-top
     - pass
     - 6
     - 2
     - b041ef3
   * - hold-classes-top
     - pass
     - 179
     - 2
     - b041ef3
   * - scan-sim-top
     - pass
     - 21
     - 2
     - b041ef3
   * - xcheck
     - pass
     - 1
     - 2
     - b041ef3
   * - clock-report-flat
     - pass
     - 390
     - 2
     - b041ef3
   * - flat-timing
     - pass
     - 811
     - 2
     - b041ef3
   * - cell-growth-top
     - pass
     - 21
     - 2
     - b041ef3
   * - handoff
     - pass
     - 1336
     - 2
     - b041ef3

The first part ran at commit ``6fd77c9`` by ``make signoff``, the lane's
sign-off beside the top's layout. The second part ran at ``b041ef3`` step by
step, the top's sign-off beside the own scripts. The sign-off run at
``6fd77c9`` was stopped, as described above.

Figures and the runs behind them
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run behind it
   * - verdict, lane
     - SIGNOFF PASS, release bars, 28 checks
     - lane-11
   * - verdict, top
     - SIGNOFF PASS, release bars, 30 checks
     - top-15
   * - throughput
     - 1,024.00 bits per cycle
     - testbench run workload, in both sign-off runs
   * - miss that hits the shared TLB
     - 5 extra cycles (4.92)
     - testbench run latency, in both sign-off runs
   * - lane setup, hold at SS / TT / FF
     - +40.3 ps, +30.2 / +14.9 / +7.9 ps
     - lane-11
   * - top setup, hold at SS / TT / FF
     - 0.0 ps (borrowing latches), +24.0 / +15.2 / +9.7 ps
     - top-15
   * - flat setup at SS, hold at SS / TT / FF
     - +13.6 ps at a flop, +18.0 / +8.4 / +3.5 ps
     - ``make flat-timing``, top-15
   * - port registers from their clock's mean
     - 34.0 ps (limit 50)
     - top-15
   * - hold cells, lane and top
     - 3.14%, 3.60%
     - ``make hold-area-lane``, ``make hold-area-top``
   * - SLVT, lane and top
     - 3.32%, 11.65%
     - the same
   * - insertion at SS, eclk / mclk / hclk
     - 415.7 / 252.6 / 669.6 ps
     - ``make clock-report-flat``, top-15
   * - skew, in a lane and across the block
     - 20.7 ps, 81.3 ps
     - the same
   * - static IR drop, lane and top
     - 0.28%, 0.80%
     - lane-11, top-15
   * - power on the workload, lane and top
     - 8.18 mW, 225.1 mW
     - lane-11, top-15
   * - mutants, lane and top
     - 90% / 85%, 90% / 75%
     - lane-11, top-15
   * - coverage, lines and branches
     - 99.0% / 98.5% (lane alone 99.4% / 99.2%)
     - top-15, lane-11
   * - scan shift, four-state run
     - 38 of 38 chains, no control output unknown
     - ``make scan-sim-top``, ``make xcheck``, top-15

Hand-off set
------------

``make handoff`` wrote 49 files at commit ``b041ef3``, each listed with its
SHA-256, size, commit and the make target that built it in
``build/handoff/MANIFEST``. Every step that the set needs ended cleanly::

  step               exit  verdict
  flat-timing        0     pass
  hold-area-lane     0     pass
  hold-area-top      0     pass
  handoff-hold       0     pass
  clock-report-flat  0     pass

The GDS files in the set are those of the sign-off runs::

  bf28f65b3ceccac03d3efe5bc3d2a7a720e33976e1fbff492a217418cdb43561  gds/gdma.gds
  0b677facfd6965bfb0ec1d6265e824e08ee1a0fb1654ffd85d888ce6fa698e50  gds/gdma_lane.gds

What was not run
----------------

- The top's release run at ``6fd77c9`` was stopped before its clocks, sdc,
  routing and ir checks; its layout is not the released one.
- ``runs/signoff.csv`` still holds the figures of runs top-14 and lane-10,
  which the release runs matched within 2%; it was not renewed with
  ``--record``.
- No test pattern set and no ATPG were run; scan is checked by shifting.
- ``make model`` was not rerun, since no protocol rule changed.
