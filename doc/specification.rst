Carrollite-GDMA specification
=============================

Carrollite-GDMA gathers 128-byte embedding rows for the matrix engines of an
inference accelerator. You send a descriptor and a list of 32-bit row indices
on the index stream. The block deals the indices to eight lanes, each lane
translates its row addresses and reads the rows from its HBM3E
pseudo-channel, and the rows are collected in staging SRAMs at the top. Each
finished 32 KB tile leaves on the 1,024-bit tile stream. The ports, registers
and their behaviour are specified in Carrollite-GDMA interface, and this page
does not repeat them.

This page describes release 1.2, which adds a window-hit counter to each
lane (see Coalescing window) and a revision field to ``CONFIG``, and mends
five behaviours of release 1.1: the order of null rows into staging, the reads
that an invalidate waits for, the ring stop's answer to an access cut off by
``erst_n``, the count of ``STLB_MISSES`` and the malformed flag of a packet
that a descriptor ends. The figures of synthesis, layout and sign-off on this
page are those of release 1.1.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It is a top level that holds eight placed copies of one hardened lane.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - SRAMs
     - signal layers
   * - lane
     - ``gdma_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - 27,000 each
     - none
     - M1 to M6
   * - top
     - ``gdma``
     - 1
     - 53,000 of its own
     - 16 ``fakeram_256x128``, 4 ``fakeram7_128x64``
     - M1 to M7

Data flow
---------

A gather is one packet on the index stream. The dealer sends the index at list
position p to lane p mod 8, together with a tile header for each tile of the
gather. Tiles are numbered by one running counter across gathers, and tile n
uses staging buffer n mod 2 in all lanes.

Each lane contains the units below, in the order in which a row passes
through them.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - index queue
     - takes dealt indices and keeps the indices of the two tiles in
       staging, for replay
   * - address generator
     - forms the 48-bit virtual row address with a pipelined multiply
   * - micro-TLB
     - 16 entries, fully associative, 4 KB pages, tagged with a 4-bit
       context number
   * - coalescing window
     - ``WINDOW_ENTRIES`` entries, one per open page, matched against each
       row and merged or allocated in one cycle
   * - read issue
     - one 4-beat AXI4 read per row, all on one ID, with an issue-order FIFO
       that holds each row's tile and slot
   * - memory port
     - the ``mclk`` side of the read port, with asynchronous FIFOs for AR
       and R
   * - staging writer
     - splits each 256-bit beat into two 128-bit words for the staging port,
       and writes null rows, the older tile's ahead of any read row of the
       newer tile
   * - completion tracker
     - a completion bit and an issued bit for each row slot of the two
       tiles in staging, the fault records and replay
   * - lane registers
     - status, fault and counter registers behind the register port

A window entry holds the virtual page, the context number, the physical page
once it is known, a state (translating, ready or faulted) and a count of open
rows. A row is open from the cycle it enters the window until its last word
is written to staging. A row whose page matches an entry joins that entry. A
row on a new page takes a free entry, or else the least recently used entry
with no open rows, and starts a micro-TLB lookup. When all entries have open
rows, the lane stops taking indices.

A lane starts tile u only when its rows of tile u-2 have all been written. The
data of an issued row can then be written as soon as they reach the head of
the in-order R FIFO, so a row held back by a fault does not block the rows
behind it.

At the top, each lane has a staging unit in the channel between its two
staging SRAMs. The staging unit holds a short write FIFO fed from the lane by
credits, writes the buffers, and performs the reads that the tile reader
asks for. A row is counted into its buffer only on ``stg_row_done``. The tile
reader starts a tile when all lanes have counted the rows that the tile
gives it, and reads word address k of all eight lanes together as beat k.

Throughput
----------

The target of 1,024 bits per ``eclk`` cycle is 128 bytes, one row per cycle
for the block. The rates below follow from it.

.. list-table::
   :header-rows: 1

   * - resource
     - load at full rate
     - derivation
   * - lane
     - one row every 8 cycles
     - 8 lanes share one row per cycle
   * - pseudo-channel read data bus
     - 4 of 8 cycles
     - a row is 4 beats of 256 bits, which is half the channel's peak
   * - lane staging port (``stg_``)
     - one word per cycle
     - a row is 8 words of 128 bits in 8 cycles
   * - staging SRAMs of a lane
     - both busy on each cycle
     - 128 bits written plus 128 bits read per cycle, against 2 single-port
       SRAMs of 128 bits
   * - tile stream
     - one beat per cycle
     - a tile is 256 beats, and each lane fills its 32 rows in 256 cycles
   * - index stream
     - one beat in 8 cycles, plus a descriptor per gather
     - a beat carries one index for each lane

One ``fakeram_256x128`` holds 256 words of 128 bits, which is 32 rows, so it
holds one lane's share of a 256-row tile. Two of them per lane
double-buffer the tiles.

The staging has no spare bandwidth, so a cycle lost on either side cannot be
made up. Three rules keep both SRAMs busy in steady state:

* Each lane keeps enough reads outstanding that its next word is waiting when
  its buffer is released (see Outstanding reads).
* All reads of a lane use one ID. The data return in issue order, and a
  row of the next tile cannot arrive ahead of the last row of the current
  one.
* Tile completion is signalled early by the depth of the pipeline that
  carries it, so the tile reader can start a tile in the cycle after its last
  word is written. Buffer release is made inside the staging unit that
  performs the reads, so a writer can write a buffer in the cycle after its
  last read.
* A null row needs no read, so the staging writer keeps the null rows of
  both tiles in staging as one bit for each slot and writes them in tile
  order. A null row of the older tile goes ahead of any read row of the
  newer tile. A null row of the newer tile waits until the older tile is
  written or a read of the newer tile heads the issue order, because the
  staging unit holds every word behind one for a buffer that the tile reader
  has not released. The completion tracker counts a row two cycles after its
  last word, so the writer takes the older tile as written from the last word
  of its last good row. A newer tile of null rows then follows in the next
  cycle, which keeps the rate where one lane's shard is padded for a long
  stretch. The window never stalls for null rows.

Two conditions keep these signals safe when the tile stream or the memory
stalls, because a read could otherwise overtake its write, or a write its
read.

* The tile reader asks for an SRAM read only when its output stage has space
  reserved for the beat. A stall on ``tile_tready`` then stops the reads, and
  the release follows the reads actually made.

The tile reader's output FIFO of four beats feeds a register slice of two
beats in the north band. Every ``tile_`` output leaves a slice register through
its port buffer only, and ``tile_tready`` reaches only the slice's two clock
gates and valid flags, so the 500 ps budgets at the port do not meet the
1,024-bit FIFO's select logic. The reader takes a beat from the FIFO on the
slice's registered ready, and the slice's second register holds a beat that
arrives while the output waits, so the stream keeps one beat per cycle under
backpressure. The slice adds one cycle from an SRAM read to the port.

* Completion is signalled early only when all the words still missing from
  the tile are already in the write FIFO and will be written within the read
  latency.

A lane can send a staging word on each cycle only if each credit returns
within 8 cycles of its word, because it holds 8 credits. The loop through the
port registers at both ends and the write FIFO must close within those 8
cycles.

The testbench measures the throughput over a sustained workload, from the
first tile beat to the last, and prints it as
``FIGURE row_bits_per_cycle``. The pass mark is 1,024.

Outstanding reads
-----------------

At one row every 8 cycles, a lane needs L / 8 reads in flight to cover a
round-trip latency of L cycles. A lane keeps at most 32 reads outstanding,
which covers 32 x 8 = 256 cycles. The guaranteed full-rate bound is a
round-trip latency of 200 cycles at the memory port. The remaining
56 cycles are left for the two asynchronous crossings, the staging write and
variation in the latency. The issue-order FIFO therefore has 32 entries.

Coalescing window
-----------------

``WINDOW_ENTRIES`` is the parameter that moves the lane's size most. It is
planned at 24 and may be set from 16 to 32. It is set once, after the first
synthesis, to the value that brings the lane nearest 27,000 cells.

An entry holds about 80 flops (virtual page 36 bits, context 4, physical page
28, state 2, open-row count 7 and its age for the least recently used choice)
and a 40-bit comparator. This is roughly 250 cells (estimate), so the range of
16 to 32 moves a lane by about 2,000 cells either way from 24. The open-row
count needs 7 bits because a lane has at most 64 open rows, its share of the
two tiles in staging.

An entry keeps its translation after its rows are written, and is reused
least recently used first. Full rate therefore holds while a lane's open
gathers span no more pages than the window has entries. With more pages than
that, entries are taken back and rows wait on lookups, so the rate falls. The
lane cannot deadlock, because an entry frees once its rows are written.

The match-and-allocate step is a single-cycle loop through all entries. It
uses most of the period and most of the SLVT allowance of the lane. The
window therefore registers each row's hit before the lane registers count it
in ``WINDOW_HITS``, so the loop drives one flop and not the counter.

Translation
-----------

A micro-TLB entry holds a valid bit, the virtual page (36 bits), the context
number (4) and the physical page (28), 69 bits in all. Only translations with
read permission are filled. The micro-TLB has 16 entries, so it holds
1,104 flops.

The micro-TLB is replaced in fill order. A 4-bit fill pointer is cleared by
``erst_n`` and steps by one, from 15 back to 0, on each fill, and a fill
writes the entry at the pointer whether it is valid or not. The first 16
fills after reset therefore take entries 0 to 15, and each later fill
replaces the entry filled 16 fills before it, however often that page has
hit. Only a translated response to the lane's own request fills an entry,
and not when a matching invalidate reaches the lane in the same cycle. A
fault or a retry fills nothing and leaves the pointer. An invalidate clears
every matching entry and leaves the pointer, so a freed entry is filled
again only when the pointer reaches it. Which rows look the micro-TLB up,
and which lookups count as misses, is given in Carrollite-GDMA interface,
Translation in a lane. The window keeps each translation until it reuses
the entry, so the micro-TLB serves only pages that the window has dropped or
left stale.

A micro-TLB miss goes to the shared TLB at the top. The shared TLB has 512
entries in 4 ways of 128 sets, one ``fakeram7_128x64`` for each way. The set
index is bits 6:0 of the virtual page, and the tag is the remaining 29 bits.
The top maps each PASID to a 4-bit context number in a 16-entry context
table, and both TLBs are tagged with that number, which keeps an entry within
one 64-bit word.

.. list-table:: Shared-TLB entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 29:1
     - tag (virtual page bits 35:7)
   * - 33:30
     - context number
   * - 61:34
     - physical page (physical address bits 39:12)
   * - 62
     - read permitted
   * - 63
     - unused, written 0

A context number is reused only after all its entries have been invalidated.
A shared-TLB miss becomes a walk request on the walk port, and the response
fills the shared TLB and the micro-TLB or reports a fault.

A micro-TLB miss that hits the shared TLB returns in 7 cycles without
contention. The path crosses the lane boundary twice around the SRAM read.

.. list-table:: Miss path
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 1
     - lane
     - micro-TLB miss registered at the lane's north edge
   * - 2
     - top
     - request carried to the shared TLB and registered
   * - 3
     - top
     - round-robin arbitration over 8 lanes and the fill port, SRAM address
       set up
   * - 4
     - top
     - SRAM read and 4-way tag compare, hit registered
   * - 5
     - top
     - response carried toward the lane and registered
   * - 6
     - lane
     - response registered at the lane's north edge
   * - 7
     - lane
     - micro-TLB filled and window entry made ready

Cycles 2 and 5 carry the longest single-cycle wires of the block, from the
shared TLB to lanes 0 and 7. This is why the shared TLB sits in the centre
(see Floorplan).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - what it clocks
   * - ``eclk``
     - port ``eclk``, from the SoC PLL
     - 1.0 ns
     - everything not listed below
   * - ``hclk``
     - ``eclk`` divided by 2 in the top, generated on the output pin of the
       divider's gate (``u_hclk_gate`` in ``gdma_clock_div2``)
     - 2.0 ns
     - the walk-port logic of the shared TLB
   * - ``walk_clk``
     - ``hclk`` forwarded, generated on the output port ``walk_clk``
     - 2.0 ns
     - the IOMMU side of the walk port
   * - ``mclk``
     - port ``mclk``, from the HBM3E controllers
     - 1.0 ns, asynchronous to ``eclk``
     - the memory ports of the lanes
   * - ``rclk``
     - port ``rclk``
     - 5.0 ns, asynchronous
     - the register ring

``hclk`` and ``eclk`` are timed both ways as synchronous clocks. ``eclk``
crosses to ``mclk`` and to ``rclk`` only through the synchronizer and FIFO
wrappers, and each such crossing is bounded by ``set_max_delay`` of 1.0 ns
on the data path.

.. list-table:: Uncertainty
   :header-rows: 1

   * - clock
     - setup
     - hold
   * - ``eclk``, ``mclk``
     - 30 ps
     - 10 ps
   * - ``hclk``, ``walk_clk``
     - 60 ps
     - 10 ps
   * - ``rclk``
     - 150 ps
     - 10 ps

All modes and corners are timed with a 5% early and late derate on cells and
nets. The SRAMs have a typical view only, so they take 10%, and any figure
that rests on their timing is an estimate. Timing is checked at SS, TT and
FF, flat across the hierarchy.

Clock trees
^^^^^^^^^^^

Insertion delay is measured from the block's clock pin to the flop or SRAM
clock pin.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - ``eclk`` and ``mclk`` insertion delay
     - 590 ps
   * - ``hclk`` insertion delay
     - 700 ps
   * - skew within a lane
     - 80 ps
   * - skew across the block
     - 100 ps

These limits match the trees of the HBM controllers and the matrix fabric.
The estimate at planning is 430 to 545 ps of ``eclk`` insertion at lane
flops, which leaves little room. ``hclk`` starts at the divider output, one
flop and one gate behind ``eclk``, so it arrives late against ``eclk`` and
paths from ``eclk`` into ``hclk`` need hold padding. The walk-port logic is
placed in the west band beside the divider, so that those paths stay few and
short. The path from the divider's clock pin to the ``hclk`` flops is kept to
one inverter into the gate and one buffer level below the gate's root, so
that ``hclk`` arrives within 600 ps at SS and a later ECO keeps 100 ps of its
limit.
The staging SRAM clock pins also arrive late against the lanes, and their 10%
derate adds to the hold margin needed at their inputs.

Floorplan
---------

Rows flow north, from the memory ports through the lanes and the staging to
the tile stream.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south strip, about 6 um
     - memory-port buffers between the die edge and the lanes
   * - lane row
     - eight lanes of 53 x 160 um, lane 0 at the west, in channels of 12 um
       or less, each copy R0 or MY and not rotated
   * - staging row
     - each lane's two ``fakeram_256x128`` side by side above it, pin edges
       facing the lane's staging channel between them
   * - shared-TLB cluster
     - the four ``fakeram7_128x64`` in a 2 x 2 cluster above the staging
       pairs of lanes 3 and 4, with the lookup and fill logic
   * - west band
     - dealer, walk port, ``hclk`` divider, ring stops, reset synchronizers
       and scan ports
   * - north band
     - the tile stream's register slice, each lane's 128 bits straight above
       its staging pair

Sizes
^^^^^

The estimates take an average ASAP7 cell of about 0.18 um\ :sup:`2`. A lane
of 27,000 cells is then about 4,900 um\ :sup:`2` of cells, which needs about
8,450 um\ :sup:`2` at 58% utilization. A lane of 53 x 160 um
(8,480 um\ :sup:`2`) meets this with the required 1:3 outline.

The die follows from 52% utilization at the top, counting lanes and SRAMs as
blocks.

.. list-table::
   :header-rows: 1

   * - item
     - area (um\ :sup:`2`)
   * - 8 lanes of 53 x 160 um
     - 67,840
   * - 16 ``fakeram_256x128`` of 16.72 x 84.0 um
     - 22,472
   * - 4 ``fakeram7_128x64`` of 16.72 x 21.6 um
     - 1,445
   * - 53,000 top cells at 0.18 um\ :sup:`2`
     - 9,540
   * - total
     - 101,297
   * - die at 52%
     - about 194,800, so about 550 x 355 um

Across, the lane row takes 8 x 53 + 7 x 12 = 508 um, and the west band takes
the remaining 40 um or so. Up the die, the south strip (6 um), the lanes
(160 um) and the staging row (84 um) leave about 80 um for the halos, the
shared-TLB cluster (about 45 um tall) and the north band. Two staging SRAMs take
33.4 um of a lane's 53 um, which leaves about 19.6 um between them for the
staging unit. The first plan counted 18,000 top cells and gave about 550 x
330 um; the outline measured at the RTL freeze is given below.

The fakeram macros block M1 to M4 and have all their pins on one edge in M4,
so each pair is placed with one copy mirrored and the pin edges facing the
logic that drives them. Lane-to-top signals run up the channels and over the
SRAMs on M5 to M7. The stock tap placement leaves rows narrower than about
14 um beside a macro without taps, so the floorplan script places the taps in
the 12 um channels itself, or blocks those rows.

Pins
^^^^

Ports of the top are placed as follows:

* index stream, walk port, register ring, scan, ``rclk`` and the resets on the
  west edge
* tile stream on the north edge, each lane's 128 bits above its staging pair
* memory port of lane L on the south edge, under lane L
* ``eclk`` and ``mclk`` on the south edge, midway along the lane row

A lane has 316 pins on its south edge (the memory port) and 432 on its north
edge. Placed on alternate M5 tracks (0.096 um), they take 30.3 um and
41.5 um of the 53 um edge.

Port budgets
------------

A budget counts from the mean clock arrival at the registers, except the
walk port, which counts from the ``walk_clk`` pin. The registers behind a
memory port, and behind the scan input of a lane's ``mclk`` chain, sit inside
the lane, and the top's own ``mclk`` registers are the eight lockup latches
of the lanes' ``mclk`` chains. Once the tree is built, these budgets count
from the lane's ``mclk`` pin, by the lane's registers or the latches,
whichever makes the check harder. A lane chain's scan output counts from the
lockup latch that launches it. The minimum delay is 0
at all ports. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF.

.. list-table:: Top ports
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - index stream (``idx_``)
     - ``eclk``
     - 450 ps
   * - tile stream (``tile_``)
     - ``eclk``
     - 500 ps
   * - memory ports (``memL_``)
     - ``mclk``
     - 400 ps
   * - walk port (``walk_``)
     - ``walk_clk``
     - 1.0 ns
   * - register ring (``ring_``)
     - ``rclk``
     - 2.5 ns
   * - scan (``scan_``), in shift mode
     - clock of each chain
     - 4.0 ns (the tester strobes at 40% of the shift period)

The lane's budgets come from the top's floorplan. Lane ports are
registered at both ends.

.. list-table:: Lane ports
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - left inside the lane
   * - north-edge ports (``idx_``, ``tlb_``, ``stg_``, ``reg_``, ``top_active``,
       ``lane_active``, ``scan_``)
     - ``eclk``, and ``mclk`` for scan chain 3
     - 600 ps
     - 400 - 30 = 370 ps
   * - memory port (``mem_``)
     - ``mclk``
     - 450 ps
     - 1,000 - 450 - 30 = 520 ps

The 1.0 ns cycle of a north-edge path is split as 600 ps at the top and
400 ps in the lane. The top's 600 ps covers its register's clock-to-output,
up to about 250 um of wire on M5 to M7 with repeaters (lane 0 or lane 7 to
the near side of the shared-TLB cluster), and a margin for skew. The lane
keeps 400 ps less the 30 ps uncertainty for its path between pin and
register. The memory port's 450 ps is the top's 400 ps plus 50 ps for the
buffers in the south strip.

Paths from the west band to lanes far from it (the dealer and the ring stops
to lanes 4 to 7) are longer than 250 um, so the top gives them a register
stage on the way. The valid/ready and request/response protocols of those
ports absorb the extra cycle. The ``tlb_`` ports take no extra stage, because
the miss path is fixed at 7 cycles.

Power
-----

Static IR drop is at most 3% per rail in total. Because the drops of the two
levels add, the budget is shared as 1% in each lane and 2% at the top. The
drop analysis takes 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_128x64``, 70 mW for the 20 macros. Most of it sits in the staging
row, 8 mW above each lane.

The lane's power grid stays on M6 and below, and the top reaches the lane's
supply pins with M7 straps. The top's supplies are fed at bump sites on a
regular pitch, not over each strap.

Clock gating
^^^^^^^^^^^^

Words that are written far less often than once a cycle sit behind
integrated clock gates (``gdma_clock_gate``), so their flops are clocked
only on a write. At the top these are the shared TLB's request entries,
walk-slot numbers, lane responses, invalidate copies and fill capture, the
walk queue's slot requests, slot answers and request word, the context
table's PASIDs, the dealer's row bases, descriptor fields, base sum and
tile size, and the register block's counters, invalidate registers and
access words: 3,125 of the 4,025 flops of these five units, behind 100
gates. Each gate's enable is exactly the word's write condition, and a
register with a reset also opens its gate while the reset is asserted, so
every register holds the same value in every cycle as it would on a free
clock. The gates take ``scan_en`` from the top's port, like the FIFOs' gates,
so the chains shift through them. Pipeline stages, state and the register
block's ``answer_data``, which loads every cycle, stay on the free clock.

The FIFO and staging words were gated from the start. On the workload the
registers of the five units drew 4.66 mW on a free clock and draw 1.08 mW
behind their gates, which add 0.09 mW (runs top-15 and top-16).

Area and cell budgets
---------------------

.. list-table::
   :header-rows: 1

   * - budget
     - lane
     - top
   * - starting utilization
     - 58%
     - 52%
   * - hold buffers and delay cells, share of standard-cell area on the
       routed database
     - 8%, about 390 um\ :sup:`2`
     - 10%, about 320 um\ :sup:`2`
   * - SLVT share of cells
     - 25%, about 6,750 cells
     - 25%, about 4,500 cells
   * - cells (estimate)
     - 27,000
     - 53,000 of its own, 283,000 with the lanes

The hold-buffer areas are taken from the estimated cell areas above. Hold
costs data-path area against these caps, mostly on shift paths that have no
logic between flops and on paths into ``hclk`` and the SRAMs.

.. list-table:: Cell counts after synthesis
   :header-rows: 1

   * - level
     - planned
     - measured
   * - ``gdma_lane``, one copy
     - 27,000
     - 28,731
   * - ``gdma``, own logic
     - 18,000, now 53,000
     - 49,317
   * - ``gdma`` with eight lanes
     - 234,000, now 283,000
     - 279,165
   * - ``WINDOW_ENTRIES``
     - 24
     - 16

``WINDOW_ENTRIES`` was set to the value that brings the lane nearest
27,000 cells: 16, 24 and 32 entries gave 28,725, 33,194 and 37,859 cells.
The top's own logic came out at 2.9 times the first plan of 18,000 cells and
over the ceiling of 36,000 that the limits derive from it, and the plan is
now 53,000. A count by unit (Carrollite-GDMA top layout, section Cell growth)
shows why: 19,748 of the top's 21,733 flops hold data words or lookup tables,
and the storage that the full rate needs takes 61% of the synthesized area.
That is the staging write FIFOs (eight entries of 128 bits for each lane), the
index FIFOs in front of the lanes, the tile reader's four words of 1,024 bits
and the tile stream's register slice of two more. The first plan counted
none of these words. No function was cut or padded to move these counts.

RTL freeze
^^^^^^^^^^

The RTL is frozen. Later changes need a reason from a report, a review
finding or a failing test, named in their commit. Release 1.2 changes the
frozen RTL by one ECO at both levels: the window-hit counter of the lane, the
revision field of ``CONFIG`` and the five mends listed at the top of this page.
The outline follows from the frozen netlists at the starting utilization.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - area counted (um\ :sup:`2`)
     - starting utilization
     - die (um)
   * - ``gdma_lane``
     - 28,731
     - 4,508 of cells and 50 of taps
     - 58.00%
     - 52.272 x 157.68
   * - ``gdma``
     - 49,391 of its own
     - 8,897 of cells, 806 of taps and 89,854 of blocks
     - 52.00%
     - 548.05 x 352.89

The tile stream's register slice came after the freeze, for the flat timing
miss on the tile outputs, and took the top to 53,360 cells. The clock gates
of release 1.1 replaced the hold multiplexers of the gated words and took it
to 49,317 cells, and the taps placed by their 30 um rule alone take less
area than the end caps did. The die is now 548.32 x 352.89 um, 0.05% wider
than the frozen outline and within the 1% that the outline allows.

The lane's core is its cell and tap area over 0.58, and the die is 1:3 with
margins of 0.864 um at the sides and 1.08 um at the ends, rounded to whole
steps of the site, track and row grids. The top's height is the stack of the bands in the
floorplan, and its width follows from 52%, counting the lanes and SRAMs as
blocks. Both are computed by the floorplan scripts, which print the figures
above.

Faults and replay
-----------------

For each of the two tiles in staging, a lane keeps a completion bit and an
issued bit for each row slot. The issued bit is set when the row's read is
issued and cleared when the read fails. The completion bit is set when the row
is written with ``stg_row_done``. A failed row therefore has both bits
clear.

A translation fault leaves the row in its window entry, in the faulted state.
Rows that later arrive for the same page join the entry, so one fault is
reported once. On a replay, the lane looks up each faulted page again, and
reads again only the rows whose two bits are both clear, oldest tile first.
A row whose read is still in flight is therefore not read twice, and its
late data cannot land in a buffer that has since moved on to a later
tile.

An AXI error response and the loss of reads on an ``mclk`` reset fail rows
in the same way, and replay reads them again.

Invalidate
----------

Each lookup and walk carries the invalidate epoch in which it started, and a
response from an older epoch is not installed, so its entry translates again.
The epoch is one bit wide, because an invalidate completes only after all
lookups and walks of the previous epoch has returned, and a second command is
ignored while one is busy.

A context invalidate sweeps all 128 sets of the shared TLB and clears the
matching ways. A lookup on the invalidated context or page that is made while
the sweep runs is treated as a miss, even where it would hit a set that the
sweep has not reached yet. Such a hit would carry the new epoch and would
otherwise be installed. The sweep and the lanes' ``tlb_inv_done`` together
decide when ``INV_STATUS.done`` is set.

A lane marks, one cycle after the invalidate, each row slot whose read is in
flight under a window entry that the invalidate left stale. Such an entry
issues no read until it is translated again, so the marks are exactly the
reads under the removed translations. The lane answers ``tlb_inv_done`` when
no mark is left, or when every read issued before the invalidate has retired.
Only one invalidate is in a lane at a time, and an RTL assertion holds this.

The shared TLB counts a lane request once, by its first lookup. A request
that finds every walk ID in use goes back to pending and is looked up again,
and a flag for each request entry keeps those lookups out of the counters.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domains
     - crossings it takes part in
   * - ``erst_n``
     - ``eclk``, ``hclk``
     - ``eclk`` to ``mclk`` in each lane, ``eclk`` to ``rclk`` at the top,
       lane to top
   * - ``mrst_n``
     - ``mclk``
     - ``eclk`` to ``mclk`` in each lane
   * - ``rrst_n``
     - ``rclk``
     - ``eclk`` to ``rclk`` at the top

Each reset is asynchronous at the pin and is synchronized in each partition
that uses it. Registers reset synchronously from their domain's synchronizer,
because no ASAP7 scan flop has an asynchronous reset. Each reset is also
synchronized into the other domain of each crossing it takes part in, and
resets both halves of that crossing. The port behind a crossing holds its
valid and ready low until a handshake shows both halves out of reset. Between
lane and top, that handshake is ``top_active`` and ``lane_active``. The rules
that you see at the ports are in Carrollite-GDMA interface, Clocks and
resets.

The memory port is the one exception to resetting both halves. Its AR output
register, its count of outstanding reads and its R drain are reset by
``mrst_n`` only. An ``erst_n`` alone would otherwise withdraw ``ARVALID`` from
a running memory controller. A read presented when ``erst_n`` asserts is
therefore held until it is accepted, and the returns of all reads issued are
counted off and discarded. After an ``mrst_n`` alone, the ``eclk`` side
retires all outstanding reads as failed.

After ``erst_n``, the shared TLB clears all 128 sets before any lookup, and
the walk port completes its sync before any walk. Without the clear, old
translations would survive in the SRAMs and serve a new PASID that is given
the same context number. Without the sync, a response to a walk sent before
the reset could be taken as the answer to a new walk with the same ID.

A walk request that is being presented when ``erst_n`` asserts stays until
the IOMMU takes it, because the IOMMU is not reset with the block. That rule
holds only while ``rrst_n`` is high. With the ring in reset as well, as at
power-up, the whole block is in reset and the port drops its request, since
its registers start at random values and could otherwise present a
well-formed request ahead of the sync.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC name
     - conditions
   * - functional
     - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - scan shift
     - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1, all clock ports at 10 ns,
       ``hclk`` taken from ``eclk`` through the divider's bypass

Clock gates are ICG cells behind a wrapper, with ``scan_en`` on their test
enable. The reset synchronizers hold all registers out of reset while
``scan_mode`` is high.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - ``eclk``
     - ``hclk``
     - ``mclk``
     - ``rclk``
     - total
   * - lane
     - 3
     - 0
     - 1
     - 0
     - 4
   * - top, own flops
     - 4
     - 1
     - 0
     - 1
     - 6

The top's ports carry 8 x 4 + 6 = 38 chains. A chain holds about 2,500 flops
and shifts in 25 us at 100 MHz. A chain holds flops of one clock only and
does not end on the first stage of a synchronizer. Where a chain leaves a lane,
or passes from one top-level domain's flops to another's, it goes through a
lockup latch. Chains are stitched by location after the first global
placement, which keeps shift paths short.

Verification
------------

The top-level testbench is written from this page and Carrollite-GDMA
interface, by someone other than the RTL's author, and is self-checking. It
tests the lane where it stands. Each reset is tested alone in mid-traffic,
with an access in the first cycle after it ends. The replay and invalidate
rules are model-checked before the window RTL is written, in one model of
the messages (``model/messages.m``) and one of the lane pipeline, cycle by
cycle (``model/lane_pipeline.m``). ``make model`` runs both. Their sizes,
results, the rules that their writer had to decide and what they leave out
are in Protocol models. One rule came from them: after
``erst_n`` no walk is sent until the walk port's sync has been answered. The
runs that cover each review finding are listed in Carrollite-GDMA design
review.

The latency run times eight rows on a page that lane 0 has translated and
eight whose page misses the micro-TLB and hits the shared TLB, each from the
last index beat to the read's address handshake on ``mem0_``. A lane issues
its reads on a cadence of a few cycles, so the run starts sample i on an
``eclk`` cycle that is i modulo 8, and both kinds then meet every phase of it
alike. The figure is the difference of the two means, rounded to a whole
cycle.

Mutants that the testbench lets through
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off command's mutant runs draw 30 mutants over all modules and 20
more in control logic at each level. The testbench catches 26 of 30 and 16
of 20 at the top (run top-26), and 27 of 30 and 16 of 20 in the lane (run
lane-17). The survivors fall into two groups.

.. list-table:: Survivors that no legal input can show
   :header-rows: 1

   * - mutant
     - why it cannot be seen at the ports
   * - ``top_seen`` of lane 7 stuck at 1 (``gdma_lane.v``)
     - the top sends the lane nothing until its own ready, and both sides
       leave the same ``erst_n``
   * - active flags of the asynchronous FIFOs and a synchronizer's reset
       value (``gdma_async_fifo.v``, ``gdma_sync.v``)
     - both halves are reset together by any reset of four cycles or more,
       and the flag only lets an entry be written a few cycles early, which
       is still read
   * - lost resets of ``memory_record``, ``looking`` and
       ``read_fault_event``
     - their inputs are cleared by the same reset, so they clear one cycle
       later; only a reset shorter than the required four cycles shows it

.. list-table:: Survivors that a test could show but none does yet
   :header-rows: 1

   * - mutant
     - what a test would need
   * - inverted age bit between two window entries (``gdma_lane_window.v``)
     - those two entries as the least recently used pair when a new page is
       allocated, with the micro-TLB kept clear of the probed pages; the
       effect is a one-cycle stall or the second-oldest entry evicted
   * - the lane's idle bit (``gdma_lane_index_queue.v``, ``gdma_lane.v``)
     - ``LANE_STATUS`` read in exactly the cycle after the window takes a
       row; the pass rule would come from the pipeline's timing, which this
       page does not state
   * - ``row_ctx`` loaded while the address pipeline is stalled
       (``gdma_lane_address.v``)
     - a stalled row followed by a row of another context, with the window
       full
   * - the staging writer's guard on a null row, stuck at 1, in its drop on
       a memory-port reset (``gdma_lane_staging_writer.v``)
     - ``mrst_n`` asserted while a lane writes the words of a null row; the
       row then starts over and its words are written twice
   * - bit 4 of the lane's issued-read count inverted in its increment
       (``gdma_lane_read_issue.v``)
     - an invalidate with reads under the invalidated page still in flight,
       after more than 16 reads since reset, that checks ``INV_STATUS.done``
       against the return of the last such read; the count feeds only the
       invalidate's snapshot and the retired count after ``mrst_n``, so the
       marks alone decide most cases
   * - bit 9 of context 2's PASID stuck at 0 in the context table's
       compare (``gdma_context_table.v``)
     - two PASIDs that differ only in bit 9, both mapped, with rows of the
       one that has the bit set; the testbench uses too few contexts to
       reach that pair

The micro_tlb run checks the replacement order given in Translation. It
sends one page at a time to every lane and waits for its tile, so that each
new page meets a window with no open rows, and compares each lane's
``UTLB_MISSES`` with the reference model after every row. The sequence
fills a page just after a micro-TLB hit, fills past entries freed by a page
invalidate and by a context invalidate, and replays a faulted page. Least
recently used replacement, a fill that prefers a free entry and a pointer
that also steps on a fault each change the count at some row of it.
