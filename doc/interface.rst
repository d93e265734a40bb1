Carrollite-GDMA interface
=========================

Carrollite-GDMA gathers 128-byte embedding rows named by lists of 32-bit
indices and sends them out as 32 KB tiles. This page specifies what you see
at the block's ports and registers, and at the ports of the lane partition
(``gdma_lane``), fully enough to build a testbench from. Where two requests
can meet on one address or resource, the outcome is stated, or it is stated
that the order is free.

This page describes release 1.2. Release 1.1 differs from it in the
registers that the tables mark as added in release 1.2 (see Registers) and in
five behaviours that release 1.2 mends. In release 1.1 a null row waited
behind every read row that had a beat waiting, an invalidate waited for every
read issued before it, a ring access cut off by ``erst_n`` could be answered
as served, ``STLB_MISSES`` counted each repeat of a lookup that found no free
walk ID, and a descriptor that ended a packet without ``idx_tlast`` left
``STATUS.malformed`` clear.

All ports are active high unless the name ends in ``_n``. Every valid/ready
pair follows the AXI4 rules: a source that asserts valid keeps it and its
payload stable until ready is seen high on a rising clock edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``eclk``
     - in
     - main clock, 1.0 GHz
   * - ``mclk``
     - in
     - memory-port clock, 1.0 GHz, asynchronous to ``eclk``
   * - ``rclk``
     - in
     - register-ring clock, 200 MHz, asynchronous
   * - ``erst_n``
     - in
     - reset of the ``eclk`` and ``hclk`` logic, asynchronous assertion
   * - ``mrst_n``
     - in
     - reset of the ``mclk`` logic
   * - ``rrst_n``
     - in
     - reset of the ``rclk`` logic
   * - ``walk_clk``
     - out
     - ``hclk`` (``eclk`` divided by 2) forwarded with the walk port

Each reset is synchronized inside every partition that uses it. A reset
reaches the registers through a two-stage synchronizer, so a port can still
start or accept a transfer on the first three edges of its clock after the
pin falls. Hold a reset low for at least 4 cycles of its own clock and of
every clock of a crossing that it takes part in (so ``erst_n`` and ``mrst_n``
for 4 cycles of both ``eclk`` and ``mclk``, and ``erst_n`` and ``rrst_n`` for
4 cycles of ``rclk``).

A reset of one domain alone resets both halves of every crossing that the
domain takes part in. While a domain is in reset, no port of that domain
accepts a transfer, with the two exceptions below that keep a running
partner's handshakes legal.

* A master port whose partner is not reset by ``erst_n`` (``tile_``,
  ``walk_req_`` and ``memL_ar``) and that is presenting a transfer when
  ``erst_n`` asserts keeps presenting it, with the same payload, until it is
  accepted, and then starts no new transfer until the reset has ended. A tile
  cut short in this way ends without ``tile_tlast``, and the receiver must
  drop it. The walk port keeps its request only while ``rrst_n`` is high.
  With ``rrst_n`` low as well, as at power-up, the whole block is in reset
  and ``walk_req_valid`` falls within 3 ``hclk`` cycles, because a request
  left over from power-up would otherwise reach the IOMMU ahead of the sync.
* During ``erst_n`` alone, each memory port keeps ``memL_rready`` high and
  discards the returns of every read that it had issued, a read still being
  presented at the reset included, counting them off by ``memL_rlast``. It
  presents a new read only when that count is zero and both domains are out
  of reset.
* ``mrst_n`` resets the memory ports together with the memory controllers
  that drive them, so ``memL_arvalid`` and ``memL_rready`` are low while it is
  asserted, and a read that was being presented is dropped and failed.

After ``mrst_n`` alone, every read whose last beat had not yet left the lane's
read-data FIFO is retired as failed. Its row is reported (cause 3 in the
lane's fault record) and is read again on the next replay command. After
``erst_n`` all gathers in flight are lost, and every translation is discarded.
``idx_tready`` rises again once the block is ready, and the block accepts an
index beat in the first cycle in which ``idx_tready`` is high. The shared TLB
clears its 128 sets, and the walk port sends a sync request, before the first
translation after the reset is looked up (see Walk port). After ``rrst_n``
alone, a ring request being served inside the block is dropped and no response
is sent for it, although its access may already have been made. Ring flits
keep passing through during ``rrst_n`` (see Register ring).

Index stream
------------

An AXI4-Stream slave on ``eclk``, 256 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``idx_tvalid``
     - 1
     - in
     - beat valid
   * - ``idx_tready``
     - 1
     - out
     - beat accepted
   * - ``idx_tdata``
     - 256
     - in
     - descriptor or eight indices
   * - ``idx_tuser``
     - 1
     - in
     - high on the descriptor beat
   * - ``idx_tlast``
     - 1
     - in
     - last beat of the gather

A gather is one packet: a descriptor beat (``idx_tuser`` high) and then
``ceil(count / 8)`` index beats, the last with ``idx_tlast``. A gather with a
count of 0 is the descriptor beat alone, with ``idx_tlast``, and produces no
tile, although its PASID still takes a context number.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:0
     - ``base``
     - table base, virtual byte address; bits 6:0 are ignored
   * - 111:64
     - ``stride``
     - shard stride in bytes; bits 6:0 are ignored
   * - 151:128
     - ``pitch``
     - row pitch in bytes; bits 6:0 are ignored
   * - 179:160
     - ``pasid``
     - process address space ID
   * - 215:192
     - ``count``
     - number of indices in the gather
   * - 239:224
     - ``tag``
     - gather tag, returned in ``tile_tuser``

All other bits are ignored. In the k-th index beat, ``idx_tdata[32L+31:32L]``
holds the index at list position ``p = 8k + L``. Positions at or beyond
``count`` in the last beat are ignored. An index of ``32'hFFFFFFFF`` is a null
index: nothing is read, and its row in the tile is all zeros.

The index at position ``p`` is served by lane ``L = p mod 8``, which reads the
128 bytes at virtual address ``base + L * stride + index * pitch``, modulo
2\ :sup:`48`. Software partitions each table into eight shards, one on each
pseudo-channel, so lane L reads only pseudo-channel L.

A malformed packet is handled as follows, and sets ``STATUS.malformed``. Index
beats after the one that holds position ``count - 1`` are dropped up to and
including ``idx_tlast``. An ``idx_tlast`` before position ``count - 1`` ends
the gather, and the missing positions are taken as null indices. A beat with
``idx_tuser`` high before the packet's ``idx_tlast`` ends the current gather
in the same way and starts a new one. A descriptor that follows a packet
without ``idx_tlast`` ends that packet and sets ``STATUS.malformed``. Index
beats outside a packet are dropped and set ``STATUS.malformed``.

Tiles
^^^^^

Tiles are numbered by one running counter that starts at 0 after ``erst_n``
and carries on across gathers. Position ``p`` of a gather goes to the
gather's tile ``p div 256``, in row slot ``(p mod 256) div 8`` of lane
``p mod 8``. A tile of a gather holds ``r = min(256, count - 256 t)`` rows,
where t is its number within the gather. Lane L holds ``ceil((r - L) / 8)``
of them, or none when ``L >= r``. Tile n uses staging buffer ``n mod 2`` in
every lane.

Tile stream
-----------

An AXI4-Stream master on ``eclk``, 1,024 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``tile_tvalid``
     - 1
     - out
     - beat valid
   * - ``tile_tready``
     - 1
     - in
     - beat accepted
   * - ``tile_tdata``
     - 1024
     - out
     - one 128-bit word from each lane
   * - ``tile_tkeep``
     - 128
     - out
     - byte enables
   * - ``tile_tlast``
     - 1
     - out
     - last beat of the tile
   * - ``tile_tuser``
     - 26
     - out
     - tile information, below

Tiles are sent in tile-number order, each as soon as every lane has written
all its rows of it. A tile of ``r`` rows takes ``8 * ceil(r / 8)`` beats.
Beat ``k`` carries, in ``tile_tdata[128L+127:128L]``, bytes ``16w`` to
``16w+15`` of the row in slot ``s`` of lane L, where ``k = 8s + w``. Byte 0 of
a row is in the lowest byte of its word. ``tile_tkeep`` is all ones except in
the 8 beats of the last slot, where the 16 bytes of each lane that has no row
in that slot are cleared, and those bytes of ``tile_tdata`` are zero.

.. list-table:: ``tile_tuser``
   :header-rows: 1

   * - bits
     - description
   * - 15:0
     - gather tag
   * - 24:16
     - rows in the tile, 1 to 256
   * - 25
     - last tile of the gather

``tile_tuser`` is constant over the beats of a tile. ``tile_tvalid`` may be
low between the beats of a tile. A tile whose rows are
waiting for a replay is held, and the tiles behind it wait in order.

Memory ports
------------

Eight AXI4 read masters on ``mclk``, one for each pseudo-channel. The ports of
lane L carry the prefix ``memL_``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``memL_arvalid``
     - 1
     - out
     - read address valid
   * - ``memL_arready``
     - 1
     - in
     - read address accepted
   * - ``memL_araddr``
     - 40
     - out
     - physical address of the row, 128-byte aligned
   * - ``memL_arlen``
     - 8
     - out
     - always 3 (4 beats)
   * - ``memL_arsize``
     - 3
     - out
     - always 5 (32 bytes a beat)
   * - ``memL_arburst``
     - 2
     - out
     - always 1 (INCR)
   * - ``memL_rvalid``
     - 1
     - in
     - read data valid
   * - ``memL_rready``
     - 1
     - out
     - read data accepted
   * - ``memL_rdata``
     - 256
     - in
     - read data
   * - ``memL_rresp``
     - 2
     - in
     - response; OKAY (0) and EXOKAY (1) are good, SLVERR (2) and DECERR (3)
       fail the row
   * - ``memL_rlast``
     - 1
     - in
     - last beat of the burst

Every read of a lane uses one ID, so the memory returns the bursts in issue
order. Beat j of a row carries its bytes ``32j`` to ``32j+31``, byte 0 in
``memL_rdata[7:0]``. A row whose burst has any beat with an error response is
failed as a whole. Its words that were already written to staging are written
again on replay. A lane keeps at most 32 reads outstanding. The full rate of
one row every 8 cycles a lane needs a round-trip read latency of at most 200
``eclk`` cycles.

Walk port
---------

The IOMMU's port, on ``walk_clk`` (``hclk``, 500 MHz), with 64 bits each way.
Port timing counts from the ``walk_clk`` pin.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``walk_req_valid``
     - 1
     - out
     - request valid
   * - ``walk_req_ready``
     - 1
     - in
     - request accepted
   * - ``walk_req_data``
     - 64
     - out
     - request, below
   * - ``walk_rsp_valid``
     - 1
     - in
     - response valid
   * - ``walk_rsp_ready``
     - 1
     - out
     - response accepted
   * - ``walk_rsp_data``
     - 64
     - in
     - response, below

.. list-table:: ``walk_req_data``
   :header-rows: 1

   * - bits
     - description
   * - 35:0
     - virtual page number (virtual address bits 47:12)
   * - 55:36
     - PASID
   * - 59:56
     - walk ID
   * - 61:60
     - 0
   * - 63:62
     - type: 0 walk, 1 sync

.. list-table:: ``walk_rsp_data``
   :header-rows: 1

   * - bits
     - description
   * - 27:0
     - physical page number (physical address bits 39:12)
   * - 28
     - read permitted
   * - 29
     - fault: no translation
   * - 55:30
     - ignored
   * - 59:56
     - walk ID of the request
   * - 61:60
     - ignored
   * - 63:62
     - type of the request: 0 walk, 1 sync

The block keeps at most 8 walks outstanding, each under its own walk ID, and
the IOMMU may answer them in any order. A response whose fault bit is set, or
whose read bit is clear, is a translation fault. A sync request asks the IOMMU
to answer every earlier request first and then the sync itself. After
``erst_n``, the block sends a sync request with walk ID 0, and sends no walk
until the sync response has arrived. It discards every walk response from the
reset until the sync response. A sync response that answers a sync sent
before the reset also ends the wait. Lookups go on meanwhile, and their walks
wait. ``walk_rsp_ready`` is low while ``erst_n`` is asserted.

Register ring
-------------

A daisy-chained ring on ``rclk`` with no back-pressure. Every flit that enters
on ``ring_in`` leaves on ``ring_out`` one ``rclk`` cycle later, except the
requests that this block takes. ``ring_node`` is a static strap that gives the
block's node number on the ring.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ring_in_valid``
     - 1
     - in
     - flit valid
   * - ``ring_in_data``
     - 64
     - in
     - flit
   * - ``ring_out_valid``
     - 1
     - out
     - flit valid
   * - ``ring_out_data``
     - 64
     - out
     - flit
   * - ``ring_node``
     - 4
     - in
     - this block's node number, static

.. list-table:: Flit
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``data``
     - write data, or read data in a response
   * - 45:32
     - ``addr``
     - byte address of a 32-bit register
   * - 46
     - ``write``
     - 1 write, 0 read
   * - 47
     - ``response``
     - 1 response, 0 request
   * - 51:48
     - ``node``
     - target node
   * - 61:52
     - ``tag``
     - requester's tag, returned in the response
   * - 62
     - ``error``
     - set in a response to a busy node or an unmapped address
   * - 63
     - ``retry``
     - set with ``error`` when the request was not taken (busy or in reset);
       the requester sends it again

The block takes a request flit whose node equals ``ring_node`` off the ring
and later inserts its response, with ``response`` set and the other fields
copied, into the first empty ring cycle. A write response echoes the write
data. The block serves one request at a time. A request that arrives while
one is being served is answered at once, in the same ring cycle, with
``response``, ``error`` and ``retry`` set and the other fields copied. Reads
of unmapped addresses return 0 with ``error`` set, and writes to them are
ignored with ``error`` set. An address that is not a multiple of 4 is
unmapped.

The ring's pass-through stage is never reset, so flits keep moving while
``rrst_n`` is asserted and no flit is lost. A request to this block that
arrives while the register side cannot take it (during ``rrst_n`` or
``erst_n``, and until both halves of the crossing between ``rclk`` and
``eclk`` are out of reset, at most 8 ``rclk`` cycles after the later reset
ends) is answered at once with ``error`` and ``retry`` set, as when busy. A
request that ``erst_n`` cuts off while it is served is answered with
``error`` and ``retry`` set.

Registers
^^^^^^^^^

Addresses are byte addresses within the block. Lane L's registers start at
``0x400 + 0x40 * L``, so its last register, ``WINDOW_HITS``, is at
``0x424 + 0x40 * L`` (0x424 for lane 0 to 0x5E4 for lane 7). Lane offsets
0x28 to 0x3C are unmapped (0x428 to 0x43C in lane 0, 0x5E8 to 0x5FC in
lane 7). In release 1.1, lane offset 0x24 was unmapped as well. A read of
``STATUS`` collects every lane's status and takes about 10 ``eclk`` cycles
longer than other reads.

Every register and field below dates from release 1.0 unless its
description names a later release.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - ``32'h4744_4D41``
   * - 0x004
     - ``CONFIG``
     - RO
     - bits 7:0 window entries of a lane, bits 15:8 lanes (8), bits 23:16
       revision, added in release 1.2, which reads 1 (0 in releases 1.0
       and 1.1)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 idle (no gather in flight and no tile unsent), bit 1
       invalidate busy, bit 2 shared TLB clearing after reset, bit 3 walk
       port sync pending, bit 4 malformed packet (sticky, write 1 to clear),
       bits 15:8 lane L has a fault record
   * - 0x010
     - ``INV_PASID``
     - RW
     - bits 19:0 PASID of the next invalidate
   * - 0x014
     - ``INV_VPN_LO``
     - RW
     - virtual page number bits 31:0 of a page invalidate
   * - 0x018
     - ``INV_VPN_HI``
     - RW
     - bits 3:0 virtual page number bits 35:32
   * - 0x01C
     - ``INV_CMD``
     - WO
     - bit 0 start, bit 1 one page (else the whole context), bit 2 release
       the context number when done
   * - 0x020
     - ``INV_STATUS``
     - RO
     - bit 0 busy, bit 1 done (cleared by the next start), bit 2 the PASID
       had no context number (the invalidate completes at once)
   * - 0x040 + 4n
     - ``CTX`` n
     - RO
     - context number n (0 to 15): bits 19:0 PASID, bit 31 valid
   * - 0x080
     - ``TILES_SENT``
     - RO
     - tiles sent, wraps
   * - 0x084
     - ``STLB_HITS``
     - RO
     - lane requests to the shared TLB whose first lookup hit, wraps
   * - 0x088
     - ``STLB_MISSES``
     - RO
     - lane requests to the shared TLB whose first lookup missed, wraps
   * - 0x08C
     - ``WALKS``
     - RO
     - walks sent (type 0), wraps. The sync request is not counted.

.. list-table:: Lane registers (offset from the lane's base)
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x00
     - ``LANE_STATUS``
     - RO, W1C
     - bit 0 idle (no open row), bit 1 fault record valid, bit 2 memory error
       seen (sticky), bit 3 memory-port reset seen (sticky, set by each
       ``mrst_n`` that comes while ``erst_n`` is high, whether or not reads
       were lost), bit 4 fault records lost (sticky), bit 5 invalidate in
       progress
   * - 0x04
     - ``FAULT_VPN``
     - RO
     - oldest fault record: virtual page number bits 31:0
   * - 0x08
     - ``FAULT_INFO``
     - RO
     - bits 3:0 virtual page number bits 35:32, bits 7:4 context number,
       bits 9:8 cause (1 translation fault, 2 memory error response, 3 read
       lost on a memory-port reset), bit 31 valid
   * - 0x0C
     - ``FAULT_POP``
     - WO
     - any write removes the oldest fault record
   * - 0x10
     - ``REPLAY``
     - WO
     - any write starts a replay
   * - 0x14
     - ``ROWS_WRITTEN``
     - RO
     - rows written to staging, null rows included, wraps
   * - 0x18
     - ``ROWS_READ``
     - RO
     - read bursts issued, wraps
   * - 0x1C
     - ``UTLB_MISSES``
     - RO
     - micro-TLB lookups that missed (see Translation in a lane), wraps
   * - 0x20
     - ``ROWS_FAILED``
     - RO
     - rows failed by a memory error or a memory-port reset, wraps
   * - 0x24
     - ``WINDOW_HITS``
     - RO
     - rows that joined an entry of the coalescing window (see Window hits),
       wraps, added in release 1.2

A lane holds up to 4 fault records, oldest first. A translation fault is
recorded once for its page. A failed read is recorded once for each row with
cause 2, and a memory-port reset once with cause 3 and the page of the oldest
lost row. An ``mrst_n`` that loses no read makes no record. When the records
are full, a new one is lost and bit 4 of ``LANE_STATUS`` is set, but its rows
are still replayed.

A write to a lane counter (offsets 0x14 to 0x24) is answered without error
and changes nothing.

Translation in a lane
---------------------

Each lane translates its rows through its coalescing window and its
micro-TLB, both tagged with the context number. Which rows miss in the
micro-TLB, and so reach the shared TLB, its counters and the walk port,
follows from the rules below. You see each miss in ``UTLB_MISSES`` of the
lane, and at the lane's ports as a request on ``tlb_req_valid`` with the
window entry in ``tlb_req_id``.

The window has as many entries as ``CONFIG`` bits 7:0 give. A row whose page
has a window entry joins it, and is not looked up in the micro-TLB, while
the entry holds the translation, waits for it or is faulted. A row on a new
page takes the lowest-numbered free entry, or else the least recently used
entry that has no open rows and is neither waiting for a translation nor
faulted, and looks its page up in the micro-TLB. An entry is used each time
a row takes or joins it, and a row is open from the time it enters the
window until its last word is written to staging. When no entry can be
taken, the row waits. A row that joins an entry left stale by an invalidate
looks its page up again.

The micro-TLB has 16 entries and is replaced in fill order, however often
its pages hit. Its fill pointer starts at entry 0 after ``erst_n``.

.. list-table::
   :header-rows: 1

   * - event
     - micro-TLB
     - ``UTLB_MISSES``
   * - lookup that hits
     - unchanged
     - unchanged
   * - lookup that misses
     - unchanged until the response
     - plus 1
   * - translated response (``tlb_rsp_status`` 0)
     - the entry at the fill pointer is written, valid or not, and the
       pointer steps by one, from 15 back to 0, unless a matching invalidate
       arrives in the same cycle (see Lane partition ports)
     - unchanged
   * - fault or retry response
     - unchanged, pointer included
     - unchanged
   * - invalidate
     - every matching entry (the page, or the whole context) is made
       invalid, and the pointer stays
     - unchanged

A page therefore stays in the micro-TLB until the sixteenth fill after its
own, or until an invalidate removes it. An entry made invalid is filled
again only when the pointer reaches it. The window also sends requests of its
own to the shared TLB: the request after a retry response, the request for
each faulted page on a replay, and the request for the waiting rows of an
entry left stale by an invalidate. ``UTLB_MISSES`` does not count them, but
``STLB_HITS`` and ``STLB_MISSES`` do. Each request counts once, by its first
lookup, even when it is looked up again because every walk ID was in use.

Window hits
^^^^^^^^^^^

``WINDOW_HITS`` counts the rows that the window takes on a page that it
already holds, so that no entry is allocated for them. A row hits when its
context number and page match an entry that is not invalid, whether the
entry is waiting for a translation, holds it, is faulted or is stale. Null
rows never count. A row that waits for an entry counts once, when the window
takes it.

If you send a lane N non-null rows on P distinct pages of one context after
its ``erst_n``, with no invalidate in between and P no greater than the
number of window entries (``CONFIG`` bits 7:0), ``WINDOW_HITS`` reads
exactly N - P once the lane has taken all N rows. The memory's timing does
not change this, because an entry keeps its translation after its rows are
written.

Outside that case, the count follows from these rules:

* Entries become invalid only at ``erst_n``, or when an invalidate matches a
  translated entry that has no open rows (a row that joins it in the same
  cycle counts as open). An invalidate leaves every other matching entry
  valid, so the rows that later arrive on its page still count as hits. A
  row that joins a stale entry looks its page up again, and its micro-TLB
  miss, if any, also counts in ``UTLB_MISSES``.
* A row on a page whose entry was allocated in the cycle before hits it.
* Rows read again on a replay are issued from the completion tracker and do
  not pass the window again, so they are not counted again.
* Once every entry holds a page, a row on a new page reuses the least
  recently used entry that has no open rows, so a page that returns after
  its entry was reused takes an entry again and that row does not count.
* ``erst_n`` clears the count, as it clears every lane counter. ``mrst_n`` or
  ``rrst_n`` alone leaves it.

Every lane counter takes its event through one register, so it changes one
cycle after the event. For ``WINDOW_HITS`` that register is in the window,
and a row that the window takes on a rising edge of ``eclk`` is counted on
the next edge. A micro-TLB miss is registered in the window and then once more
before its counter, so for rows taken on the same edge ``UTLB_MISSES``
changes one cycle after ``WINDOW_HITS``.

Faults and replay
-----------------

A row whose page has no translation, or no read permission, waits in the
lane. Rows that later arrive for the same page join it, so the fault is
recorded once. Software reads the fault records, maps the page, and writes
``REPLAY`` of that lane. The lane then looks up every faulted page again, and
reads again every row whose data have not been written to staging and that
has no read outstanding, oldest tile first. Rows whose data have been written
are never read again. A replay with nothing to do has no effect. A page that
faults again is recorded again.

Invalidate
----------

Software changes a mapping and then writes ``INV_PASID`` (and ``INV_VPN_LO``
and ``INV_VPN_HI`` for one page), then ``INV_CMD``. The invalidate removes the
context's translations (or the page's) from the shared TLB, every micro-TLB
and every coalescing window. ``INV_STATUS.done`` is set only when, in
addition, every lookup and walk started before the command has returned and
every read issued under an old translation has returned. No translation
obtained before the command is used after it. A second ``INV_CMD`` while one
is busy is ignored. With bit 2 set, the context number is freed when the
invalidate is done. Software must release a context only when none of its
gathers is in flight.

A lane writes a row to staging only when the tile two before it has been
written, and its reads return in issue order. A read under an old translation
can therefore wait behind a tile that waits for a replay, itself or behind an
earlier read of its lane (see Faults and replay). The invalidate is then done
only after that replay, so serve the fault records while you poll
``INV_STATUS``.

Reads that a lane issued before ``erst_n`` are not covered. After ``erst_n``
alone the context table is empty, so an invalidate reports done at once (with
bit 2 set), while each memory port may still drain reads that were issued
before the reset. Keep a frame that such reads may use until the memory
controller has answered every read issued before the reset.

Context numbers
---------------

The top maps each PASID to a 4-bit context number. A descriptor whose PASID
has no number takes the lowest free one. When all 16 are in use, the block
takes the descriptor and one more beat, and then holds ``idx_tready`` low until
an invalidate releases one. The numbers are listed in the
``CTX`` registers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes miss on one page in the shared TLB
     - one walk is sent; both lanes get its translation; the shared TLB holds
       one entry for the page
   * - a lookup and a fill reach the shared TLB in one cycle
     - the order is free (round-robin); each completes
   * - new rows arrive for a faulted page during a replay
     - they join the page's window entry and are read once it is translated
   * - replay while rows of the page are still being read
     - those rows are not read again
   * - invalidate while a walk for the page is outstanding
     - the walk's response is not installed; lanes waiting on it look the
       page up again; the invalidate completes after that response
   * - a miss after an invalidate on a page whose walk from before it is
       outstanding
     - a second walk is sent; the first one's response is not installed
   * - invalidate while a hit is in the miss pipeline
     - the hit is returned as a retry and the lane looks the page up again
   * - lookup during an invalidate's sweep, on the invalidated context or page
     - taken as a shared-TLB miss and sent to the walk port
   * - a lane writes and the tile reader reads one staging buffer
     - cannot happen: a buffer is written only after the reader has issued
       its last read of it, and read only after its last write
   * - ring request while another is served
     - answered at once with ``error`` and ``retry`` set
   * - ``erst_n`` while a ring request is served
     - answered with ``error`` and ``retry`` set, also when the request was
       served in the last ``rclk`` cycle before the link dropped
   * - ``erst_n`` alone in mid-traffic
     - gathers in flight are lost; memory ports drain their reads; no stale
       read or row is issued or written after the reset
   * - ``mrst_n`` alone in mid-traffic
     - lost reads are failed rows, recorded and read again on replay; no row
       is written twice
   * - ``rrst_n`` alone in mid-traffic
     - a request being served is dropped without a response, although its
       access may already have been made

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_mode``
     - 1
     - in
     - 1 in scan shift; holds every reset off and clocks ``hclk`` from ``eclk``
   * - ``scan_en``
     - 1
     - in
     - 1 in scan shift; opens every clock gate
   * - ``scan_in``, ``scan_out``
     - 38
     - in, out
     - chain ``4L + c`` is chain c of lane L (chains 0 to 2 on ``eclk``,
       chain 3 on ``mclk``); chains 32 to 35 are the top's ``eclk`` chains,
       36 its ``hclk`` chain and 37 its ``rclk`` chain

Both are 0 in functional operation. Scan shift runs every clock at 10 ns.

Lane partition ports
--------------------

``gdma_lane`` has its memory port, its clocks and its resets on the south
edge and all other ports on the north edge. Every output is driven from a
register or is constant (``mem_araddr[6:0]``, ``mem_arlen``, ``mem_arsize``,
``mem_arburst``), and every input is registered on entry, with one exception:
``mem_arready`` reaches the ``mem_arvalid`` register through one gate, since
AXI4 needs valid to fall in the cycle after the handshake. All ports are on ``eclk`` except the memory port
(``mclk``) and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``eclk``, ``mclk``
     - 1
     - in
     - clocks
   * - ``erst_n``, ``mrst_n``
     - 1
     - in
     - resets, asynchronous, synchronized in the lane
   * - ``top_active``
     - 1
     - in
     - the top is out of reset
   * - ``lane_active``
     - 1
     - out
     - the lane is out of reset
   * - ``idx_valid``
     - 1
     - in
     - index port entry valid
   * - ``idx_ready``
     - 1
     - out
     - entry accepted
   * - ``idx_header``
     - 1
     - in
     - 1 tile header, 0 index
   * - ``idx_buffer``
     - 1
     - in
     - staging buffer (tile number mod 2)
   * - ``idx_slot``
     - 5
     - in
     - row slot of an index
   * - ``idx_rows``
     - 6
     - in
     - header: rows of this lane in the tile, 0 to 32
   * - ``idx_data``
     - 64
     - in
     - header: bits 40:0 row base (virtual address bits 47:7 of
       ``base + L * stride``), bits 57:41 pitch in 128-byte units, bits 61:58
       context number; index: bits 31:0 the index
   * - ``tlb_req_valid``
     - 1
     - out
     - micro-TLB miss request
   * - ``tlb_req_vpn``
     - 36
     - out
     - virtual page number
   * - ``tlb_req_ctx``
     - 4
     - out
     - context number
   * - ``tlb_req_id``
     - 5
     - out
     - window entry, returned in the response
   * - ``tlb_req_credit``
     - 1
     - in
     - one request credit returned
   * - ``tlb_rsp_valid``
     - 1
     - in
     - translation response, always accepted
   * - ``tlb_rsp_id``
     - 5
     - in
     - window entry of the request
   * - ``tlb_rsp_status``
     - 2
     - in
     - 0 translated, 1 fault, 2 retry
   * - ``tlb_rsp_ppn``
     - 28
     - in
     - physical page number
   * - ``tlb_inv_valid``
     - 1
     - in
     - invalidate, one cycle
   * - ``tlb_inv_page``
     - 1
     - in
     - 1 one page, 0 the whole context
   * - ``tlb_inv_ctx``
     - 4
     - in
     - context number
   * - ``tlb_inv_vpn``
     - 36
     - in
     - virtual page number of a page invalidate
   * - ``tlb_inv_done``
     - 1
     - out
     - one cycle, when the lane holds no matching translation and no read
       under one is outstanding
   * - ``stg_valid``
     - 1
     - out
     - staging word valid, sent only with a credit
   * - ``stg_buffer``
     - 1
     - out
     - staging buffer
   * - ``stg_addr``
     - 8
     - out
     - word address, ``8 * slot + w``
   * - ``stg_data``
     - 128
     - out
     - bytes ``16w`` to ``16w+15`` of the row
   * - ``stg_row_done``
     - 1
     - out
     - with word 7 of a row whose 8 words are all good
   * - ``stg_credit``
     - 1
     - in
     - one staging word credit returned
   * - ``reg_req_valid``
     - 1
     - in
     - register access, one cycle, the next only after ``reg_rsp_valid``
   * - ``reg_req_write``
     - 1
     - in
     - 1 write, 0 read
   * - ``reg_req_addr``
     - 4
     - in
     - register number (byte offset / 4)
   * - ``reg_req_wdata``
     - 32
     - in
     - write data
   * - ``reg_rsp_valid``
     - 1
     - out
     - access done, one cycle
   * - ``reg_rsp_rdata``
     - 32
     - out
     - read data
   * - ``mem_*``
     -
     -
     - the memory port, as ``memL_*`` above
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - chains 0 to 2 on ``eclk``, chain 3 on ``mclk``

Rules of the lane ports:

* Neither side sends on a credit or valid port until it sees the other side
  active (``top_active``, ``lane_active``). Credit counters start full:
  2 TLB request credits and 8 staging word credits.
* The index port is valid/ready. For each tile, the lane takes a header and
  then exactly ``idx_rows`` indices in slot order. The lane may take a
  header into its 4-entry index queue at once, but starts the tile only when
  its rows of the tile two before, in the same buffer, have all been written
  to staging, and the queue then fills and holds ``idx_ready`` low. A header
  with ``idx_rows = 0`` completes at once.
* The lane sends at most one request for a window entry at a time. A retry
  response makes the lane send the request again.
* ``tlb_rsp`` and ``tlb_inv`` reach the lane with the same latency. A response
  in the same cycle as an invalidate that matches it is taken first and then
  invalidated: its window entry is left stale, and it is not filled into the
  micro-TLB, whose fill pointer does not step. A micro-TLB lookup in the
  cycle in which the lane applies a matching invalidate misses.
* The lane answers each ``tlb_inv_valid`` with one ``tlb_inv_done`` once its
  micro-TLB and window hold no matching translation and every read that it
  issued under a matching translation has returned or failed. Reads return
  in issue order, so a matching read also waits for every read that the lane
  issued before it, whatever its translation. An earlier read whose words wait
  for a buffer that a replay holds therefore delays ``tlb_inv_done`` too. The
  top sends the next invalidate only after that.
* A lane writes the 8 words of a row to one buffer. It marks word 7 with
  ``stg_row_done`` only if the row's read returned without error, or the row
  is null (all zeros). The top counts a row into its buffer on
  ``stg_row_done`` alone, so a row that fails after some of its words were
  sent is not counted until its replay writes all 8 words again.
* ``reg_rsp_valid`` follows each ``reg_req_valid`` within 8 cycles.
