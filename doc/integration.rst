Carrollite-GDMA integration notes
=================================

You place Carrollite-GDMA (``gdma``) as one hard block. It contains eight
placed copies of the hardened lane ``gdma_lane``, one under each memory port,
and a top level with the staging SRAMs, the shared TLB, the tile reader and
the register ring stops. The chip carries 16 of these blocks, each serving a
quarter of one HBM3E stack. The ports, registers and their behaviour are
specified in Carrollite-GDMA interface. The sizes, budgets and floorplan are
derived in Carrollite-GDMA specification.

The hardened lane
-----------------

The lane is hardened once and placed as ``u_lane0`` to ``u_lane7``, each copy
R0 or MY and not rotated. It routes on M1 to M6, with its power grid on M6
and below, and the top reaches its supply pins with M7 straps. Its memory
port is on the south edge and the other ports on the north edge.

The lane's abstract (LEF, and Liberty for each corner) is delivered with the
block. You need it only if you time the block flat across its hierarchy or
rebuild the top. The block's abstract is enough to place and route the
chip around it.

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
the result on ``walk_clk`` for the IOMMU. The block's clock trees are built to
the insertion targets in Carrollite-GDMA specification, Clock trees, which
match the trees of the HBM controllers and the matrix fabric. Balance your
side of each synchronous interface against those targets. The port budgets
count from the mean clock arrival at the block's registers, so a tree of
yours that arrives earlier or later than the target moves time between the
two sides.

In scan shift all clock ports are driven at 10 ns from the tester, and
``hclk`` follows ``eclk`` through the divider's bypass, so ``walk_clk`` then
runs at the shift frequency.

Walk clock
^^^^^^^^^^

``walk_clk`` is ``hclk`` (500 MHz) forwarded on an output port alongside the
walk port. It is defined as a generated clock on the port itself, so the
block's timing includes the path from the divider to the pin. Walk-port data
are timed against ``walk_clk`` at the pin. Each side has 1.0 ns of the 2.0 ns
period:

* the block's outputs are valid at its pins within 1.0 ns after a rising
  ``walk_clk`` edge at the pin
* the IOMMU's outputs must be valid at the block's pins within 1.0 ns after
  that edge

Hold is checked with a minimum delay of 0 at the pins. Clock the IOMMU's side
of the walk port from ``walk_clk`` as it leaves the block, and account for the
wire between the two in the IOMMU's budget.

Resets
------

The three resets are asynchronous at the pin and synchronized inside each
partition. Registers reset synchronously, so the clocks of a domain and of
the crossings it takes part in must run while its reset is asserted.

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

At power-on, assert all three with the clocks running and release them in any
order. Each port behind a crossing waits until both halves are out of reset,
so the release order does not matter. ``idx_tready`` rises when the block is
ready, and the block accepts an index beat in the first cycle in which
``idx_tready`` is high. Drive ``mrst_n`` from the reset of the HBM3E
controllers' read ports, because reads accepted before ``mrst_n`` are not
counted after it.

Each reset can also be asserted alone while the others run. The exact rules
are in Carrollite-GDMA interface, Clocks and resets. What the rest of the chip
sees is listed below.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect on the chip
   * - ``erst_n``
     - Gathers in flight are lost and all translations are discarded. A tile
       beat that is being presented is held until accepted, and no further
       beat follows, so a tile can end without ``tile_tlast``. The matrix
       fabric must drop such a tile. The memory ports keep ``memL_rready``
       high and drain the reads they had issued. The walk port sends a sync
       before its first walk. Software must send the lost gathers again.
   * - ``mrst_n``
     - A read that had not fully returned becomes a failed row with
       cause 3 in its lane's fault record. The tile that holds it waits, and
       a replay reads it again.
   * - ``rrst_n``
     - A ring request in flight inside the block is dropped without a
       response. The requester must time it out and send it again.

Ports
-----

The budgets in Carrollite-GDMA specification, Port budgets, are your share of
each path. Your logic has that much of the period between its register and
the block's pin, for inputs and outputs alike. The walk port counts from the
``walk_clk`` pin and the other ports from the mean clock arrival at the
block's registers. A memory port counts from its lane's ``mclk`` pin, because
the registers behind it sit inside the lane and the top has no ``mclk``
register of its own; the lane's flops are clocked about 135 ps after that pin
at the slow corner. The minimum delay is 0 at all ports.

The block is timed with ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output. Drive each input at least that strongly, and keep the load on
each output at or below 5 fF, or place a buffer next to the pin.

The memory port of lane L (``memL_``) is on the south edge under lane L, and
the tile stream on the north edge, each lane's 128 bits above its staging
SRAMs. Route each memory port straight to its pseudo-channel's controller, so
that lane L reads only pseudo-channel L.

Walk port
^^^^^^^^^

The IOMMU must implement the walk port as specified in Carrollite-GDMA
interface, Walk port. These are the points that the IOMMU must get right:

* It accepts up to 8 walks outstanding, each under a separate walk ID, and may
  answer them in any order.
* It answers a sync request (type 1) only after it has answered all
  earlier requests, and then answers the sync with its walk ID and type.
* It holds a response while ``walk_rsp_ready`` is low. The port keeps it low
  during ``erst_n``.
* It reports a missing translation with the fault bit, and a page without
  read permission with the read bit clear.

After ``erst_n`` the block sends a sync with walk ID 0 before any walk, and
discards all walk responses until the sync's response arrives. The IOMMU
can therefore keep running across an ``erst_n`` of the block, and still
answer the walks sent before it.

Register ring
^^^^^^^^^^^^^

``ring_node`` is a static 4-bit strap. Tie it to the block's node number,
which must be unique on its ring. The block takes the request flits whose
``node`` field equals ``ring_node`` and passes all other flits on in one
``rclk`` cycle. It serves one request at a time and answers a request that
arrives while it is busy at once, with ``error`` set. Your ring master must
retry such a request.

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

If the PASID has no context number and all 16 are in use, the index stream
stalls until an invalidate releases one.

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

A page that faults again is recorded again. There is no way to abandon a
gather other than ``erst_n``, so a page that cannot be mapped needs a block
reset.

Invalidate and release a context
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

#. Change the mapping in the IOMMU.
#. Write ``INV_PASID``, and for one page ``INV_VPN_LO`` and ``INV_VPN_HI``.
#. Write ``INV_CMD`` with bit 0 set, bit 1 for one page, and bit 2 to release
   the context number when the invalidate is done.
#. Read ``INV_STATUS`` until bit 1 (done) is set. Bit 2 shows that the PASID
   had no context number, so there was nothing to invalidate.

A second ``INV_CMD`` while one is busy is ignored, so wait for done before you
start the next. Release a context only when none of its gathers is in flight,
for example after the last tile of its last gather has been taken.

Hand-off views
--------------

The Makefile builds the views below for both levels. Their paths will be
listed here once the targets exist.

.. list-table::
   :header-rows: 1

   * - view
     - ``gdma``
     - ``gdma_lane``
     - path
   * - GDS
     - merged layout
     - layout
     - planned
   * - LEF
     - abstract of the block
     - abstract of the lane
     - planned
   * - Liberty
     - one for each corner (SS, TT, FF)
     - one for each corner
     - planned
   * - netlist
     - routed Verilog netlist
     - routed Verilog netlist
     - planned
   * - SPEF
     - one for each corner
     - one for each corner
     - planned
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - planned

Status
------

Nothing is signed off yet. The RTL, synthesis, layout and sign-off runs have
not been done, so the figures in these notes and in the specification are
planning estimates. The SRAMs have a typical timing view only, so timing at
their pins stays an estimate, derated by 10%, even after sign-off. Until one
clean rebuild passes sign-off at both levels, each open item is listed with
its best figure in the sign-off pending list, and the README states that the
block is not signed off.
