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
   * - ``make cts-lane``
     - ``build/lane/cts.odb``, with both clock trees built and timing repaired
       at the SS, TT and FF corners
   * - ``make route-lane``
     - ``build/lane/grt.odb`` after global routing and repair, then
       ``route.odb`` and ``route.def`` after detailed routing and fill
   * - ``make final-lane``
     - ``build/lane/final.odb``, ``final.def``, ``final.v``, ``final.spef``
       and ``final.gds``
   * - ``make clock-report-lane``
     - insertion delay and skew of each clock at each corner, measured on the
       routed lane with its extracted parasitics
   * - ``make hold-area-lane``
     - the hold cells' share of the standard-cell area and the SLVT share of
       the routed lane
   * - ``make power-sources-lane``
     - ``signoff/gdma_lane.power.toml``, the supply feed points for sign-off
   * - ``make signoff-lane``
     - the whole sign-off run on the routed lane, in ``build/signoff-lane``
   * - ``make picture-routed-lane``
     - ``doc/figures/lane_routed.png``

The scripts are in ``flow/lane``, with every size, layer and pattern up to
placement in ``flow/lane/settings.tcl`` and those of the later stages in
``flow/lane/route_settings.tcl``. Synthesis is described in ``tools/README.rst``.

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

Clock tree
----------

Each clock gets one tree from its pin, built after placement in
``flow/lane/cts.tcl``. The tree uses the LVT buffers ``BUFx8``, ``BUFx12f``
and ``BUFx16f`` with a ``BUFx24`` root, and each leaf drives at most 24 flops.
The builder balances the 64 clock gates (``ICGx1``) against the ungated
branches, and its skew bound is 40 ps, which leaves half of the specification's
80 ps to routing and the corners. Clock wires are estimated at the resistance
of M5 (19 ohm/um), where most of the tree is routed, rather than at the
platform's 51 ohm/um.

After the tree is built, the script sets ``::clock_tree_built`` and reads the
constraints again, so that the port budgets count from the mean arrival of
the built tree. Setup is repaired first and hold second, with all three
corners loaded and a hold margin of 10 ps. The margin covers the 2 ps by
which sign-off reads hold below the flow's own extraction, and the 4 to 6 ps
that the lane loses when it is timed flat inside the top. ``scan_en`` is left free in the
flow, so the shift paths from each flop's output to the next flop's scan input
are repaired for hold together with the functional paths. ``scan_en`` keeps
the buffer tree that the placement stage gave it.

The insertion delay is the clock arrival at each flop's clock pin, taken
midway between the early and late arrival, so the symmetric 5% derates do
not count. The specification allows 590 ps of insertion and 80 ps of skew.

.. list-table:: Clock trees of run lane-07, routed and extracted
   :header-rows: 1

   * - clock
     - corner
     - flops
     - insertion, min (ps)
     - insertion, max (ps)
     - insertion, mean (ps)
     - skew (ps)
   * - ``eclk``
     - SS
     - 5,724
     - 181.4
     - 200.2
     - 189.9
     - 18.8
   * - ``eclk``
     - TT
     - 5,724
     - 138.3
     - 152.8
     - 144.8
     - 14.5
   * - ``eclk``
     - FF
     - 5,724
     - 113.6
     - 126.7
     - 119.6
     - 13.2
   * - ``mclk``
     - SS
     - 2,398
     - 130.2
     - 138.6
     - 134.6
     - 8.4
   * - ``mclk``
     - TT
     - 2,398
     - 97.3
     - 104.0
     - 100.7
     - 6.7
   * - ``mclk``
     - FF
     - 2,398
     - 79.4
     - 85.1
     - 82.2
     - 5.7

Hold buffers and delay cells may take at most 8% of the standard-cell area.
``scripts/hold_area.py`` counts the buffers that hold repair names
``hold``\ *N* and every ``HB`` delay cell, over all cells except fill, taps
and decaps.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of every layer's
capacity held back in global routing. Global routing is repaired for timing
before detailed routing starts. After detailed routing, every row is filled
with ``FILLER`` and ``FILLERxp5`` cells of all three Vt flavours, because the
filler must match the implant of its neighbours. ``check_antennas`` runs
although ASAP7 has no antenna rules. The database and DEF are written before
the parasitics are extracted, because extraction drops the router's patches.

GDS
---

``flow/lane/gds.py`` reads ``final.def`` with the layer map of the platform's
KLayout technology, and takes each cell's layout from the kit's cell GDS
files, which it names by their full paths. Cells stay instances in the lane's
top cell. The script names the LEF files by full path as well, because the
technology lists them relative to the flow folder and a DEF read from
elsewhere would lose its vias with only a warning. It stops if a placed cell
has no layout.

Supply feed
-----------

The top joins the lane's M6 straps from its own M7 straps, which repeat every
10.8 um for each net, so the lane takes its current only where the two cross.
``signoff/gdma_lane.power.toml`` lists these crossings as the feed points for
the sign-off drop analysis, 145 for each net, at the phase of lane 0. It is
written by ``make power-sources-lane`` from the routed DEF. The lane's share
of the static drop is 1%.

Routed figures
--------------

.. figure:: figures/lane_routed.png
   :width: 40%

   The routed lane (run lane-07), north at the top, without the supply grid.

.. list-table:: Run lane-07 at sign-off
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS
     - +45.9 ps
     - 0
   * - hold slack, SS, TT and FF
     - +29.9, +15.3 and +7.0 ps
     - 0
   * - cells, without fill and taps
     - 33,740
     -
   * - cell area
     - 5,579 um\ :sup:`2` (71.6% of the core)
     -
   * - hold cells
     - 2,095 cells, 161.2 um\ :sup:`2` (2.89%)
     - 8%
   * - SLVT share
     - 3.24%
     - 25%
   * - global route overflow
     - none, 36.4% of the tracks
     - none
   * - router violations
     - 0
     - 0
   * - static IR drop, fed at the M7 crossings
     - 0.31%
     - 1%

Hold slack is the same in both modes, because the flow repaired the shift
paths as well. Setup slack in shift mode is +565 ps at the slow corner.
