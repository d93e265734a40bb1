Protocol models
===============

The replay, invalidate and reset rules of Carrollite-GDMA are checked in two
Murphi models before the window RTL is written. ``model/messages.m`` holds
the messages between two lanes, the shared TLB, the walk port and software.
``model/lane_pipeline.m`` holds one lane's pipeline from the index port to
the tile reader. Both are built at the smallest size at which requests
collide, and both treat a message that arrives in a state that does not
expect it as an error.

Running the models
------------------

You need the Debian package ``rumur`` (``apt-get install rumur``). Run
``make model`` from the top of the repository. Each run generates the
verifier in ``build/model/``, compiles it with ``-O2 -mcx16``, checks with 2
threads and prints the state count. A run fails when the checker reports an
error, when a tool is missing, or when it is still running after 5 minutes.
The four runs take about 4.5 minutes together.

``make model-broken`` runs every deliberately broken rule once and fails if
one of them is not caught. A broken rule is selected by the constant
``BROKEN_RULE`` at the top of each model, which is 0 in the files and in
``make model``. You can run one configuration by hand, for example
``bash model/run_model.sh pass lane_mrst model/lane_pipeline.m ERROR_LIMIT=0
MRESET_LIMIT=1``.

Message model
-------------

The message model contains these parts:

* two lanes (a scalarset), each with one window entry per page that also
  stands for the micro-TLB, rows that arrive, issue one read each and leave
  once written, and an in-order memory port
* the response path from the top to each lane, which carries translation
  responses (translated, fault, retry) and invalidates in one order
* the shared TLB with its 1-bit epoch, the miss pipeline between the SRAM
  read and the response, the sweep, and one walk per page that every lane
  missing on the page joins
* the walk port with its request register, an IOMMU that answers walks in
  any order and a sync only after every earlier request, and the response
  register
* software that maps and unmaps pages over two frames, invalidates one page
  or the whole context, and replays
* ``erst_n``, which clears the lanes and the top, leaves a presented walk
  request and the IOMMU as they are, and makes the memory ports drain their
  reads

Software is modelled with ghost state. When a page is unmapped, its old
frame stays legal for that page until an invalidate that covers it
completes. Every read issue and every read return that is used is checked
against that.

.. list-table:: Message model checks
   :header-rows: 1

   * - check
     - kind
   * - no read is issued to a frame after the invalidate that covers it completes
     - assertion
   * - no data from such a frame is used after that
     - assertion
   * - a fault is recorded once per page between two replays
     - assertion
   * - no read return or walk response from before ``erst_n`` is used after it
     - assertion
   * - every response, sync response and walk response has a matching request
     - assertion
   * - every lookup is answered, every row is written, every invalidate completes
     - liveness (from every state a state where it holds can be reached)

Lane pipeline model
-------------------

The lane model contains these parts:

* the index port with the rule of the lane ports that a lane starts tile u
  only when tile u-2 is complete in the lane (the model takes the header as
  the tile starts), tile numbers modulo 4
* the index queue with the two tiles in staging, each row slot with its
  page, completion, issued and failed bits
* two window entries, one per page, each translating, ready or faulted
* read issue of the oldest eligible row, at most 2 reads outstanding, and a
  memory that returns bursts in issue order
* the R FIFO (2 beats), the staging writer that sends every word of a burst
  and marks ``stg_row_done`` only when all its beats were good, and the
  top's write FIFO (2 words, so 2 credits)
* the staging unit, which writes a buffer only while it is filling (not yet
  complete, or released by the reader) and counts rows on ``stg_row_done``
  alone
* the tile reader, which starts tile n when buffer n mod 2 has every row
  counted and releases the buffer with its last read
* replay, one memory error on any beat, and ``mrst_n``, which fails every
  read not yet retired by the staging writer

Each rule is one unit's work in one cycle, and the units are interleaved.
This covers every relative latency between the units, including the ones in
the specification, and it keeps the state count low enough to run.

.. list-table:: Lane model checks
   :header-rows: 1

   * - check
     - property
     - kind
   * - a word is written only to a buffer whose previous tile has been read
     - ownership
     - assertion
   * - a row is counted once per tile, and only with every word good
     - ownership
     - assertion
   * - a tile is read only when every row is counted and every word is good
     - data
     - assertion
   * - the reader takes tiles in tile-number order
     - order
     - assertion
   * - read data always belong to a row with a read outstanding
     - data
     - assertion
   * - the index queue never holds more than two tiles
     - ownership
     - invariant
   * - every dealt tile is eventually sent
     - deadlock
     - liveness

The liveness check includes the R4 case of the design review: a row of tile
u faults (a translation fault, a memory error or ``mrst_n``), the lane keeps
filling tile u+1, and the replay completes tile u.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - states
     - time
     - result
   * - ``messages_reset``
     - 1 page, 2 frames, 1 row per lane, response path 2, IOMMU queue 2, one ``erst_n``
     - 1,344,692
     - 38 s
     - pass
   * - ``messages_pages``
     - as above with 2 pages (page and context invalidates), no reset
     - 4,078,134
     - 141 s
     - pass
   * - ``lane_error``
     - 2 slots per tile, 3 beats per row, 2 pages, one memory error
     - 956,876
     - 32 s
     - pass
   * - ``lane_mrst``
     - as above with one ``mrst_n`` and no memory error
     - 1,526,204
     - 41 s
     - pass

Broken rules
------------

Each check was seen to fail. The state count is where the first error was
found, and it varies a little from run to run because 2 threads search in
parallel.

.. list-table::
   :header-rows: 1

   * - model
     - rule
     - broken rule
     - reported error
     - states
   * - messages
     - 1
     - install a walk response from an older epoch
     - read issued to a frame after its invalidate completed
     - 86,995
   * - messages
     - 2
     - return a hit from an older epoch as translated
     - read issued to a frame after its invalidate completed
     - 64,568
   * - messages
     - 3
     - lane reports invalidate done with old reads outstanding
     - data used from a frame after its invalidate completed
     - 109,681
   * - messages
     - 4
     - an invalidate sends a faulted entry to look up again
     - fault recorded twice for one page
     - 68,030
   * - messages
     - 5
     - take walk responses after reset without waiting for the sync
     - sync response without a sync request
     - 1,274
   * - messages
     - 6
     - drop the lanes that wait on a stale walk
     - liveness: every lookup is answered
     - 1,440,064
   * - messages
     - 7
     - send walks while the sync response is pending
     - liveness: every lookup is answered
     - 1,764,320
   * - messages
     - 8
     - let a lookup hit the context that is being swept
     - read issued to a frame after its invalidate completed
     - 129,890
   * - lane
     - 1
     - take a header without waiting for tile u-2
     - staging buffer written before the reader released it
     - 8,630
   * - lane
     - 2
     - write a full buffer before its release
     - staging buffer written before the reader released it
     - 38,424
   * - lane
     - 3
     - mark ``stg_row_done`` on a failed row
     - row counted with bad data
     - 2,889
   * - lane
     - 4
     - replay rows that have a read outstanding
     - read data for a row without a read
     - 169
   * - lane
     - 5
     - count a read as returned when its last beat enters the R FIFO
     - liveness: every tile is sent (with ``mrst_n``)
     - 1,906,992
   * - lane
     - 6
     - start a tile one row short
     - tile read before its rows were written
     - 4,410
   * - lane
     - 7
     - let the reader take either complete buffer
     - tile sent out of order
     - 47,465

Findings
--------

Each finding is a testbench case.

**Walks sent before the sync response can hang a lookup.** This is a fault
in the walk port rules of Carrollite-GDMA interface. After ``erst_n`` the
block sends the sync and may then send walks, but the IOMMU only orders the
requests before the sync. In the counterexample a lane misses after the
release, its walk goes out behind the sync, the IOMMU answers the walk
first, and the block discards it while it waits for the sync response. The
walk is never answered again. The model therefore sends no walk while the
sync is pending (``STATUS`` bit 3 set). Lookups still run and queue their
walks. Testbench case: an IOMMU model that answers a post-sync walk before
the sync, with every lookup checked to complete.

**A walk response waiting across ``erst_n`` is discarded.** Discarding must
start at the reset and not when the sync is sent, or a response that the
IOMMU held during the reset is taken after the release and matched to no
walk. The first version of the model did this wrong. Testbench case: hold
``walk_rsp_valid`` across ``erst_n`` and check that the response is dropped.

**A read has returned only when its last beat has left the R FIFO.**
``mrst_n`` resets both halves of the R FIFO, so a burst that is complete in
the FIFO is lost. A lane that counts it as returned never fails the row,
and the tile is never sent. Testbench case: ``mrst_n`` while the R FIFO
holds a whole burst, then replay.

**A full staging buffer waits for its release.** The lane may send tile
u+2's words as soon as its rows of tile u are written, while tile u still
waits for the reader. The words carry only the buffer bit, so the staging
unit must know that the buffer is complete and not yet released, and hold
its write FIFO. Testbench case: ``tile_tready`` low while the lanes finish
tiles u and u+1 and have data of tile u+2.

Decisions
---------

These rules were not settled by the specification and are taken in the
models.

.. list-table::
   :header-rows: 1

   * - decision
     - reason
   * - The epoch is 1 bit.
     - An invalidate starts only after the previous one is done, so lookups
       and walks in flight span at most two epochs.
   * - A lookup takes the current epoch when it reads the shared TLB.
     - A request still on its way to the top has read nothing old.
   * - A miss joins an outstanding walk for its page only if the walk is of
       the current epoch. Otherwise a second walk is sent for the page, and
       the first one's response is not installed. A stale walk answers every
       waiting lane with retry, a fault included.
     - A walk from before an invalidate may return the old mapping, and a
       miss after the invalidate needs a walk of its own. A lane that waits on
       the stale walk looks up again after the retry. The message model
       checks the other rule, in which a miss joins the page's one walk
       whatever the walk's epoch.
   * - An invalidate leaves a faulted window entry as it is.
     - The entry holds no translation, and looking it up again would record
       the fault twice before a replay.
   * - On an invalidate, a ready entry with waiting rows looks up again at
       once, and one without rows becomes invalid.
     - Rows are not left waiting without a request.
   * - The lane's done waits for the reads outstanding when the invalidate
       arrives, except reads that it discards after ``erst_n``.
     - Discarded data are never used.
   * - An invalidate in progress at ``erst_n`` is lost, and software starts
       it again.
     - Every translation is discarded by the reset anyway.
   * - Discarding of walk responses runs from ``erst_n`` to the sync response.
     - See the findings.
   * - No walk is sent while the sync is pending.
     - See the findings.
   * - Reads are issued oldest tile first, lowest slot first, for every row
       and not only on replay.
     - One selection rule for both cases.
   * - The staging writer sends every word of a failed burst, without
       ``stg_row_done``.
     - The words are written again on replay.
   * - A read is retired when its last beat leaves the R FIFO.
     - See the findings.
   * - ``mrst_n`` also drops the reads held by the memory.
     - The memory controllers are reset with the memory ports.

What the models leave out
-------------------------

The message model has one context, two frames, one row per lane at a time,
one window entry per page and no eviction. It has no permission bit, no TLB
request credits, no fault record capacity or pop, no context numbers and no
register ring. The IOMMU holds 2 requests instead of 8. ``erst_n`` is
checked with one page and at most one reset, and two pages are checked
without reset. ``mrst_n`` and memory errors are left to the lane model.

The lane model has one lane, and the other lanes are taken as complete. A
tile has 2 rows in the lane (no short tiles, no ``idx_rows`` of 0 and no
null rows), and a row has 3 beats instead of 4, which keeps a middle beat. The
window has one entry per page and no eviction or full-window stall.
Translation is an abstract response of any latency, and invalidates and
``erst_n`` are left to the message model. A run has either one memory error
or one ``mrst_n``, because a run with both has about 10 million states and
takes longer than 5 minutes.
