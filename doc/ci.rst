Carrollite-GDMA continuous integration
======================================

Every landing runs ``bash .ci/run``, which installs the Debian packages that
the steps need and then runs ``make ci``. The run checks the testbench with
its coverage and mutants, builds the lane from synthesis to its first global
placement, proves that netlist equal to the RTL, shifts its scan chains,
signs off the constraints of both levels before routing and checks the
design descriptions. It also applies the release 1.2 patches and runs the
testbench and mutants of both ECO configurations, and shows that the compare
of release 1.1's GDS fails on a changed file. It aims at 20 minutes. A run of
``.ci/run`` in a fresh clone of commit ``124abec`` took 1,462 s (24 minutes)
with ``CI_GROUP_THREADS=14``, most of them in the top's two mutant runs,
which ran side by side.

Steps
-----

Every step runs, even after a failure, and prints its time. The run ends with
the line ``N passed, N failed`` and exits non-zero if any step failed. Each
step's log is ``build/ci/STEP.log``.

Members joined by ``+`` in ``CI_STEPS`` run side by side and share the
machine's cores (``CI_GROUP_THREADS``, by default all that ``nproc`` gives)
by the weight after their colon. A member can be a sequence of steps joined
by commas. After ``eco-designs``, the top's two runs of the testbench and
its mutants (``design-top`` and ``design-top-eco``, weight 2 each) run beside
the lane's (``design-lane-eco``, weight 1), which the flow steps from
``test-compare-release-1.1`` on follow. The top's mutant runs take about
2.5 times as long as the lane's. The progress lines of a group are printed
when its last member ends.

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
     - fails when
   * - ``lock``
     - ``signoff lock``
     - a locked file is missing or changed
   * - ``design-top``
     - ``signoff run signoff/gdma.toml --only lock,design,bench,coverage,mutants``
     - the verdict is not SIGNOFF PARTIAL, or a check failed, such as
       coverage under 90% or mutants caught under 85% (70% in control logic)
   * - ``design-lane``
     - ``signoff run signoff/gdma_lane.toml --only lock,design``
     - as above
   * - ``eco-designs``
     - ``make eco-designs``: the patches of ``eco/`` applied to copies of
       ``rtl/`` and ``tb/``, and the ECO design descriptions
     - a patch does not apply, or a test of release 1.1 is left out of the
       ECO's runs
   * - ``design-lane-eco``, ``design-top-eco``
     - ``signoff run`` on ``signoff/gdma_lane_eco.toml`` and
       ``signoff/gdma_eco.toml`` with ``--only lock,design,bench,mutants``
     - as for ``design-top``
   * - ``test-compare-release-1.1``
     - the GDS compare of release 1.1 on two changed files
     - the compare passes them
   * - ``gpl-lane``
     - the lane through the first global placement, then
       ``flow/check_placed.tcl`` in the functional and shift modes
     - any of the four placed design checks below fails
   * - ``equiv-lane``
     - the equivalence check of ``build/lane/gpl.v`` with the lane RTL
     - the netlist is not proved equal, or the check cannot run
   * - ``early-lane``
     - ``signoff run signoff/gdma_lane.toml --early build/lane/gpl.def``
     - the verdict is not SIGNOFF PARTIAL, or a check failed
   * - ``synth-top``
     - the top's synthesis, after the lane's placement and views
     - synthesis fails
   * - ``early-top``
     - ``signoff run signoff/gdma.toml --early build/synth-top/gdma.v``
     - the verdict is not SIGNOFF PARTIAL, or a check failed
   * - ``check-floorplan-lane-gpl``
     - ``scripts/check_lane_floorplan.py`` on ``build/lane/gpl.def``
     - utilization, aspect, pin sides, routing layers, keep-outs, the SLVT
       share or a scan chain is off target
   * - ``test-flow-checks``
     - the bad inputs under ``tests/cases``
     - a placed design check passes a bad input
   * - ``scan-sim-lane-gpl``
     - the scan shift simulation of every lane chain in ``build/lane/gpl.v``
     - a chain breaks, differs from its report or shifts a wrong pattern
   * - ``test-scan-sim-gpl``
     - the scan shift simulation on five faulty copies of that netlist
     - the simulation passes a faulty copy

Each sign-off run writes to a separate folder, ``build/ci/signoff-STEP``. The
sign-off command exits 0 on SIGNOFF OPEN as well, so the step reads the
verdict line and every check's status in ``report.json``.

The top's design check lists ``bench`` today. Add ``mutants`` to
``CI_TOP_CHECKS`` in ``mk/ci.mk`` from the first landing whose testbench
passes, and ``coverage`` from RTL freeze on.

Running one step
----------------

You can run any subset of the steps by naming them::

  make ci CI_STEPS="gpl-lane equiv-lane"

The steps that build something are ordinary make targets as well, so
``make gpl-lane`` or ``make equiv-lane`` runs them without the summary.

Placed design checks
--------------------

``flow/check_placed.tcl`` reads a placed database and one mode's
constraints. It fails on:

* any warning or error while the constraints are read, which is how the timer
  reports a port, pin, cell or clock pattern that matches nothing,
* an endpoint that the timer lists as unconstrained and that has no setup
  slack either,
* a macro that is not placed, lies outside the core, is off the
  manufacturing grid, overlaps another macro or is rotated by 90 degrees,
* a power or ground pin of any instance that is not on a net of the same
  kind.

The timer also lists the first stages of the reset synchronizers as
unconstrained, because their only start is ``erst_n`` or ``mrst_n``, which
has no input delay. A ``set_max_delay`` bounds these paths, so the check
prints them and passes them. The early sign-off run judges them the same way.

``make test-flow-checks`` runs the checks on a clean input and on four bad
ones, and expects each bad one to fail on the check that it targets.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected failure
   * - ``missing_port``
     - the functional constraints and one input delay on ``top_ready``,
       which the lane lacks
     - one warning while the constraints are read
   * - ``unconstrained_output``
     - the functional constraints with the output delay of ``lane_active``
       removed
     - one unconstrained endpoint
   * - ``illegal_macro``
     - five memory macros added to ``gpl.odb``: one legal, one rotated, one
       off a 0.004 um grid, one overlapping the legal one and one across the
       core edge
     - four macro faults
   * - ``open_supply``
     - ``gpl.odb`` with the ground pin of one flop disconnected
     - one supply pin off its net

The kit's manufacturing grid is 0.001 um, one database unit, so no location
can be off it. The ``illegal_macro`` case coarsens the grid to show that the
grid check works.

Equivalence
-----------

``make equiv-lane`` compares ``build/lane/gpl.v``, which holds the scan flops
and stitched chains, with the lane RTL. ``scan_en`` is held at 0, and
``scan_out``, which the RTL ties to 0 and the chains drive, is removed from
both sides (``scripts/strip_netlist.py`` makes the netlist copy). Both
clocks are listed, so glitches on clocks and resets are not checked. The
tool settings are described in ``tools/README.rst``.
