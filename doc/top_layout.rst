Carrollite-GDMA top layout
==========================

The top level places the eight hardened lanes in a row along the south edge,
each lane's two staging SRAMs above it and the shared TLB's four ways above
lanes 3 and 4. Rows flow north, from the memory ports through the lanes and
the staging to the tile stream. This page tells you how the top is built up to
placement and how its sizes follow from the netlist. The targets are those of
Carrollite-GDMA specification, section Floorplan.

.. figure:: figures/top_routed.png
   :width: 100%

   The routed top (run top-18), without the supply straps. Lanes are light
   blue and SRAMs green; the pink columns are each lane's tile word on M7,
   running from its staging pair to the north edge.

Building
--------

The top is synthesized with the lanes as hardened blocks, so you need the
lane's abstract and timing views first. Make builds them when they are out of
date.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth-top``
     - ``build/synth-top/gdma.v``, against the lane's slow view
   * - ``make floorplan-top``
     - ``build/top/floorplan.odb`` and ``pdn.odb``: die, blocks, taps, pins and
       power grid
   * - ``make place-top``
     - ``build/top/place.odb`` and ``place.def``, with the scan chains stitched
       and slow-corner reports ``place_setup.rpt`` and ``place_hold.rpt``
   * - ``make check-floorplan-top``
     - holds the placed top to its floorplan and scan targets
   * - ``make early-top``
     - the early sign-off run on the placed top
   * - ``make picture-top``
     - ``doc/figures/top_placed.png``
   * - ``make cts-top``, ``make grt-top``, ``make route-top``
     - the clock trees with their repairs, the global route with its repairs,
       and the detailed route with fill
   * - ``make final-top``
     - the repair on the routed layout (``eco.odb``), the SLVT recovery
       (``vt.odb``), the final database, netlist, DEF and SPEF, and
       ``build/top/final.gds``
   * - ``make picture-routed-top``
     - ``doc/figures/top_routed.png``

The scripts are in ``flow/top``, with every size and layer in
``flow/top/settings.tcl``.

Floorplan
---------

The floorplan script finds the lanes and SRAMs by their cell names. It reads
the lane number from the first number in an instance name and the staging
buffer from the last one, and it stops if it does not find eight lanes, eight
staging pairs and four TLB ways.

The die height is the stack of bands below, in whole rows of 0.27 um. The
gap above the lanes and the north band take the whitespace of the die,
because the top's own logic sits around the staging pairs and the shared TLB,
while the west band holds only about 1,000 um\ :sup:`2` of cells.

.. list-table:: Bands from south to north (run top-15)
   :header-rows: 1

   * - band
     - height (um)
   * - south strip, with the core margin, for the memory-port buffers
     - 6.21
   * - lanes
     - 157.68
   * - gap above the lanes
     - 30.24
   * - staging SRAMs
     - 84.24
   * - gap below the shared TLB
     - 5.13
   * - shared TLB, two ways and a row between
     - 44.28
   * - north band, for the tile stream's output registers
     - 24.03
   * - core margin
     - 1.08
   * - die
     - 352.89

The width follows from 52% utilization, counting the lanes and SRAMs as
blocks and the taps of a first pass.

.. list-table:: Area at the first floorplan (run top-16)
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - 8 lanes of 52.272 x 157.68 um
     - 65,938
   * - 16 ``fakeram_256x128`` and 4 ``fakeram7_128x64``
     - 23,916
   * - top cells after synthesis
     - 9,314
   * - taps
     - 433
   * - core at 52%, 350.73 um high
     - 191,555, so 546.2 um wide

Lanes step by 63.936 um, a whole number of both the site (0.054 um) and the
M5 track pitch (0.048 um), so every copy keeps its pins on the top's tracks.
The channels between lanes are then 11.66 um, under the 12 um limit, and the
east strip matches them. The west band takes the rest of the width, 34.67 um,
and the die is 548.32 x 352.89 um, 0.05% above the outline frozen with the
RTL (548.05 x 352.89 um).

Each staging pair sits at the edges of its lane, buffer 0 mirrored, so that
both pin edges face the staging channel of 22.7 um between them. The TLB
ways form two columns, the west one mirrored, with one channel width between
them, centred over the channel between lanes 3 and 4. Rows keep 2 um from
every block. ASAP7 has no end cap cell, and its rules ask for a tap within
30 um of every cell. The taps are spread evenly along each row piece, one in
each short piece of a channel, so that no point lies more than 29 um from a
tap of its own row.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge and place
     - layer
   * - ``tile_tdata`` and ``tile_tkeep`` of lane L
     - north, above lane L
     - M5
   * - other ``tile_`` ports
     - north, within 20 um of the centre of the lane row
     - M5
   * - ``memL_``
     - south, under lane L
     - M5
   * - ``eclk``, ``mclk``
     - south, in the channel between lanes 3 and 4
     - M5
   * - ``walk_``
     - west, level with the shared TLB
     - M4
   * - ``idx_``
     - west, from the middle of the lanes to the staging row
     - M4
   * - ``ring_``, ``rclk``, ``rrst_n``
     - west, above the south strip
     - M4
   * - ``scan_``, ``erst_n``, ``mrst_n``
     - west, lowest
     - M4

Power grid
----------

The top's grid has M1 and M2 rails, M5 and M6 straps of the lane's pitch
(5.4 um) and M7 straps of 0.544 um every 10.8 um, which are the top's supply
pins. The M7 straps cross every lane and reach its M6 straps. The M5 straps
cross every SRAM and reach its M4 pins. Vias between M6 and M7 are spaced
0.34 by 0.08 um, because the stock arrays break the V6 spacing rule.

Scan
----

Placement swaps every top flop for its scan twin, places once, and then
stitches the top's chains by location. Each lane chain leaves the lane
through a lockup latch (``DLLx1``) on the chain's own clock, which the top
adds between the lane's ``scan_out`` pin and the port.

Once the trees are built, the clock-tree step orders each of the top's chains
again, leaf by leaf. A chain keeps its flops, ports and end flops, and runs
through the flops of one clock leaf before it moves to the next, the leaves in
a short tour of their buffers and the flops of each leaf in a short tour
toward the next leaf. Only the hops between leaves then see skew. The chain
report is written again in the new order, which the scan shift run reads. The
scan ports' buffers are then moved to their pins, since a chain can end on a
flop across the die from its port.

.. list-table:: Chains 32 to 37 before and after the order by leaf (run top-15)
   :header-rows: 1

   * - figure
     - by location
     - by leaf
   * - changes of clock leaf along the chains
     - 17,452
     - 1,349
   * - shift wire
     - 93,781 um
     - 67,256 um

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - flops (top-15)
   * - 4L to 4L+2
     - lane L, ``eclk``
     - 1,908 each, inside the lane
   * - 4L+3
     - lane L, ``mclk``
     - 2,398, inside the lane
   * - 32 to 34
     - top, ``eclk``
     - 5,364 each
   * - 35
     - top, ``eclk``
     - 5,365
   * - 36
     - top, ``hclk``
     - 104
   * - 37
     - top, ``rclk``
     - 172

``make scan-sim-top`` shifts a pattern through all 38 chains of the routed
top, through the lanes' own netlists, and compares each chain with its
report. In run top-15 all 38 chains passed at their reported lengths, in the
order by leaf.

Placement
---------

After the first placement has ordered the chains, the ports are buffered and
the cells are placed again, driven by timing. Slew, load and fanout are then
repaired, setup is repaired by sizing and buffering, and the cells are
legalized. The placer's own repair passes are not kept, because they buffer
cells that are still spreading. In run top-15 they left 28,286 setup repair
buffers, half of them driving another such buffer, and 26,513 were still in
the routed top, against 9,337 in run top-16, 6,488 in run top-17 and 6,421 in run top-18. Each lane's lockup latches are then put by its
``scan_out`` pins, because a lane chain reaches its latch in half a cycle
while the latch has a whole cycle to its port. Timing is reported at the slow corner with the
functional mode's derates and uncertainties and ideal clocks.

.. list-table:: Placed top (run top-16)
   :header-rows: 1

   * - figure
     - value
   * - cells beside the blocks, taps included
     - 88,120
   * - their area
     - 13,931 um\ :sup:`2`
   * - worst setup slack
     - -146.0 ps, from ``lockup_lane7_chain1`` to ``scan_out[29]``
   * - worst hold slack, ideal clocks
     - +23.9 ps

The worst path is a lane chain's scan output, whose port buffer the placer
leaves halfway along the wire. The clock-tree step moves the scan ports'
buffers to their pins, and no path misses after the tree. No tile path is
among the worst paths: every ``tile_`` output leaves a
register of the output slice, and ``tile_tready`` reaches only that slice.
In the first layout of run top-14, without the channel blockages below, two
scan ports failed with the token budget of the functional mode:
``scan_out[35]``, whose chain ends on a tile output register at the
north-east corner, by 11.0 ps, and a lane chain's input by 6.3 ps. The tree
step now moves the scan ports' buffers to their pins, where repair can buffer
the long wires.
These figures rest on typical-only SRAM views, so they are estimates.


Clock trees
-----------

The tree builder reads each lane's clock insertion from its timing view and
starts the lanes' clock pins early, so that the lanes' flops and the top's
come out level. The SRAM clock pins stay on the register tree, where they
are clocked with the flops around them.

The builder gives each clock gate one tree for all its flops, even where they
lie hundreds of um apart, and the placement estimate prices a long branch of
that tree as a short one. In the first layout of run top-17 one of the
dealer's row bases reached nine of its flops through a 94 um branch, 75 ps
after the eclk mean once routed, and the skew across the block came to
108.4 ps at SS. After the tree is built, every tree buffer that lies more
than 60 um from its gate therefore gets a copy of the gate beside it, with
the same enable and scan enable, clocked from the eclk net within 60 um
whose arrival is nearest the gate's own. Run top-17 has 24 such copies.

hclk comes from the divider's register through the AO22 gate. The tree
builder places the gate at the hclk flops, in the west band. After the tree
is built, the divider and the cells between it and the gate are moved beside
the gate. One inverter stays between the divider's output and the gate's B1
pin, a buffer takes the divider's other loads (its scan successor and
next-state logic), and the root buffer at the gate drives the hclk leaf
buffers directly, without the builder's middle levels. The divider is fed
from an eclk net within 60 um of the gate. Of those nets it takes the one
whose arrival puts the hclk flops nearest the mean of the eclk flops, but
never one ahead of the earliest eclk sink, SRAM clock pins included, because
the divider is itself an eclk flop and counts in the skew across the block.
In run top-13 the divider was clocked 190 ps ahead of every other flop, and
the sign-off figure ``clock_skew_ns`` of 194 ps spanned it and a top flop.
The divider is a ``SDFHx4`` for a sharp edge into the gate.

In scan shift, hclk is eclk through the gate's A1 pin. A1 takes the eclk net
near the gate whose arrival puts the shifting hclk flops nearest the eclk
mean, so shift mode times hclk as the eclk flops, whatever the length of the
functional path through the divider. The targets are hclk at most 600 ps at
SS in functional mode, with the divider no earlier than the earliest eclk
sink, and shifting hclk at the eclk mean. In run top-18 functional hclk
arrives 520.5 to 541.8 ps at SS and the divider 339.0 ps.

.. list-table:: Clock insertion from the block pins through the lanes, flat, run top-18
   :header-rows: 1

   * - clock
     - sinks
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - skew at SS (ps)
     - limit (ps)
   * - ``eclk``
     - 67,288
     - 329.8 to 411.2
     - 250.1 to 312.1
     - 205.1 to 257.5
     - 81.4
     - 590, skew 100
   * - ``hclk``
     - 104
     - 520.5 to 541.8
     - 389.6 to 407.5
     - 316.0 to 331.9
     - 21.3
     - 700
   * - ``mclk``
     - 19,184
     - 241.8 to 251.5
     - 183.2 to 193.0
     - 149.9 to 160.5
     - 9.7
     - 590, skew 100

The sinks are every flop and SRAM clock pin of the top and of the eight
lanes. The hclk divider is reported apart, at 339.0 ps at SS, inside the eclk
range. The earliest eclk sink at SS is the clock pin of a staging SRAM of
lane 6 and the latest a flop of the shared TLB. ``make
clock-report-flat`` writes these figures for each corner, with the slew at
the sinks and the skew within each lane.

Lockup latches on eclk
^^^^^^^^^^^^^^^^^^^^^^

Each lockup latch of a lane's ``eclk`` chain launches the chain's scan output,
so the sign-off command counts it among the port registers, whose clock must
arrive within 50 ps of their mean. A latch opens on the falling edge, which
reaches it 10 to 20 ps after the rising one. In run top-14 the sign-off
command found ``lockup_lane3_chain0`` 50.24 ps after the port registers' mean
at FF, against 50 ps, and timed flat on the routed layout the worst latch was
52.1 ps after that mean at FF.

Once the tree is built, the clock-tree step therefore moves each latch to the
ungated ``eclk`` leaf within 50 um whose falling edge, less half the period,
lies nearest the mean arrival of the top's ``eclk`` flops. The step measures
with the wires estimated from placement and takes the latest arrival over the
loaded corners, which is the slow corner's. It writes one line for each latch
to the clock-tree log.

.. list-table:: eclk lockup latches against the flops' mean, clock-tree step, run top-15
   :header-rows: 1

   * - figure
     - before the move
     - after the move
   * - latest latch
     - +20.0 ps (``lockup_lane2_chain1``)
     - +18.3 ps (``lockup_lane4_chain2``)
   * - earliest latch
     - -7.5 ps (``lockup_lane6_chain0``)
     - -3.7 ps (``lockup_lane1_chain1``)
   * - latches moved
     -
     - 14 of 24

The latest latch after the move keeps its own leaf, since no leaf within
reach lies nearer the mean. These figures are not comparable with the
sign-off command's, which measures at FF on the routed layout against the
mean of the port registers. The flat clock report lists flops and SRAM clock
pins only, so it gives no figure for the latches. In run top-15 the sign-off
command found the worst port register 34.0 ps from their mean, against 50 ps.

Lockup latches on mclk
^^^^^^^^^^^^^^^^^^^^^^

The memory ports' budgets count from the later or the earlier of the lane's
registers and the ``mclk`` lockup latches (see the next section), so a latch
that lags its lane stretches every output's hold budget by the lag. The tree
builder balances the latches against the lanes' pins and left them 30 to 50
ps behind the lanes' registers. The clock-tree step therefore moves each
``mclk`` latch to the ``mclk`` net within 120 um whose falling edge, less half
the period, lies nearest its lane's registers. The tree has no leaf among the
latches, so the nets are sought along its trunk. In run top-16 each latch
moved to a trunk net 13 to 15 ps ahead of its lane's registers at the tree's
estimate.

Hung straight on the trunk, the latches of four lanes shared one net, whose
wire ran up to 100 um from its driver to them, and in run top-17 the latches
of lanes 4 to 7 had 60.3 to 63.1 ps of clock slew at TT, against the kit's
60 ps. Each ``mclk`` latch therefore gets a buffer of its own (BUFx4f) beside
it, whose input takes the trunk net, and the buffer's delay (about 21 ps at
SS) counts in the choice of net. The step then removes every clock buffer
that no longer reaches a load, such as the leaves that the latches left. In
run top-18 the latches have about 7 ps of clock slew at TT and arrive 1 to
14 ps after their lanes' registers at the tree's estimate.

Port budgets that start inside the lanes
----------------------------------------

The registers behind the memory ports, and behind the scan inputs of the
lanes' ``mclk`` chains, sit inside the lanes. The top's own ``mclk`` registers
are the eight lockup latches of those chains, which open on the falling edge.
A budget counts from the registers behind its port, which are the lane's,
while the sign-off command's constraint check counts it from the top's own
registers. The two references lie some picoseconds apart (16.7 ps at SS and
about 5.5 ps at FF on the layout of run top-14).

Once the tree is built, the constraints therefore count each of these ports
from its lane's ``mclk`` pin, by an offset to whichever reference makes the
check harder.

.. list-table::
   :header-rows: 1

   * - delay
     - offset from the lane's ``mclk`` pin
   * - input ``-max``, output ``-min``
     - the later of the two references, plus 0.1 ps
   * - input ``-min``, output ``-max``
     - the earlier of the two references, less 0.1 ps

Every budget is then at least as tight as the specification's from either
reference, and the 0.1 ps covers the rounding of the readings. The lane's
reference is its mean insertion from the ``mclk`` pin to its registers. The
lane's view step writes that insertion for each corner against the slew at
the pin (``gdma_lane_CORNER.clock`` beside the timing views), and the
constraints read it at the slew that the top's tree delivers. The latches'
reference is their mean falling-edge arrival, less half the period, taken
from the timer and counted from the arrival at the lane's pin. A layout
session holds the slow and fast corners with one set of delays, and each
delay takes the offsets of the corner where its check binds: setup and input
hold at the slow corner, output hold at the fast one. Timed one corner at a
time without their hold cells, the memory inputs of run top-15 missed hold
only at SS and its outputs only at FF. Taking the fast corner's offsets for
every early check, as the layout did before, had padded every input for SS by
the distance between the corners' references. A session of one corner, as
sign-off and flat timing use, reads the same delays as before. A lane
chain's scan output counts from its lockup latch, which launches it.

``make flat-timing`` measures each budget from the mean arrival at the
registers of its own lane and requires it to be no easier than the
specification's, to within 1 ps, the accuracy of the lane's insertion table.
On the layout of run top-16 the check reads the latches 13 to 15 ps ahead of
the lanes' registers at SS and 9.5 to 11 ps ahead at FF, so the earliest
inputs and the latest outputs carry that distance. In runs top-15 and top-18
the latches lay behind the lanes' registers (top-18: 14.6 to 18.7 ps at SS
and 3.5 to 7.3 ps at FF), and the latest inputs and the earliest outputs
carry it.

.. list-table:: ``mclk`` port budgets from the lanes' registers, flat, run top-16
   :header-rows: 1

   * - ports
     - SS
     - FF
     - required, within 1 ps
   * - memory-port inputs, latest
     - 400.9 ps
     - 400.7 ps
     - 400 ps at least
   * - memory-port inputs, earliest
     - -15.3 to -13.0 ps
     - -11.1 to -9.5 ps
     - 0 ps at most
   * - memory-port outputs, latest
     - 413.0 to 415.3 ps
     - 409.5 to 411.1 ps
     - 400 ps at least
   * - memory-port outputs, earliest
     - -0.9 ps
     - -0.7 ps
     - 0 ps at most

The scan inputs of the lanes' ``mclk`` chains read the same offsets against
their own budget (100.9 ps at SS against 100 ps in the functional mode). All
48 budgets pass at each corner in both modes.

The memory ports' own slack changed as follows. Each column is timed against
its own constraints, in the functional mode, one corner at a time, and gives
the worst port over the eight lanes.

.. list-table:: Memory ports, flat, before and after the per-check corners
   :header-rows: 1

   * - figure
     - run top-15
     - run top-16
   * - worst setup slack, inputs, SS
     - +255.2 ps
     - +285.7 ps
   * - worst hold slack, inputs, SS
     - +121.6 ps
     - +92.1 ps
   * - worst setup slack, outputs, SS
     - +163.2 ps
     - +202.9 ps
   * - worst hold slack, outputs, SS
     - +254.0 ps
     - +155.7 ps
   * - worst setup slack, inputs, FF
     - +413.0 ps
     - +429.4 ps
   * - worst hold slack, inputs, FF
     - +51.6 ps
     - +31.5 ps
   * - worst setup slack, outputs, FF
     - +378.8 ps
     - +392.1 ps
   * - worst hold slack, outputs, FF
     - +116.0 ps
     - +65.9 ps
   * - hold cells on memory-port paths
     - 5,970
     - 3,770
   * - hold cells in all, share of standard-cell area
     - 9,084, 3.60%
     - 8,945, 3.51%

Routing and repair
------------------

Placement keeps every port buffer but the clocks' from timing repair, which
otherwise takes out a port's own buffer where it is in the way, as it did on
``tile_tready`` in run top-12. Soft blockages keep global placement out of the
seven channels between lanes. In the first layout of run top-14 the placer
had spread shared-TLB logic 150 um down the channel between lanes 3 and 4,
and one of its wires, detoured round the overflow at the channel's mouth,
missed setup by 291.6 ps.

Hold repair after the tree may add up to 15% of the cells. The global route
uses M2 to M7 for signals and M4 to M7 for clocks, with the layers' capacity
reduced by 25% for the detailed router. The routed layout is then repaired
once more on its extracted wires, at every corner, keeping 10 ps of setup and
5 ps of hold in hand.

The repairs put SLVT buffers in whatever the slack of their path, so a last
stage before the final extraction swaps SLVT cells back (``flow/top/vt_swap.tcl``,
``vt.odb``). It times the extracted wires at SS and FF and takes the SLVT
cells in batches of 1,000, those with the most setup slack first. A cell goes
to RVT where its path has the routed setup margin plus 25 ps, else to LVT
with 10 ps over it. After each batch, the cells on a path that fell under the
margin at SS, under the earlier worst hold at FF, or broke a slew or load
limit step back one flavor, half of them a round. The flavors share their
footprints, so the swap needs no new routing. Cells on the clock network,
on the reset trees and on the wires between the scan ports and their chains'
ends keep their flavor: the top times a scan port's functional budget from
the mean of its own flops, about 80 ps later than flat timing's mean of all
flops, and its reset paths run to lane pins whose views have no check. The
stage writes the SLVT cells that stay, by the units of their worst paths, to
``build/top/vt_kept.rpt``. A batch that still breaks an endpoint after its
rounds goes back to SLVT whole, and the stage ends there, since the later
batches have less slack. The stage reads the constraints only after it has
extracted the wires: the port budgets count from the register nearest the
mean clock arrival, chosen when the constraints are read, and chosen on
arrivals without wire delay it lay 10 ps early on eclk, so the stage spent
margin on the index inputs that the sign-off then missed (run top-17).

.. list-table:: Routed top (run top-18)
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS, extracted
     - +10.2 ps
   * - worst hold slack, extracted
     - +9.5 ps, at FF
   * - detailed-route violations
     - 0
   * - hold cells, share of standard-cell area
     - 3.16% (8,414 cells, 509.9 of 16,123.9 um\ :sup:`2`)
   * - SLVT share of cells
     - 2.35%, from 13.23% before the SLVT stage

These slacks are the flow's own report with the three corners loaded
together, and the hold-cell and SLVT shares come from ``make
hold-area-top``. They rest on typical-only SRAM views and are estimates. The
sign-off command's figures of each run are in its run record.

Hold cells by the paths they mend
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make hold-classes-top`` traces each hold cell to the pins it feeds and
sorts it by the class of path, then times hold again, one corner at a time,
with the hold cells' delay taken out. In run top-13, before the chains were
ordered by leaf and the memory ports counted from the lanes' registers,
hold cells took 9.65% of the area, 6.12% of it on scan shift paths and 2.67%
on memory-port paths.

.. list-table:: Hold cells of run top-18
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
     - share
     - endpoints failing without them, functional mode, SS / TT / FF
   * - memory-port paths
     - 3,238
     - 189.7
     - 1.18%
     - 0 / 0 / 0
   * - scan shift between flops
     - 1,734
     - 106.9
     - 0.66%
     - 23 / 84 / 261
   * - other functional paths
     - 3,436
     - 213.0
     - 1.32%
     - 24 / 38 / 156
   * - scan and functional loads
     - 6
     - 0.4
     - 0.00%
     -
   * - all
     - 8,414
     - 509.9
     - 3.16%
     -

Endpoints are sorted into the three classes of path only, so the cells that
feed both kinds of load have no endpoint count of their own. The functional
paths that fail by most without their hold cells (104.8 ps at SS) run from
eclk into hclk.

The memory-port hold cells are more than any corner needs: timed one corner
at a time without them, no memory-port path misses hold, and the worst input
keeps +93.3 ps at SS with them (run top-18). The layout's own checks set them, which time
the lanes by their views at the lanes' pins and keep the repair's hold
margin. In run top-15, whose layout counted every early check from the fast
corner's offsets, 5,970 cells sat on these paths.

Cell growth
^^^^^^^^^^^

``make cell-growth-top`` follows the top's cells from synthesis to the routed
database by origin and by the stage whose layout first holds them. In run
top-16 the 49,317 synthesized cells (9,314 um\ :sup:`2`) became 114,716
cells (16,520 um\ :sup:`2`) beside the blocks, fill and decap aside.

.. list-table:: Routed top by origin (run top-16)
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
     - share
   * - synthesized, unchanged or resized
     - 27,362
     - 3,115.0
     - 18.85%
   * - synthesized flops, swapped for scan flops
     - 21,733
     - 8,183.2
     - 49.54%
   * - row taps
     - 14,859
     - 433.3
     - 2.62%
   * - port buffers
     - 4,127
     - 361.0
     - 2.19%
   * - timing repair buffers and remapped gates
     - 9,555
     - 870.6
     - 5.27%
   * - slew, load and wire-length repair, long-wire buffers
     - 26,133
     - 2,568.0
     - 15.55%
   * - clock tree
     - 1,948
     - 415.4
     - 2.51%
   * - hold cells
     - 8,927
     - 564.1
     - 3.41%
   * - lockup latches and other inserted cells
     - 72
     - 8.8
     - 0.05%

In run top-15 the timing repair buffers were 26,872 cells (13.83% of the
area) and the slew, load and wire-length repair 14,088 cells (7.89%), since
the placer's own repair passes were kept. Slew and load repair now takes
more of the buffers, which the placer had left in place before, so the
repair buffers of every kind fell by 13%, from 40,960 to 35,688. The 222
synthesized cells that are gone were buffers removed or logic rebuilt by
repair. The hold-cell count here differs from the table above by the 18
delay cells that other repairs put in, which the hold-area count includes.

The taps are placed by the 30 um rule alone: 14,859 in 11,691 row pieces,
one in each short piece of a channel and spread evenly along the longer
ones, with the farthest point of a row piece 27.3 um from a tap of its own
row. In run top-15 the tap cell also served as the end cap, which gave
27,755 taps. Of the 14,859, 9,285 sit in the channels between lanes, staging
pairs and TLB columns, 1,854 in the west band and the east strip, and 3,720
in the open core.

.. list-table:: Synthesized top by unit (run top-16)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - of them storage
     - clock gates
     - area share
   * - tile reader
     - 6,527
     - 4,572
     - 4,304
     - 32
     - 16.7%
   * - tile stream slice
     - 7,592
     - 2,121
     - 2,116
     - 18
     - 12.8%
   * - shared TLB
     - 6,947
     - 1,658
     - 1,376 lookup tables
     - 49
     - 10.9%
   * - staging units, eight
     - 17,622
     - 9,264
     - 8,704
     - 64
     - 39.5%
   * - index FIFOs
     - 2,796
     - 1,264
     - 1,232
     - 16
     - 5.8%
   * - register ring
     - 2,546
     - 728
     - 320
     - 7
     - 4.2%
   * - walk queue
     - 2,074
     - 676
     - 624
     - 17
     - 3.8%
   * - dealer
     - 1,476
     - 794
     - 584
     - 12
     - 3.2%
   * - context table
     - 496
     - 336
     - 320
     - 16
     - 1.2%
   * - invalidate, walk port, tile queue, resets, scan and status
     - 1,241
     - 320
     - 208
     - 4
     - 2.0%
   * - all
     - 49,317
     - 21,733
     - 19,788
     - 235
     - 100%

Unnamed logic is given to the unit of the nearest named cells that it feeds,
so the tile reader's output select counts with the slice. Of the 21,733
flops, 17,204 hold FIFO and buffer words and 2,584 hold lookup tables in
flops, and 1,945 are control. Storage for the full rate, the staging write
FIFOs, the tile reader's FIFO and slice, and the index FIFOs, took 61% of the
top's synthesized area in run top-15, which supports that it, and not control
logic, sets the top's size. The shared TLB, walk queue, dealer and context table shrank
by 3,969 cells from run top-15, since their gated words need no hold
multiplexer.
