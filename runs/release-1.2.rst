Release 1.2
===========

Version 1.2 adds the window-hit counter of each lane (``WINDOW_HITS``) and
the revision field of ``CONFIG`` as a functional ECO on the routed layouts of
release 1.1: run lane-12 on the lane of lane-11 and run top-19 on the top of
top-18. The whole change, with the five mends of the frozen RTL, followed as
runs lane-13 to lane-18 and top-20 to top-27. Release 1.2 is signed off: one
uninterrupted ``make signoff`` with the release bars, from a fresh clone of
commit ``51380b1``, ended in SIGNOFF PASS at both levels (see The release
build).

How the ECO is built
--------------------

The RTL of release 1.1, its testbench, constraints and flow scripts are
unchanged, and ``make`` still rebuilds the layouts of release 1.1 from them.
The change stands in ``eco/`` as a patch to the RTL and a patch to the
testbench and reference model, which ``make`` applies to copies in the build
folder. Each level's ECO is a scripted stage on its routed database:

#. The patched RTL is synthesized with the frozen level's settings.
#. ``scripts/eco_patch.py`` finds what the new netlist adds or changes,
   reusing frozen nets that carry the same value under 12,288 patterns (at
   the top only where they read the same registers, ports and macro pins),
   and checks that every register's next state in the patched netlist
   equals the new netlist's.
#. The layout stage adds the new cells with every start cell held. At the
   top it places and routes them in the router's edit session. The lane's
   patch adds some thousand cells, so its whole lane is routed again on the
   held placement. The stage repairs setup, hold, slew and load, buffering
   frozen nets where the new loads need it, and puts the fillers back.
#. A last stage on the routed layout mends what the extracted wires show.
   In the lane it buffers each output whose edge is over 200 ps at SS
   halfway along its wire. At the top it buffers the nets of the paths
   under 10 ps of setup slack and of the pins over a limit, and swaps the
   cells of the paths still under 5 ps to SLVT in place.
#. The final stage extracts, times and writes the level as the frozen
   level's final stage does, and the lane's views are rebuilt from the ECO
   lane, one corner a session.

The frozen check leaves fillers out. With the routed databases of release
1.1, fillers included, as its start, it counted 0 cells removed and 0 moved
at both levels, although 1,165 fillers in the lane and 130 at the top gave
way to new cells, so the ``[frozen]`` tables list no exception.

The GDS of release 1.1
----------------------

``runs/release-1.1.gds.sha256`` holds the checksums of both GDS files of the
release 1.1 build (commit ``c85422b``). ``make compare-release-1.1`` compares
the rebuilt files with them and ``make test-compare-release-1.1`` shows that
the compare fails on a changed file. In the working build, whose GDS files
were written again from the checked-out scripts this session, both equal the
record.

Sign-off
--------

The ECO configurations include the locked limits and name their own goals:
at most 4,500 cells added in the lane and 600 at the top, and no cell moved.
The counter-only ECO (runs lane-12 and top-19) was judged against goals of
300 and 60. Each configuration's record in ``runs/signoff.csv`` was written
by a whole run with ``--record``: the lane's in the working build on
lane-18, the top's in the first clean build of commit ``90275da``.

The testbench of release 1.2 runs twelve runs, the sign-off's most: each new
test runs after a related test of release 1.1 in one simulation, from a
fresh reset of the design and the reference model. They take 45 s together
in the lane's sign-off and 57 s in the top's, over the 40 s that the
sign-off advises.

Project scripts on the ECO layouts
----------------------------------

From the release build of commit ``51380b1`` (runs lane-18 and top-27).

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make flat-timing-eco``
     - setup +5.2 ps at SS; hold +24.5 / +15.3 / +9.5 ps at SS / TT / FF in
       both modes
   * - ``make clock-report-flat-eco``
     - eclk 329.8 to 411.7 ps (skew 81.8 ps), hclk 520.4 to 541.7 ps, mclk
       244.7 to 261.6 ps at SS
   * - ``make clock-report-lane-eco``
     - eclk skew 38.7 / 28.9 / 25.4 ps at SS / TT / FF
   * - ``make hold-area-lane-eco``, ``make hold-area-top-eco``
     - 3.47% and 3.20%; SLVT 6.23% and 2.50%
   * - ``make hold-classes-top-eco``
     - 8,547 hold cells, 3,238 on memory-port paths
   * - ``make check-floorplan-lane-eco``
     - passes; chains 1,964, 1,963, 1,963 and 2,398
   * - ``make pins-lane-eco``
     - 750 pins and 806 shapes equal to release 1.1's
   * - ``make scan-sim-lane-eco``, ``make scan-sim-top-eco``
     - 4 of 4 and 38 of 38 chains shift
   * - ``make xcheck-eco``
     - no control output unknown after reset

The sign-off runs the testbench in Verilator. Outside ``make``, the twelve
runs of release 1.2 were also simulated in the four-state simulator with
seed 1, from the release build's patched copies, and all pass. On release
1.1, with the frozen RTL and testbench, the run ``window`` fails there with
8 errors, one a lane, all in the test's step with freed entries:

.. code-block:: text

   ERROR at 3898.600 ns: window refill, freed entries: lane 0 counted 4 micro-TLB misses, expected 3

Its cause was not traced. Other seeds were not simulated.

Hand-off
--------

``make handoff-eco`` built the hand-off set on the ECO layouts in the release
build after its ``make signoff``: 49 files, their manifest from commit
``51380b1``, every step passed (level hold reports, flat timing, the flat
clock report and both hold-cell shares), and no layout stage ran again. The
worst hold in its level reports is +10.5 ps in the lane and +9.5 ps at the
top, at FF in both modes. ``make bench-wrap-eco`` passed the counter's wrap from a preloaded
count in a bench build of its own.

The release build
-----------------

``make signoff SIGNOFF_BARS=--release SIGNOFF_TOP_THREADS=12`` ran from a
fresh clone of commit ``51380b1`` into an empty build folder, with the
locked files beside the clone and nothing else on the machine, in one run of
15,331 s. It rebuilt release 1.1 and the ECO of both levels (runs lane-18
and top-27). Every step passed. Both GDS files of release 1.1 equal the
release record, and the ECO lane's DEF, GDS, LEF and timing views and the
ECO top's DEF and GDS equal those of the working build byte for byte. Both
levels ended in SIGNOFF PASS under the release bars, each with its record
check (18 of 18 figures equal to the record). ``runs/release-1.2-steps.tsv``
is the step table that the run wrote.

.. list-table:: Steps, wall time in seconds
   :header-rows: 1

   * - step
     - verdict
     - seconds
     - threads
   * - ``final-top``
     - pass
     - 530
     - 8
   * - ``compare-release-1.1``
     - pass
     - 1
     - 1
   * - ``signoff-lane-eco``
     - pass (SIGNOFF PASS, 29 checks)
     - 2,504
     - 4
   * - ``final-top-eco``
     - pass
     - 517
     - 8
   * - ``signoff-top-eco``
     - pass (SIGNOFF PASS, 31 checks)
     - 12,528
     - 12
   * - the eleven project scripts
     - pass (``flat-timing-eco`` 910 s, ``clock-report-flat-eco`` 461 s,
       the others 180 s or less)
     -
     - 2

.. code-block:: text

   SIGNOFF PASS gdma_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gdma_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's constraint audit took about an hour a mode, and its routing check
ended last, after 12,495 s. The top's sign-off used about 24 GB.

An earlier clean build, of commit ``90275da``, gave the same layouts. Its
top step was killed by the kernel for memory while a partial sign-off run of
the top shared the machine, and the release bars then refused to run
without a record of the top's figures. The top's step ran again alone in
that build with ``--record``, ended in SIGNOFF PASS (30 checks) and wrote
the record that this run compared.
