Carrollite-GDMA integration notes
=================================

You place Carrollite-GDMA (``gdma``) as one hard block of 548.32 x 352.89 um.
It contains eight placed copies of the hardened lane ``gdma_lane``, one over
each memory port, and a top level with the staging SRAMs, the shared TLB, the
tile reader and the register ring stop. The chip
carries 16 of these blocks, each serving a quarter of one HBM3E stack. The
ports, registers and their behaviour are specified in Carrollite-GDMA
interface. The sizes, budgets and floorplan are derived in Carrollite-GDMA
specification. These notes tell you what you receive, how to connect and time
the block, and what is still open.

These notes describe release 1.2. Its measured figures come from the
layouts of runs lane-18 and top-27, which carry the window-hit counter and the
five mends below. Every measured figure below names the run that measured it, and
every figure that rests on the SRAMs' timing views is an estimate. The lane's outline is that of Carrollite-GDMA specification, RTL
freeze. The block is 0.8% wider than its frozen outline (548.05 um), within
the 1% that the outline allows, because the tile stream's register slice
came after the freeze.

Changes in release 1.2
----------------------

Release 1.2 adds a window-hit counter to each lane (``WINDOW_HITS``) and a
revision field to ``CONFIG``, as an ECO on the routed layouts of release 1.1
(see Carrollite-GDMA interface). It also mends five faults that software can
see: null indices no longer lower the throughput, an invalidate waits only
for reads under the translations that it removes, a ring request that
``erst_n`` cuts off is answered with ``retry``, ``STLB_HITS`` and
``STLB_MISSES`` count each lane request once, and a descriptor that ends a
packet without ``idx_tlast`` sets ``STATUS.malformed``. No start cell of
either level moved, and nothing changes at the block's boundary.

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - block and lane pins
     - none: the lane's abstract has the same 750 pins and 806 shapes, and
       the block's pins, outline and placement are frozen
   * - lane GDS and Liberty views (SS, TT, FF)
     - rebuilt from the ECO lane (run lane-18), with 4,437 more cells and
       its signal wires routed again; the timing arcs move, for example the
       setup of ``idx_data[17]`` at SS by +12.6 ps at the smallest slew, and
       the slowest staging output's clock-to-output at SS from 430.0 to
       513.7 ps at the lightest load
   * - scan chains
     - each lane's ``eclk`` chains hold 1,964, 1,963 and 1,963 flops (1,908
       each before), and chains 1 and 2 of every lane now shift out
       inverted; the top's ``eclk`` chains hold 16 more flops, and its chain
       32 now shifts out inverted
   * - block GDS, netlist and SPEF
     - rebuilt from the ECO top (run top-27), with 547 more cells and 18
       cells swapped to SLVT in place
   * - software
     - ``CONFIG`` bits 23:16 read 1; lane offset 0x24 (top addresses 0x424
       to 0x5E4) answers without error

The hardened lane
-----------------

The lane is a block of 52.272 x 157.68 um, placed as ``u_lane0`` to
``u_lane7``, each copy R0 or MY and not rotated. It routes on M1 to M6, with
its power grid on M6 and below, and the top reaches its supply pins with M7
straps. Its memory port is on the south edge and the other ports on the north
edge.

You need the lane's abstract only if you time the block flat across its
hierarchy or rebuild the top. The block's own netlist, GDS and parasitics are
enough to place, route and verify the chip around it.

Pins and edges
--------------

Every signal pin of the block is on M4 or M5, and the supply pins are the M7
straps (see Power).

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
   * - ``walk_``, ``walk_clk``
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

Route each memory port straight to its pseudo-channel's controller, so that
lane L reads only pseudo-channel L. ``ring_node`` is a static 4-bit strap.
Tie it to the block's node number, which must be unique on its ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - you provide
     - frequency
     - relation
   * - ``eclk``
     - the SoC PLL
     - 1.0 GHz
     - main clock
   * - ``mclk``
     - the HBM3E channel controllers, which share one clock
     - 1.0 GHz
     - asynchronous to ``eclk``
   * - ``rclk``
     - the register ring
     - 200 MHz
     - asynchronous

The block has no ``hclk`` input. It divides ``eclk`` by 2 itself and forwards
the result on ``walk_clk`` for the IOMMU.

Insertion delay
^^^^^^^^^^^^^^^

Insertion delay is measured from the block's clock pin to every flop and
SRAM clock pin, the lanes' flops included, midway between the early and late
arrival. Balance your side of each synchronous interface against the mean.
The trees were built to the limits in Carrollite-GDMA specification, Clock
trees (590 ps for ``eclk`` and ``mclk``, 700 ps for ``hclk``, at SS).

.. list-table:: Insertion delay on the layout of run top-27, timed flat (``make clock-report-flat-eco``)
   :header-rows: 1

   * - clock
     - sinks
     - SS, min / mean / max (ps)
     - TT, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - ``eclk``
     - 68,632
     - 329.8 / 377.7 / 411.7
     - 250.6 / 286.4 / 312.4
     - 205.3 / 235.4 / 257.8
   * - ``hclk``
     - 104
     - 520.4 / 534.3 / 541.7
     - 389.5 / 401.2 / 407.4
     - 316.0 / 326.3 / 331.9
   * - ``mclk``
     - 19,184
     - 244.7 / 253.6 / 261.6
     - 185.5 / 193.5 / 200.8
     - 151.8 / 159.7 / 166.7
   * - ``rclk``
     - 172
     - 149.2 / 153.8 / 160.8
     - 114.4 / 118.3 / 125.1
     - 95.1 / 98.8 / 105.2

The skew of ``eclk`` is 81.4 ps across the block and at most 20.7 ps within a
lane at SS, against limits of 100 ps and 80 ps. ``hclk`` arrives about 170 ps
after the ``eclk`` mean at SS, because the divider's own flop is clocked no
earlier than the earliest ``eclk`` sink. In scan shift ``hclk`` is ``eclk``
and arrives 367.7 to 389.0 ps at SS, near the ``eclk`` mean. The clock-tree reports of the hand-off set
give these figures, with the slew at the sinks, for the delivered layout.

Walk clock
^^^^^^^^^^

``walk_clk`` is ``hclk`` (500 MHz) forwarded on an output port beside the
walk port. It is defined as a generated clock on the port itself, with the
output of the divider's gate ``u_hclk_gate`` as its source, so the block's
timing includes the path from the gate to the pin. Walk-port data are timed
against ``walk_clk`` at the pin, and each side has 1.0 ns of the 2.0 ns
period.

* The block's outputs are valid at its pins within 1.0 ns after a rising
  ``walk_clk`` edge at the pin.
* The IOMMU's outputs must be valid at the block's pins within 1.0 ns after
  that edge.

Hold is checked with a minimum delay of 0 at the pins. Clock the IOMMU's side
of the walk port from ``walk_clk`` as it leaves the block, and count the wire
between the two in the IOMMU's budget. In scan shift ``hclk`` follows
``eclk`` through the divider's bypass, so ``walk_clk`` then runs at the shift
frequency.

Port budgets
------------

A budget is your share of the period between your register and the block's
pin, for inputs and outputs alike. The minimum delay is 0 at every port. The
block is timed with ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output. Drive each input at least that strongly and keep each output's load
at or below 5 fF, or place a buffer next to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - your budget
     - counted from
   * - index stream (``idx_``)
     - ``eclk``
     - 450 ps
     - the mean ``eclk`` arrival at the top's registers
   * - tile stream (``tile_``)
     - ``eclk``
     - 500 ps
     - the mean ``eclk`` arrival at the top's registers
   * - memory ports (``memL_``)
     - ``mclk``
     - 400 ps
     - the mean ``mclk`` arrival at the registers of lane L or at the top's
       lockup latches, whichever is tighter
   * - walk port (``walk_``)
     - ``walk_clk``
     - 1.0 ns
     - the ``walk_clk`` pin
   * - register ring (``ring_``)
     - ``rclk``
     - 2.5 ns
     - the mean ``rclk`` arrival at the top's registers
   * - scan, in shift mode
     - clock of each chain
     - 4.0 ns
     - the mean arrival of the chain's clock. The input of a lane's ``mclk``
       chain counts as the memory ports do, and the output of a lane chain
       from its lockup latch.

The registers behind a memory port sit inside its lane. The top's own
``mclk`` registers are the eight lockup latches of the lanes' ``mclk`` scan
chains, which open on the falling edge. The two references lie a few
picoseconds apart, so the delivered constraints count each memory port from
its lane's ``mclk`` pin by whichever of them makes the check harder.

.. list-table::
   :header-rows: 1

   * - delay
     - offset from the lane's ``mclk`` pin
   * - input ``-max``, output ``-min``
     - the later reference, plus 0.1 ps
   * - input ``-min``, output ``-max``
     - the earlier reference, less 0.1 ps

Your budget of 400 ps therefore holds from either reference. The lane's
reference is its mean insertion from the pin to its registers, read from the
lane's views (``gdma_lane_CORNER.clock``) at the slew on the pin. The
latches' reference is their mean falling-edge arrival less half the period,
which the constraints take from the timer. On the layout of run top-18, whose trees run top-19 keeps, the
latches lie 14.6 to 18.7 ps after the lanes' registers at SS and 3.5 to
7.3 ps after them at FF, as ``make flat-timing`` reads them.

The mean ``mclk`` arrival at a lane's registers is 253.6 ps at SS, 193.5 ps
at TT and 159.7 ps at FF over all lanes. The mean ``eclk`` arrival at the
top's own registers and SRAMs is 367.3 ps at SS, 278.6 ps at TT and 229.5 ps
at FF (``make clock-report-flat-eco`` on the layout of run top-27).

Walk port
^^^^^^^^^

The IOMMU must implement the walk port as specified in Carrollite-GDMA
interface, Walk port. These are the points that the IOMMU must get right.

* It accepts up to 8 walks outstanding, each under a separate walk ID, and may
  answer them in any order.
* It answers a sync request (type 1) only after it has answered all
  earlier requests, and then answers the sync with its walk ID and type.
* It holds a response while ``walk_rsp_ready`` is low. The port keeps it low
  during ``erst_n``.
* It reports a missing translation with the fault bit, and a page without
  read permission with the read bit clear.

After ``erst_n`` the block sends a sync with walk ID 0 before any walk, and
discards all walk responses until the sync's response arrives.

Register ring
^^^^^^^^^^^^^

The block takes the request flits whose ``node`` field equals ``ring_node``
and passes all other flits on in one ``rclk`` cycle. It serves one request at
a time and answers a request that arrives while it is busy at once, with
``error`` and ``retry`` set. A request that ``erst_n`` cuts off is answered in
the same way. Your ring master must retry such a request.

Resets
------

The three resets are asynchronous at the pin and synchronized inside each
partition that uses them. Registers reset synchronously, so the clocks of a
domain, and of every crossing it takes part in, must run while its reset is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - hold low for at least
   * - ``erst_n``
     - ``eclk``, ``hclk``
     - 20 ns (4 ``rclk`` cycles, which also covers ``eclk``, ``hclk`` and
       ``mclk``)
   * - ``mrst_n``
     - ``mclk``
     - 4 ns (4 cycles of ``mclk`` and of ``eclk``)
   * - ``rrst_n``
     - ``rclk``
     - 20 ns (4 ``rclk`` cycles)

At power-on, proceed as follows.

#. Start ``eclk``, ``mclk`` and ``rclk`` and assert all three resets.
#. Hold the resets for at least the times above with all clocks running.
#. Release them in any order. Each port behind a crossing waits until both
   halves are out of reset, so the order does not matter.
#. Wait for ``idx_tready``. The block accepts an index beat in the first
   cycle in which ``idx_tready`` is high.

Drive ``mrst_n`` from the reset of the HBM3E controllers' read ports, because
reads accepted before ``mrst_n`` are not counted after it. After ``erst_n``
the shared TLB clears its 128 sets and the walk port sends a sync before its
first walk, so the IOMMU can keep running across a reset of the block.

Each reset can also be asserted alone while the others run. The exact rules
are in Carrollite-GDMA interface, Clocks and resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect on the chip
   * - ``erst_n``
     - Gathers in flight are lost and all translations are discarded. A tile
       beat that is being presented is held until accepted, and no further
       beat follows, so a tile can end without ``tile_tlast``. The matrix
       fabric must drop such a tile. The memory ports keep ``memL_rready``
       high and drain the reads they had issued. A ring request being served
       is answered with ``retry``. Software must send the lost gathers again.
   * - ``mrst_n``
     - A read whose last beat had not yet left the lane's read-data FIFO
       becomes a failed row with cause 3 in its lane's fault record. The tile that holds it waits, and
       a replay reads it again.
   * - ``rrst_n``
     - A ring request in flight inside the block is dropped without a
       response, although its access may already have been made. The
       requester must time it out and send it again. Before you send a
       ``FAULT_POP`` again, read ``FAULT_INFO`` and ``FAULT_VPN``. If the
       oldest record has changed, the pop was done.

Scan
----

Scan shift runs with ``scan_mode`` and ``scan_en`` at 1 and every clock port
at 10 ns (100 MHz). ``scan_mode`` holds every synchronized reset released and
clocks ``hclk`` from ``eclk``, and ``scan_en`` opens every clock gate. Both
must be 0 in functional operation.

The block carries 38 chains on ``scan_in`` and ``scan_out``. Each chain holds
flops of one clock only. Each lane chain leaves its lane through a lockup
latch (``DLLx1``) on the chain's own clock, which the top adds between the
lane's ``scan_out`` pin and the port.

.. list-table:: Scan chains of the layout of run top-27
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
     - clock
     - flops
   * - 4L to 4L+2
     - chains 0 to 2 of lane L
     - ``eclk``
     - 1,964, 1,963 and 1,963 (chains 1 and 2 shift out inverted)
   * - 4L+3
     - chain 3 of lane L
     - ``mclk``
     - 2,398
   * - 32
     - top
     - ``eclk``
     - 5,369 (shifts out inverted)
   * - 33 to 35
     - top
     - ``eclk``
     - 5,368 each
   * - 36
     - top
     - ``hclk``
     - 104
   * - 37
     - top
     - ``rclk``
     - 172

The longest chain takes 5,369 shift cycles, 53.7 us at 100 MHz. The top's
chains are ordered by clock leaf after the trees are built, and the chain
report in the build folder gives that order. ``make scan-sim-top`` shifts a
pattern through all 38 chains of the routed netlist and compares each with
the report. In run top-27 all 38 chains passed at their reported lengths.
No test patterns are delivered.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at 0.7 V nominal and 0.63 V
at the SS corner. Its supply pins are the M7 straps, 0.544 um wide, which
repeat every 10.8 um for each net and run north to south across the core.
The M7 straps cross every lane and reach its M6 straps, so the lanes need no
connection of their own. Connect your grid to the M7 straps from above.

The sign-off drop analysis of the top feeds the grid along the whole length of
its M7 straps and assumes no bump pitch, so the drop from the chip's own bumps
and grid comes on top of the figures below.

Static IR drop is limited to 3% per rail in total, shared as 1% in each lane
and 2% at the top. The sign-off analysis measured 0.32% in the lane (run
lane-18) and 0.88% at the top (run top-27). The
analysis assumes 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_128x64``, 70 mW for the 20 SRAMs, as Carrollite-GDMA
specification, Power, states. Replace these with your memory compiler's
figures before you close the chip's grid. The block drew 221.0 mW
on the testbench's workload in run top-19, against 220.9 mW in release 1.1
and 225.1 mW in release 1.0.

SRAM timing views
-----------------

The kit's SRAMs (``fakeram_256x128`` and ``fakeram7_128x64``) have one typical
timing view, which serves every corner. Their delays therefore carry a 10%
early and late derate in place of the 5% that every other cell and net
carries. The derate is in the delivered constraints. Every slack that passes
through an SRAM pin is an estimate until real views of each corner replace
these.

The kit's SRAMs are abstracts without a layout. The block's GDS holds an
empty cell of each SRAM's name at its place, and you must merge the real
layouts before the chip's DRC and LVS.

Timing at hand-off
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top alone
     - flat across the hierarchy
   * - setup slack, SS, functional
     - +35.5 ps (run lane-18, SIGNOFF PASS)
     - +6.8 ps (run top-27, slack check)
     - +5.2 ps (run top-27)
   * - hold slack, SS / TT / FF, both modes
     - +31.4 / +18.3 / +9.7 ps (run lane-18, SIGNOFF PASS)
     - +24.2 / +15.1 / +9.4 ps (run top-27, slack check)
     - +24.5 / +15.3 / +9.5 ps (run top-27)
   * - hold buffers and delay cells, share of standard-cell area
     - 3.47% (run lane-18)
     - 3.20% (run top-27)
     -
   * - SLVT share of cells
     - 6.23% (run lane-18)
     - 2.50% (run top-27)
     -

The lane's figures and the top-alone slacks come from the sign-off runs, the
shares from ``make hold-area-lane-eco`` and ``make hold-area-top-eco`` and
the flat figures from ``make flat-timing-eco``. The hold reports of the hand-off set are
the flow's own and read slightly differently from the sign-off figures,
because the sign-off command extracts the wires itself.

Hand-off set
------------

``make handoff`` collects every delivered view into ``build/handoff``, and
``make handoff-eco`` does the same from the ECO layouts of release 1.2. It
builds what is out of date first, so it can run from a clean checkout. It
runs the reports on the routed databases and then writes the manifest. If a
report cannot be made, a file is missing or empty, or a stage was built from
sources other than the checkout, it stops with an error and leaves no set. A
check that fails, such as flat setup at SS, does not stop it. Its report is
delivered and ``STATUS`` shows the failure.

.. list-table::
   :header-rows: 1

   * - path in ``build/handoff``
     - contents
     - make target
   * - ``gds/gdma.gds``, ``gds/gdma_lane.gds``
     - merged layouts, with the lane's layout inside the block's
     - ``final-top``, ``final-lane``
   * - ``netlist/gdma.v``, ``netlist/gdma_lane.v``
     - routed netlists for timing and simulation, without fill, decap or tap
       cells and without supplies
     - ``handoff``
   * - ``netlist/gdma.lvs.v``, ``netlist/gdma_lane.lvs.v``
     - routed netlists for LVS, with every physical cell and the ``VDD`` and
       ``VSS`` connections
     - ``handoff``
   * - ``spef/gdma_C.spef``, ``spef/gdma_lane_C.spef``
     - extracted parasitics for corner C (SS, TT, FF)
     - ``final-top``, ``final-lane``
   * - ``constraints/gdma.func.sdc``, ``constraints/gdma.shift.sdc``,
       ``constraints/gdma_lane.func.sdc``, ``constraints/gdma_lane.shift.sdc``
     - constraints of each level in the functional and scan shift modes
     - ``handoff``
   * - ``constraints/lane_insertion.tcl``
     - reads the lane's insertion tables for the top's constraints
     - ``handoff``
   * - ``constraints/gdma.flat.sdc``
     - the lanes' crossing bounds, read after the block's constraints when
       you time the block flat
     - ``handoff``
   * - ``lane_abstract/gdma_lane.lef``, ``lane_abstract/gdma_lane_C.lib``,
       ``lane_abstract/gdma_lane_C.clock``
     - the lane's abstract, its timing view for corner C and its insertion
       table for corner C, written from the routed lane
     - ``final-views-lane``
   * - ``reports/hold/LEVEL_MODE_C.rpt``
     - hold of ``gdma_lane`` or ``gdma`` alone, with the lanes by their views,
       in mode ``func`` or ``shift`` at corner C: the worst slack, a
       histogram of the endpoints by slack in 10 ps bins and the worst 20
       paths of each clock group
     - ``handoff-hold``
   * - ``reports/hold/flat_MODE_C.rpt``
     - the same for the block timed flat across its hierarchy
     - ``flat-timing``
   * - ``reports/clock/clock_C.rpt``
     - clock trees at corner C, insertion of each clock from the block pin
       to every flop and SRAM clock pin, skew within each lane and across
       the block, and slew at the sinks
     - ``clock-tree-report``
   * - ``reports/hold_area_gdma.rpt``, ``reports/hold_area_gdma_lane.rpt``
     - hold buffers and delay cells as a share of the standard-cell area, and
       the SLVT share, on the routed databases
     - ``hold-area-top``, ``hold-area-lane``
   * - ``STATUS``
     - the exit code of each report step
     - ``handoff``
   * - ``MANIFEST``
     - every other file of the set
     - ``handoff``

The GDS holds the filler cells (``FILLER`` and ``FILLERxp5`` of all three Vt
flavours) that fill every row after routing, and the tap cells. It holds no
decap cells and no metal density fill, because the flow has no metal fill
step and the ASAP7 platform of the flow defines none. Add metal fill at chip
level if your process needs it.

ASAP7 has one set of extraction rules, so the three corners share one
extraction. The SPEF files of the three corners of a level are the same file,
and the manifest shows the same checksum for them. The corners differ in the
cells' timing views only.

The delivered constraints count port budgets from the mean clock arrival
with ``at_mean_arrival``, a procedure that the sign-off command provides
(``/opt/signoff/sdc.tcl``), and read the built trees when
``::clock_tree_built`` is set. Your timer needs that procedure, or you replace
each arrival with the figures in Port budgets. Once the tree is built, the
top's constraints also source ``constraints/lane_insertion.tcl``. It reads
the lane's insertion tables (``gdma_lane_CORNER.clock``) from the folder that
``LANE_VIEW_DIR`` names, ``lane_abstract`` in the set, and takes the ``mclk``
arrival at the lockup latches and at each lane's pin from the timer
(``report_arrival``). Run them from the set's top folder with
``SIGNOFF_CORNER`` or ``CORNER`` set to the corner that you time, or the slow
corner's references serve late checks and the fast corner's early ones.

Manifest
^^^^^^^^

``MANIFEST`` is a text file of tab-separated columns. The first line names
the columns, and each further line describes one file of the set, sorted by
path.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``sha256``
     - SHA-256 checksum of the file, in hexadecimal
   * - ``bytes``
     - size of the file
   * - ``commit``
     - ``git describe --always --dirty`` of the checkout that built the set,
       which ends in ``-dirty`` if files differed from the commit
   * - ``target``
     - the make target that made the file. ``handoff`` marks files that the
       hand-off target wrote itself or copied unchanged from the repository.
   * - ``path``
     - path of the file within ``build/handoff``

Before it writes the set, the target compares every source file that each
stage's stamp lists with the checkout, so the commit column holds for every
view in the set. ``sha256sum`` checks the set against the manifest, for
example ``cut -f1,5 MANIFEST | tail -n +2 | sed 's/\t/  /' | sha256sum -c``
inside ``build/handoff``.

``STATUS`` has the columns ``step``, ``exit`` and ``verdict`` for each report
step that may fail a check and still deliver its reports
(``flat-timing``, ``hold-area-lane``, ``hold-area-top``) and for the steps
that must pass (``handoff-hold``, ``clock-tree-report``).

Rebuilding the views
--------------------

Every stage reruns only when the content of its inputs changes, so a fresh
checkout with a kept ``build`` folder rebuilds nothing. The tools are listed
in the notes in ``tools/``.

.. list-table::
   :header-rows: 1

   * - command
     - rebuilds
   * - ``make final-lane final-views-lane``
     - the lane from synthesis to GDS, and its abstract and timing views
   * - ``make final-top``
     - the top from synthesis to GDS, on the lane's views
   * - ``make flat-timing``
     - the flat timing of both modes at three corners, one session each
   * - ``make handoff``
     - all of the above when out of date, then the reports and the hand-off
       set
   * - ``make signoff``
     - both levels rebuilt, the sign-off command on each and the project's
       own scripts

The wall times of a clean rebuild are these.

* ``make final-lane final-views-lane``: about 6 minutes at eight threads.
* ``make final-top`` after the lane: about 6 minutes at eight threads, and
  about 12 with the GDS merge (run top-14).
* ``make handoff`` on built layouts: about 6 minutes at four threads.

``make signoff`` of release 1.2 from an empty build folder took 15,331 s,
12,528 s of them in the top's sign-off at twelve threads, which needs about
24 GB of memory.

Set ``THREADS`` to what your machine can spare, for example ``make
THREADS=4 handoff``.

Software sequences
------------------

Register accesses are flits on the register ring. Registers and their
fields are listed in Carrollite-GDMA interface, Registers.

Start a gather
^^^^^^^^^^^^^^

#. Make sure the page tables of the PASID are in place in the IOMMU.
#. Send the descriptor beat with ``idx_tuser`` high. It carries the table
   base, the shard stride, the row pitch, the PASID, the index count and a
   gather tag.
#. Send ``ceil(count / 8)`` index beats, the last with ``idx_tlast``. The
   index at list position p must be a row number within shard p mod 8. Pad
   shards of unequal length with the null index ``32'hFFFFFFFF``.
#. Take the tiles from the tile stream. ``tile_tuser`` carries the gather
   tag and the row count, and bit 25 marks the gather's last tile.

If the PASID has no context number and all 16 are in use, the block takes the
descriptor and one more beat, and then holds ``idx_tready`` low until an
invalidate releases one.

Handle a fault and replay
^^^^^^^^^^^^^^^^^^^^^^^^^

A tile whose rows wait for a replay is held, and the tiles behind it wait in
order. ``STATUS`` bits 15:8 show which lanes have fault records.

#. For each such lane, read ``FAULT_INFO`` and ``FAULT_VPN``.
#. For cause 1 (translation fault), map the page in the IOMMU with read
   permission. Cause 2 (memory error) and cause 3 (read lost on a
   memory-port reset) need no mapping.
#. Write ``FAULT_POP`` and read the next record, until ``LANE_STATUS`` bit 1
   is clear.
#. If ``LANE_STATUS`` bit 4 is set, records were lost. Their rows are still
   replayed, but you must check the pages of the lane's open gathers
   yourself. Write 1 to the bit to clear it.
#. Write ``REPLAY`` of the lane.

A page that faults again is recorded again. A gather can be abandoned only
with ``erst_n``, so a page that cannot be mapped needs a block reset.

Invalidate and release a context
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

#. Change the mapping in the IOMMU.
#. Write ``INV_PASID``, and for one page ``INV_VPN_LO`` and ``INV_VPN_HI``.
#. Write ``INV_CMD`` with bit 0 set, bit 1 for one page, and bit 2 to release
   the context number when the invalidate is done.
#. Read ``INV_STATUS`` until bit 1 (done) is set. Bit 2 shows that the PASID
   had no context number, so there was nothing to invalidate. While you poll,
   serve fault records as in Handle a fault and replay, because a read under
   the invalidated translation can wait behind a tile that waits for a
   replay, and the invalidate is done only after that replay.

Under full-rate traffic on the invalidated context, a context invalidate
takes about 1,300 ``eclk`` cycles, against about 280 when the lanes make no
lookups. The shared TLB's sweep shares the ways' port with the lanes'
lookups, which miss on that context and are looked up again until the sweep
ends, and no walk fills the TLBs meanwhile. Invalidate between gathers where
you can.

A second ``INV_CMD`` while one is busy is ignored, so wait for done before you
start the next. Release a context only when none of its gathers is in flight,
for example after the last tile of its last gather has been taken.

Open items
----------

These items stand against the hand-off. The sign-off command reports none
of them, and ``signoff/pending`` holds one row, on a check that the command
does not make (the order of the ring stop's two synchronized inputs, which
the ring stop's own testbench covers).

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - release
     - Version 1.2 (runs lane-18 and top-27) is signed off: one clean
       ``make signoff`` with the release bars ended in SIGNOFF PASS at both
       levels, and the project's own scripts passed. Version 1.1 (runs
       lane-11 and top-18) is the previous release, and its GDS files are
       recorded by checksum.
   * - hold cells at the top
     - 3.20% of the standard-cell area (run top-27). The 3,238 memory-port
       hold cells are more than any corner needs when timed alone.
   * - size of the top
     - 49,312 synthesized cells of its own against a first plan of 18,000 and
       a ceiling of 36,000, mostly storage that the full rate needs. The plan
       is now 53,000.
   * - power feed
     - The top's drop analysis feeds the M7 straps along their length and
       assumes no bump pitch.
   * - SRAM views and layouts
     - Typical-only timing, assumed power and no layout (see SRAM timing
       views and Power).
   * - constraints
     - They need the sign-off command's ``at_mean_arrival`` procedure and the
       lane's insertion tables (see Hand-off set).
   * - mutants
     - Some mutants survive the testbench, all within the limits. Carrollite-GDMA
       specification, Mutants that the testbench lets through, lists each.
