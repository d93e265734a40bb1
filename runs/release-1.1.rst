Release 1.1
===========

Version 1.1 is the top of run top-18 and the lane of release 1.0 (run
lane-11), whose files did not change. It was signed off by one uninterrupted
clean build and sign-off of commit ``c85422b`` (see The release build). It
recovers power and area at the top that its function and sign-off did not
need: timing-repair buffers, taps, SLVT cells, free-running storage, and part
of the memory-port hold cells, and it brings hclk back from the edge of its
insertion limit.

The first clean build
---------------------

The sign-off figures of the top moved by more than the 2% that the record
check allows (its synthesized cells by 7.6%), so a run of the sign-off
command with ``--record`` and ``--only size,power,placement,constrained,exceptions``
renewed ``runs/signoff.csv`` on the layout of top-16 first. The routed wire
length, which only the routing check measures, stayed within 0.1% of the
record and was not run again.

``make signoff SIGNOFF_BARS=--release SIGNOFF_TOP_THREADS=12`` then ran
from a fresh clone of commit ``466d5c9`` into an empty build folder, in one
run. It built the lane from synthesis to its routed views, signed the lane
off beside the top's build, and ran the project's own scripts beside each
other and beside the top's sign-off. The lane's DEF and GDS equal those of
release 1.0, and the top's DEF and GDS equal those of run top-16, byte for
byte. ``make handoff`` built the hand-off set and its manifest (49 files) on
the same layouts in the build folder of run top-16, since the release build
folder was busy with the top's sign-off.

No sign-off step's make reran a stage of another level. The lane's sign-off
log holds no stage run and no stamp change, and the final-top step changed
only the top's stamps. The parent make had built only the lane's FF timing
view, so the final-top step wrote the lane's SS and TT views. No step that
was running then reads them, since the lane's own sign-off reads no lane
view, and ``make signoff`` now builds all three before the steps start
(commit ``2775d1f``).

The clone had no locked copy of the specification's files beside it, so the
lock check of both release runs had nothing to compare and ended N/A.
``signoff lock`` and ``signoff run --only lock`` on both levels were then run
in the same clone with the locked files beside it, and passed (13 of 13
files, 0 pending rows off the list).

After the first clean build
---------------------------

The clean build of commit ``466d5c9`` (run top-16) failed the top's
gate-level check and its record check. Run top-17 mends the walk port's
power-up request in the RTL, and two faults that its first layouts then
showed: the SLVT stage's clock reference for the port budgets (a setup miss
of 0.4 ps at SS in sign-off) and a clock gate's long tree branch (eclk skew
across the block 108.4 ps at SS). The layout of top-17 was built at commit
``ba6093c``. On it the sign-off command ran in parts, each with ``--only``
and its own output folder, and the record was renewed with ``--record``.
Every check that ran passed, and every project script passed. Run top-17
lists the runs and their figures.

The release build
-----------------

The layout of top-17 failed only the clock check, on the clock slew at four
``mclk`` lockup latches, and run top-18 mends it with a buffer beside each
latch. ``make signoff SIGNOFF_BARS=--release SIGNOFF_TOP_THREADS=12`` then ran
from a fresh clone of commit ``c85422b`` into an empty build folder, with the
locked files beside the clone, in one run of 12,606 s. Every step passed, and
both levels ended in SIGNOFF PASS with the release bars (the lane 28 checks,
the top 30, the lock check among them). The record check passed against the
record renewed on top-17. The top's GDS equals that of the working build of
the same commit byte for byte. No step's log shows a stage run of another
level. ``make handoff`` built the hand-off set and its manifest (49 files,
from ``c85422b``) in the same build folder after the run, with every layout
stamp held so that no stage could run. ``runs/release-1.1-steps.tsv`` is the
step table of this run.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - seconds
     - threads
   * - signoff-lane
     - pass
     - 1,898
     - 4
   * - final-top
     - pass
     - 614
     - 8
   * - signoff-top
     - pass (SIGNOFF PASS, 30 checks)
     - 10,708
     - 12
   * - hold-area-lane, hold-area-top
     - pass
     - 0, 6
     - 2
   * - clock-report-lane, clock-report-flat
     - pass
     - 5, 411
     - 2
   * - flat-timing
     - pass
     - 855
     - 2
   * - hold-classes-top
     - pass
     - 167
     - 2
   * - scan-sim-lane, scan-sim-top
     - pass
     - 2, 22
     - 2
   * - xcheck
     - pass
     - 1
     - 2

Steps and wall times of the first clean build
---------------------------------------------

The table is the step table of ``make signoff`` (``build/signoff-steps``),
with wall times on this machine's 15 cores and the steps side by side.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - seconds
     - threads
   * - lane synthesis to routed views (before the steps)
     - pass
     - 70
     - 8
   * - signoff-lane
     - pass
     - 1,748
     - 4
   * - final-top
     - pass
     - 604
     - 8
   * - hold-area-lane, hold-area-top
     - pass
     - 1, 7
     - 2
   * - clock-report-lane, clock-report-flat
     - pass
     - 6, 396
     - 2
   * - flat-timing
     - pass
     - 773
     - 2
   * - hold-classes-top
     - pass
     - 175
     - 2
   * - scan-sim-lane, scan-sim-top
     - pass
     - 3, 24
     - 2
   * - xcheck
     - pass
     - under 1
     - 2
   * - signoff-top
     - FAIL (gatesim and record; 27 passed)
     - 11,915
     - 12

What 1.1 changed
----------------

The release 1.1 column gives the figures of run top-18.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.0
     - release 1.1
     - state
   * - timing-repair buffers
     - at least 25% fewer, setup met at SS
     - 26,513
     - 6,421 (-76%), flat setup +4.4 ps at SS
     - met
   * - hold cells on memory-port paths
     - at most 1,500, flat hold met at SS, TT and FF in both modes
     - 5,970
     - 3,238, flat hold met
     - missed after three attempts (see run top-16)
   * - flop power of the shared TLB, walk queue, register block, dealer
       and context table
     - halved
     - 4.65 mW
     - 1.08 mW, and 0.09 mW in their clock gates
     - met (-77%)
   * - hclk insertion at SS, functional
     - at most 600 ps, skew across the block at most 100 ps with the
       divider counted
     - 669.6 ps, 81.3 ps
     - 541.8 ps, 81.4 ps
     - met
   * - taps
     - at most 16,000
     - 27,755
     - 14,859
     - met
   * - SLVT share
     - at most 6%
     - 11.65%
     - 2.35%
     - met
   * - standard-cell leakage, SRAMs aside
     - recorded
     - 0.227 mW
     - 0.092 mW, 0.057 mW of it in SLVT cells
     - recorded
   * - steps of ``make signoff`` that remake what another reads
     - none
     - final-top reran the lane's clock-tree stage and views while the
       lane's sign-off read them
     - none: the lane's sign-off log holds no stage run, and final-top
       changed only the top's stamps and wrote the lane's SS and TT views,
       which no running step read
     - fixed

The memory-port hold cells that remain are not needed by any corner timed
alone, so the limit is the layout's own checks, which time the lanes by their
views at the lanes' pins and keep the repair's hold margin. The scripted
stage that would remove the cells that no corner needs was not written.

Open
----

- The first clean build's top release run (commit ``466d5c9``, run top-16)
  ended in SIGNOFF FAIL after 11,915 s with 27 checks passed: gatesim
  failed on the final netlist from one random start, and record on
  ``excepted_endpoints`` (864 against 860 recorded). Both faults are mended
  in run top-17, and the release build of ``c85422b`` passed.
- The memory-port hold cells, as above (3,238 against 1,500).
- The record's routed wire length (1,315,168 um in the release run) was
  last renewed before top-17; it lies within the 2% that the record check
  allows.
