lane-06: first routed lane and whole sign-off
=============================================

The lane was taken from its placed database to GDS with the new clock tree,
routing and final stages, and the whole sign-off was run on the result. Every
layout and timing check passed. The checks that failed all concern the RTL
and the testbench, and they are listed in ``signoff/pending``.

Clock tree and hold
-------------------

With ideal clocks the placed lane met setup by +32.8 ps at the slow corner
and missed hold by up to 12.2 ps over the three corners. The first hold
repair after the tree found 439 failing endpoints, the worst at -40.3 ps on
the scan input of an ``mclk`` FIFO word. These are shift paths, which are
timed because the flow leaves ``scan_en`` free, and they took most of the
hold buffers. A second, smaller hold repair on the global routes brought the
total to 1,204 hold buffers, 1.76% of the standard-cell area against the
limit of 8%.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - place
     - estimated, ideal clocks
     - +32.8
     - -12.2
     - 5,350
   * - cts
     - estimated
     - +32.5
     - +5.0
     - 5,534
   * - grt
     - global routes
     - +23.1
     - +6.2
     - 5,568
   * - final
     - extracted
     - +33.8
     - +6.0
     - 5,568
   * - sign-off
     - extracted
     - +45.9
     - +4.2
     - 5,517

The layout figures count fill and taps in the cell area and sign-off does
not, which is why the last row is smaller.

Own checks on the routed lane::

  clock: SS     eclk      5724     181.2     201.0     190.1      19.8  pass
  clock: SS     mclk      2398     130.4     138.5     134.8       8.1  pass
  clock: FF     eclk      5724     113.2     126.6     119.7      13.4  pass
  hold_area: pass: hold cells 1.76% of standard-cell area (1204 cells, 97.2 of 5517.5 um2), limit 8%
  hold_area: pass: SLVT 3.33% of 32849 cells, limit 25%

Each check was also run on a bad input and failed as it should. The clock
report failed with an insertion limit of 150 ps and with a missing SPEF file,
and the hold area check failed with a limit of 1% and with a missing DEF.

Routing
-------

Global routing ended with no overflow on 36.3% of the tracks, and detailed
routing ended with no violation. Sign-off agreed::

  PASS  routing      6 of 6 items passed, 170 s
  PASS  drc          3 of 3 items passed, 281 s
  PASS  lvs          7 of 7 items passed, 106 s

The DRC deck ran on 36 of the die's 96 windows of 10 um, as it does on every
ASAP7 block of this size, so the other 60 windows were not checked.

Sign-off
--------

::

  PASS  slack        30 of 30 items passed, 121 s
  PASS  clocks       16 of 16 items passed, 633 s
  PASS  ir           2 of 2 items passed, 723 s
  FAIL  structure    4 of 6 items passed, 28 s
  ERROR rtl          0 of 1 items passed, 72 s
  FAIL  bench        14 of 15 items passed, 177 s
  FAIL  gatesim      20 of 22 items passed, 437 s
  SIGNOFF FAIL gdma_lane (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, record

Test ``shapes`` of the top-level testbench fails on the RTL as well as on both
netlists, so it fails the bench, coverage, mutants and gatesim checks alike.
The RTL check stops because Yosys does not read the lane's concurrent
assertions, and slang leaves an inferred memory that maps to no cell. The
structure check lists constant outputs and unread inputs of the RTL that have
no written reason yet. None of these depends on the layout.

This run fed the supplies over the whole of every M6 strap and read a static
drop of 0.30%. The feed points were then moved to the 145 crossings of each
net under the top's M7 straps, and the drop check alone was run again::

  PASS  ir           2 of 2 items passed, 580 s
        note: static, with ideal supplies: VDD at the 145 points of power.sources; VSS at the 145 points of power.sources

The drop rose to 0.31% (2.19 mV on VSS, at the root buffer of the ``mclk``
tree), against the lane's limit of 1%.

Second whole run
----------------

The whole sign-off was run again with ``--record`` on the same layout, after a
testbench change had landed. Test ``shapes`` then passed, and with it the
bench, coverage and gatesim checks. The mutation score was measured for the
first time and is below its bar::

  FAIL  mutants      1 of 3 items passed, 526 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL gdma_lane (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim; open: rtl, structure

The failures of bench, coverage and gatesim in that line are pending rows with
nothing left under them, which were then removed. The open items are now the
RTL check, the two structure items and the mutation score. ``runs/signoff.csv``
holds the recorded figures.
