Carrollite-GDMA lane layout
===========================

The lane (``gdma_lane``) is a hardened block of 1:3, with its memory port on
the south edge and its ports to the top on the north edge. Eight copies sit in
a row along the south edge of the top. This page tells you how the lane is
built up to placement, how its sizes follow from the netlist, and what the top
receives from it. The targets are those of the Carrollite-GDMA specification,
section Floorplan.

.. figure:: figures/lane_placed.png
   :width: 40%

   The placed lane (run lane-05), north at the top. The supply grid is left
   out so that the cells show.

Building
--------

Every stage reruns only when the content of its inputs changes, so a fresh
checkout or a touched file rebuilds nothing.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth-lane``
     - ``build/synth-lane/gdma_lane.v``, synthesized at the slow corner
   * - ``make floorplan-lane``
     - ``build/lane/floorplan.odb`` and ``pdn.odb``: die, rows, taps, pins and
       power grid
   * - ``make gpl-lane``
     - ``build/lane/gpl.odb``, ``gpl.def`` and ``gpl.v`` after the scan swap,
       the first global placement, pin placement and stitching, checked
       against both modes' constraints as the CI guide describes
   * - ``make place-lane``
     - ``build/lane/place.odb`` and ``place.def``, placed with timing from
       ``gpl.odb``, and the slow-corner reports ``place_setup.rpt`` and
       ``place_hold.rpt``
   * - ``make views-lane``
     - ``build/lane/views/gdma_lane.lef`` and one Liberty view for each of the
       SS, TT and FF corners
   * - ``make check-floorplan-lane``
     - holds the placed lane to its floorplan and scan targets
   * - ``make early-lane``
     - the early sign-off run on the placed lane
   * - ``make picture-lane``
     - ``doc/figures/lane_placed.png``

The scripts are in ``flow/lane``, with every size, layer and pattern in
``flow/lane/settings.tcl``. Synthesis is described in ``tools/README.rst``.

Die
---

The die is sized from the synthesized cell area at 58% starting utilization,
with the taps counted in. A first pass places the taps in a trial die to
measure their area, and the second pass sizes the die again with it. The
width then solves

.. math::

   (w - 2 m_x)(3 w - 2 m_y) = A_\text{core}

for a die three times as high as it is wide. The width is rounded to
0.432 um, a whole number of sites (0.054 um) and of M5 tracks (0.048 um), so
every copy keeps its pins on the top's tracks. The height is rounded to two
rows (0.54 um). Rounding moves the utilization by less than half a point.

.. list-table:: First floorplan of run lane-05
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 33,194 (5,159.3 um\ :sup:`2`)
   * - taps, 1,838 cells
     - 53.6 um\ :sup:`2`
   * - core margin, east and west
     - 0.864 um (16 sites)
   * - core margin, north and south
     - 1.08 um (4 rows)
   * - core
     - 54.432 x 165.240 um, 8,994.3 um\ :sup:`2`
   * - die
     - 56.160 x 167.400 um
   * - utilization, cells and taps over core
     - 57.96%

The tap cell also serves as the end cap, and taps stand 25 um apart in each row.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - south
     - ``mem_*``, ``mclk``, ``mrst_n``
     - 318
   * - north
     - all others, scan ports included
     - 430

Pins are on M5, at least one track (0.048 um) apart, and the placer puts
each near its logic after a first global placement. ``eclk`` is fixed at the
middle of the north edge and ``mclk`` at the middle of the south edge. Nine
in ten ``mclk`` registers lie within 28 um of the south edge, while the
``eclk`` registers centre 99 um above it, so each clock enters on the side of
its registers. ``mrst_n`` follows ``mclk`` for the same reason.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4

The M6 straps are the lane's supply pins. Nothing of the lane lies above M6,
so the top crosses the lanes with its M7 straps and joins these pins by vias.
Signals route on M2 to M6 and clocks on M4 to M6.

Scan
----

Flops are swapped for their scan twins (``DFFHQNx1`` for ``SDFHx1``) after
the floorplan, so the die is sized from the logic alone and the swap adds
about 650 um\ :sup:`2` before placement. Chains are stitched by location after
the first global placement.

.. list-table:: Chains of run lane-05
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``eclk``
     - 2,173
   * - 1
     - ``eclk``
     - 2,173
   * - 2
     - ``eclk``
     - 2,174
   * - 3
     - ``mclk``
     - 2,398

Each ``eclk`` chain takes a vertical strip of the die, runs south along one
half of it and returns north along the other, so that it starts and ends near
its ports. Every synchronizer first stage is followed in its chain by its
second stage, so no chain ends on a first stage. ``scan_en`` gets its own
buffer tree from the design repair. ``build/lane/scan_chains.rpt`` lists each
chain in order, for the scan shift simulation.

Constraints
-----------

The functional and shift constraints are ``constraints/gdma_lane.func.sdc``
and ``constraints/gdma_lane.shift.sdc``. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and the budgets count from the
mean clock arrival at the registers.

.. list-table:: Port budgets, each way
   :header-rows: 1

   * - ports
     - clock
     - functional
     - shift
   * - ``idx_``, ``tlb_``, ``stg_``, ``reg_``, ``top_active``, ``lane_active``
     - ``eclk``
     - 600 ps
     - 4 ns
   * - ``scan_in``, ``scan_out`` 0 to 2
     - ``eclk``
     - 600 ps
     - 4 ns
   * - ``scan_in``, ``scan_out`` 3
     - ``mclk``
     - 600 ps
     - 4 ns
   * - ``mem_*``
     - ``mclk``
     - 450 ps
     - 4 ns

The memory port's 450 ps is the top's 400 ps plus 50 ps for the buffers of
the top's south strip. ``eclk`` and ``mclk`` meet only at synchronizer first
stages and at the words of the two asynchronous FIFOs of the memory port.
Each such path is bounded to 1 ns in its own direction and has no hold check.
The resets are bounded to 1 ns from their pins.

Views for the top
-----------------

The views are written from the placed database, before the clock tree, so
their clock-to-output times hold no insertion delay. Each corner is written
in a session of its own, from the functional constraints without the port
drivers, because the driver's delay would otherwise enter every arc.

First placed figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run lane-05
   * - slow-corner setup slack, ideal clocks
     - +65.0 ps
   * - hold slack, ideal clocks
     - -9.5 ps
   * - cells
     - 36,156
   * - cell area
     - 6,094 um\ :sup:`2` (68% of the core)
   * - SLVT share
     - 3.8%
   * - global route overflow (trial)
     - none, 37% of the tracks

``runs/runs.csv`` lists every run, and the records in ``runs/`` tell what
each one decided. The tightest paths are the partial products of the address
generator, the fault-record read of the lane registers and the window's
match-and-count update.
