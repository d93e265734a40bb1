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

   The routed top (run top-12), without the supply straps. Lanes are light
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
     - the repair on the routed layout (``eco.odb``), the final database,
       netlist, DEF and SPEF, and ``build/top/final.gds``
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

.. list-table:: Bands from south to north (run top-09)
   :header-rows: 1

   * - band
     - height (um)
   * - south strip, with the core margin, for the memory-port buffers
     - 6.21
   * - lanes
     - 167.40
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
     - 362.61

The width follows from 52% utilization, counting the lanes and SRAMs as
blocks and the taps of a first pass.

.. list-table:: Area at the first floorplan
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - 8 lanes of 56.16 x 167.40 um
     - 75,210
   * - 16 ``fakeram_256x128`` and 4 ``fakeram7_128x64``
     - 23,916
   * - top cells after synthesis
     - 8,910
   * - taps
     - 837
   * - core at 52%, 360.45 um high
     - 209,371, so 580.9 um wide

Lanes step by 67.824 um, a whole number of both the site (0.054 um) and the
M5 track pitch (0.048 um), so every copy keeps its pins on the top's tracks.
The channels between lanes are then 11.66 um, under the 12 um limit, and the
east strip matches them. The west band takes the rest of the width, 38.29 um,
and the die is 583.04 x 362.61 um.

Each staging pair sits at the edges of its lane, buffer 0 mirrored, so that
both pin edges face the staging channel of 22.7 um between them. The TLB
ways form two columns, the west one mirrored, with one channel width between
them, centred over the channel between lanes 3 and 4. Rows keep 2 um from
every block. The tap cell also serves as the endcap, so every short row piece
in a channel has a tap at both of its ends.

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

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - flops (top-12)
   * - 4L to 4L+2
     - lane L, ``eclk``
     - 1,908 each, inside the lane
   * - 4L+3
     - lane L, ``mclk``
     - 2,398, inside the lane
   * - 32 to 34
     - top, ``eclk``
     - 4,834 each
   * - 35
     - top, ``eclk``
     - 4,835
   * - 36
     - top, ``hclk``
     - 104
   * - 37
     - top, ``rclk``
     - 172

``make scan-sim-top`` shifts a pattern through all 38 chains of the routed
top, through the lanes' own netlists, and compares each chain with its
report. In run top-12 every chain passed at its reported length.

Placement
---------

After the first placement has ordered the chains, the ports are buffered and
the cells are placed again, driven by timing. Slew, load and fanout are then
repaired, setup is repaired by sizing and buffering, and the cells are
legalized. Timing is reported at the slow corner with the
functional mode's derates and uncertainties and ideal clocks.

.. list-table:: Placed top (run top-09)
   :header-rows: 1

   * - figure
     - value
   * - cells beside the blocks, taps included
     - 116,921
   * - their area
     - 14,582 um\ :sup:`2`
   * - worst setup slack
     - -50.7 ps
   * - total negative slack
     - -4.95 ns
   * - worst hold slack, ideal clocks
     - +25.7 ps
   * - global-route overflow
     - 0

Only the paths from ``tile_tready`` fail. After its 500 ps budget it selects
the shift of the 1,024-bit output FIFO, whose slices lie over the whole north
band, and its slack has moved between -15 and -66 ps from one netlist to the
next. Timed on the global routes, the worst path is the register hub's
response from the lanes (-103.5 ps). These figures rest on the lane's views of its placed database and on
typical-only SRAM views, so they are estimates.


Clock trees
-----------

The tree builder reads each lane's clock insertion from its timing view and
starts the lanes' clock pins early, so that the lanes' flops and the top's
come out level. The SRAM clock pins stay on the register tree, where they
are clocked with the flops around them (420 to 451 ps at the slow corner,
against flops at 428 to 448 ps in run top-12).

hclk comes from the divider's register through the AO22 gate. The tree
builder places the gate at the hclk flops, in the west band. After the tree
is built, the divider and the cells between it and the gate are moved beside
the gate, a buffer takes the divider's other loads (its scan successor), and
the divider is fed from the eclk net within 60 um of the gate whose arrival
puts the hclk flops nearest the mean of the eclk flops. The divider is a
``SDFHx4`` for a sharp edge into the gate.

.. list-table:: Clock insertion through the lanes, flat, run top-13
   :header-rows: 1

   * - clock
     - sinks
     - SS (ps)
     - FF (ps)
     - skew at SS (ps)
     - limit (ps)
   * - ``eclk``
     - 65,168
     - 340.9 to 403.8
     - 212.3 to 254.6
     - 62.9
     - 590, skew 100
   * - ``hclk``
     - 104
     - 429.3 to 442.0
     - 256.7 to 267.1
     - 12.7
     - 700
   * - ``mclk``
     - 19,184
     - 265.5 to 278.1
     - 160.8 to 173.1
     - 12.6
     - 590, skew 100

Within a lane the skew is at most 20.7 ps on ``eclk`` and 6.9 ps on
``mclk``.

Port budgets that start inside the lanes
----------------------------------------

The top has no register on ``mclk`` of its own, so the port-budget helper
would count the memory ports, and the scan ports of the lanes' ``mclk``
chains, from the ``mclk`` pin, about 300 ps ahead of the lanes' flops. Hold
repair then padded every memory-port input by about 200 ps. Once the tree is
built, the constraints count these ports from each lane's ``mclk`` pin, the
point of the tree nearest to the flops behind them, and a lane chain's scan
output from its lockup latch, which launches it.

Routing and repair
------------------

Placement keeps every port buffer but the clocks' from timing repair, which
otherwise takes out a port's own buffer where it is in the way, as it did on
``tile_tready`` in run top-12.

Hold repair after the tree may add up to 15% of the cells. After the tree
about 8,500 endpoints miss hold, mostly shift paths from flop to flop in the
top (up to 38 ps at the fast corner) and the memory-port inputs (65 ps at
the fast corner). The global route uses M2 to M7 for signals and M4 to M7
for clocks, with the layers' capacity reduced by 25% for the detailed
router. The routed layout is then repaired once more on its extracted wires,
at every corner, before the final extraction.

.. list-table:: Routed top (run top-13)
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS, extracted
     - +8.6 ps
   * - worst hold slack, extracted
     - +6.8 ps
   * - detailed-route violations
     - 0
   * - hold cells, share of standard-cell area
     - 9.65% (23,534 cells, 1,609.9 of 16,691.0 um\ :sup:`2`)
   * - SLVT share of cells
     - 11.92%

These slacks are the flow's own report with the three corners loaded
together; the sign-off figures are in the run record. They rest on
typical-only SRAM views and are estimates.
