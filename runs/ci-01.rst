ci-01: first integration run and the flow check cases
=====================================================

``bash .ci/run`` was run once at 17ae638 from a fresh clone, with an empty
home folder and ``THREADS=8``. It took 264 s. Eight steps passed, and the two
design checks failed because neither level has a testbench entry in its
design description yet.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - ``lock``
     - pass
     - 0
   * - ``design-top``
     - fail (bench)
     - 10
   * - ``design-lane``
     - fail (bench)
     - 7
   * - ``gpl-lane``
     - pass
     - 11
   * - ``equiv-lane``
     - pass
     - 8
   * - ``early-lane``
     - pass, SIGNOFF PARTIAL
     - 98
   * - ``synth-top``
     - pass, with the lane's placement and views
     - 25
   * - ``early-top``
     - pass, SIGNOFF PARTIAL
     - 97
   * - ``check-floorplan-lane-gpl``
     - pass
     - 2
   * - ``test-flow-checks``
     - pass, 5 cases as expected
     - 6

The lane netlist had 28,725 cells and 8,122 scan flops in four chains
(1,908, 1,908, 1,908 and 2,398 flops). Both early runs passed their lock,
placement, sdc, constrained and exceptions checks.

Design checks
-------------

Both levels fail the design check on the same item::

  ERROR design       9 of 10 items passed, 8 s
          error bench: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'

The top's design description will receive the bench block of the testbench,
and the lane's must name the top's bench with the lane instance. Until then
these two steps fail. The top's bench check fails for the same reason.

Reset synchronizers listed as unconstrained
-------------------------------------------

The first version of the unconstrained endpoint check failed the clean lane
in both modes::

  Warning: There are 4 unconstrained endpoints.
    u_erst_eclk.stage1$_DFF_P_/D
    u_erst_mclk.stage1$_DFF_P_/D
    u_mrst_eclk.stage1$_DFF_P_/D
    u_mrst_mclk.stage1$_DFF_P_/D

The only start of each of these pins is ``erst_n`` or ``mrst_n``. Neither
port has an input delay, so the timer does not count the path as clocked,
although the ``set_max_delay 1000`` of the constraints bounds it with 957 ps
of slack. The early sign-off run passes the same pins as timed by
``set_max_delay`` alone. The check now takes a listed endpoint as
unconstrained only if it has no setup slack either, and prints the others::

  check: 4 endpoints timed by set_max_delay alone: u_erst_eclk.stage1$_DFF_P_/D ...
  check: pass: 0 unconstrained endpoints

Bad inputs
----------

Each check was run on a bad input and failed on the check that it targets,
with the other checks passing.

.. list-table::
   :header-rows: 1

   * - case
     - line of the failing check
   * - ``missing_port``
     - ``check: FAIL: tests/cases/missing_port.sdc read with 1 warnings or errors``
   * - ``unconstrained_output``
     - ``check: FAIL: 1 unconstrained endpoints`` (``lane_active``)
   * - ``illegal_macro``
     - ``check: FAIL: 5 macros, 4 placement faults`` (rotated, off grid,
       outside the core, overlapping)
   * - ``open_supply``
     - ``check: FAIL: 60910 supply pins, 1 not on their supply``

The equivalence step failed, as it should, on a copy of ``gpl.v`` in which
one inverter was replaced by a buffer, and on a missing checker command
(exit 127). The sign-off steps failed on the FAIL verdicts above.

Placement after the split
-------------------------

The scan swap, first global placement, pin placement and stitching now run
in their own session and write ``gpl.odb``, which the placement stage reads.
The database at the hand-over is the same file, byte for byte, as the one
that the single session held at that point. The timing-driven placement and
repairs that follow then end a little differently, which is within the
spread of placement noise. Both runs were made on the netlist of 33,194
cells.

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup slack (ps)
     - worst hold slack (ps)
     - design area (um2)
   * - one session
     - 48.1
     - -10.4
     - 6,084
   * - from ``gpl.odb``
     - 43.8
     - -9.5
     - 6,082

Not checked
-----------

* The macro check has never seen a real macro, because the lane has none.
  Only the test case exercises it.
* The equivalence check compares registers free, not one to one, and with
  the control rule off, so glitches on clocks and resets are not looked for.
* The top is not placed in CI. Its early run judges the constraints on the
  synthesized netlist, which has no taps to judge.
