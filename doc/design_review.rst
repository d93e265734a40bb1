Carrollite-GDMA design review
=============================

The plan was reviewed against the requirements before design work, from the
requirements and the plan alone. Each finding is a case worked through the
plan that fails, and the plan was fixed for each of them without easing
a requirement. R1 to R8 came from the first review, and R9 to R14 from a
second review of the fixed plan. The fixes are now part of Carrollite-GDMA
specification and Carrollite-GDMA interface.

Each finding is covered by a run of the top-level testbench (workload,
shapes, faults, invalidate, ereset, mreset, rreset, backpressure, window,
ring or latency) or by one of the two protocol models, which ``make model``
runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - covered yet
   * - R1
     - A shared-TLB entry tagged with the 20-bit PASID needs at least 68
       bits (valid, 29-bit tag, PASID and a physical page of 18 bits or
       more), which a 64-bit way cannot hold. Dropping the PASID lets two
       processes that map one virtual address share a translation, and
       halving the entries loses half the TLB.
     - serious
     - A 16-entry context table maps each PASID to a 4-bit context number,
       which tags both TLBs. An entry is 63 bits (valid 1, tag 29, context 4,
       physical page 28, read 1). A number is reused only after its entries
       are invalidated.
     - invalidate: two contexts map one virtual page to different frames and
       are interleaved, then the context table fills and a number is reused
       after release
     - passes: testbench at a4a3017
   * - R2
     - Tiles were numbered from 0 in each gather, so each gather started in
       buffer 0. Back-to-back gathers of 256 indices ran at 512 bits per
       cycle, and a short last tile was sent as 256 beats with stale rows of
       an older tile or another context.
     - serious
     - One running tile counter across gathers chooses the buffer. A tile of
       r rows ends at beat 8 x ceil(r/8) - 1 with ``tile_tlast``,
       ``tile_tkeep`` clears the lanes with no row in the last slot, and
       ``tile_tuser`` carries the tag and row count.
     - shapes: back-to-back one-tile gathers at full rate, and gathers of 1,
       7, 100 and 257 indices with beat count, last, keep and the absence of
       stale data checked
     - passes: testbench at a4a3017
   * - R3
     - With one ID per row, the memory could return a row of tile t+1 ahead
       of the last row of tile t, which then waited behind it in the in-order
       R FIFO. About 16 cycles were lost per tile (964 bits per cycle). A
       registered release or completion path lost another 1 to 4 cycles per
       tile, which cannot be recovered.
     - serious
     - All reads of a lane use one ID, so data return in issue order.
       Completion and release are signalled early by the depth of their
       pipelines, each lane has a write FIFO at the top, and 32 outstanding
       reads cover the memory latency.
     - workload: ``FIGURE row_bits_per_cycle`` of 1,024 with a memory model
       whose latency varies. latency: the memory model at its largest
       latency setting.
     - passes: testbench at a4a3017
   * - R4
     - After a fault on a row of tile 4, a lane filled tile 5 and issued
       tile 6, whose data reached the head of the R FIFO while buffer 0 still
       held the incomplete tile 4. The FIFO filled, ``rready`` stayed low,
       the replayed row could not return, and the block hung.
     - serious
     - A row of tile u is issued only when tile u-2 is complete in the lane.
       Replay reads the oldest tile first.
     - faults: one row faults in mid-stream and is replayed after a delay,
       with data and single writes of each slot checked.
       ``model/lane_pipeline.m``: the same case for deadlock.
     - passes: testbench at a4a3017, and ``make model``
   * - R5
     - A reset of one domain cleared only its half of each asynchronous
       FIFO. After an ``eclk`` reset the ``mclk`` side issued stale AR
       entries again, and their returns filled new rows with wrong data. An
       ``mclk`` or ``rclk`` reset failed the same way, and the ring ran a
       command left over from before its reset.
     - serious
     - A reset of one domain resets both halves of each crossing it takes
       part in, and the port holds valid and ready low until a handshake
       shows both halves out of reset. After an ``eclk`` reset the ``mclk``
       side drains outstanding returns by a count of its own. After an ``mclk``
       reset the ``eclk`` side retires outstanding rows as failed, for replay.
     - ereset, mreset, rreset: each reset alone in mid-traffic and an access
       in the first cycle after it ends, with no stale read issued and no row
       written twice
     - passes: testbench at a4a3017
   * - R6
     - An invalidate could complete while a walk for the same page was in
       flight. The walk then returned the old translation, which filled the
       TLBs after the page was unmapped, and the lane read a freed frame. A
       hit already in the miss pipeline raced in the same way.
     - serious
     - Each lookup and walk carries the invalidate epoch in which it
       started, and a response from an older epoch is not installed. The
       invalidate completes only after all earlier lookups and walks
       have returned.
     - invalidate: an invalidate while a walk for the page is outstanding,
       and while a hit is in the miss pipeline. ``model/messages.m``.
     - passes: testbench at a4a3017, and ``make model``
   * - R7
     - Dealing by list position, with each lane tied to its pseudo-channel,
       worked only if each shard held the whole table, so each table was
       stored eight times.
     - moderate
     - The index at position p is a row number within shard p mod 8, and
       software builds its lists that way. A null index reads nothing and
       gives a row of zeros, so shards of unequal length can be padded.
     - shapes: lists with null indices, and a check that lane L reads only
       addresses of shard L
     - passes: testbench at a4a3017
   * - R8
     - Freeing a window entry as soon as its open rows reached zero made
       scattered rows translate again each time. The requirements promise
       full rate whenever a lane's open gathers span no more pages than the
       window has entries.
     - moderate
     - An entry keeps its translation after its rows are written, and
       entries are reused least recently used first.
     - window: a workload that spans ``WINDOW_ENTRIES`` pages a lane at full
       rate, and one with more pages, in which the rate falls without a hang
     - passes: testbench at a4a3017
   * - R9
     - Tiles were complete when enough words were counted. Two rows of a tile
       each returned two good beats and then an error, leaving 8 words
       written. A replay of one page added 8 words, and the count reached the
       total while the other row was still missing.
     - serious
     - A row is counted only on ``stg_row_done``, which marks word 7 of a row
       whose 8 words are all good.
     - faults: this case. ``model/lane_pipeline.m``.
     - passes: testbench at a4a3017, and ``make model``
   * - R10
     - Replay read again rows whose reads were still in flight. The duplicate
       data arrived after the buffer had moved on and corrupted a later tile.
     - serious
     - Each row slot has an issued bit beside its completion bit, and replay
       reads only the rows with both bits clear.
     - faults: a replay while reads on the faulted page are outstanding.
       ``model/lane_pipeline.m``.
     - passes: testbench at a4a3017, and ``make model``
   * - R11
     - A lookup started during an invalidate's sweep hit the old entry in a
       set that the sweep had not reached. It carried the new epoch, so the
       old translation was installed and outlived the invalidate.
     - serious
     - While the sweep runs, a lookup on the invalidated context or page is
       taken as a miss and sent to the walk port.
     - invalidate: lookups on the context during the sweep.
       ``model/messages.m``.
     - passes: testbench at a4a3017, and ``make model``
   * - R12
     - After an ``eclk`` reset, old translations survived in the shared-TLB
       SRAMs and served a new PASID given the same context number. A walk
       response from before the reset was taken as the answer to a new walk
       with the same ID.
     - serious
     - After ``erst_n`` the 128 sets are cleared before any lookup, and the
       walk port sends a sync and discards all responses until the sync is
       answered, before any walk.
     - ereset: a new PASID on a reused context number after the reset, and
       a walk response held back across it
     - passes: testbench at a4a3017
   * - R13
     - Early release and completion signals were unsafe when the tile stream
       or the memory stalled. A release sent ahead let a writer overwrite
       words not yet read, and an early completion let the reader read words
       not yet written.
     - serious
     - Release is made inside the staging unit that performs the reads. The
       tile reader reads only with output space reserved. Completion is
       signalled early only when all remaining words are in the write FIFO
       and will be written within the read latency.
     - backpressure: ``tile_tready`` stalls at each point of a tile.
       latency: memory stalls at the end of a tile.
     - passes: testbench at a4a3017
   * - R14
     - An ``eclk`` reset withdrew ``ARVALID`` from a running memory
       controller, which AXI does not allow.
     - serious
     - The AR register, the count of outstanding reads and the R drain are
       reset by ``mrst_n`` only. A read presented when ``erst_n`` asserts is
       held until accepted, and its returns are discarded.
     - ereset: ``erst_n`` while ``memL_arvalid`` is high and
       ``memL_arready`` is low, with AXI stability checked
     - passes: testbench at a4a3017

Release 1.1
-----------

The plan for release 1.1, which recovers power and area at the top, was
reviewed against the budgets and the mode changes before it was carried out.
The findings below were checked against the reports of the released layout
and the plan was fixed for each. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - covered yet
   * - P1
     - A target on the top's whole leakage could not be met. The 20 SRAMs
       leak 2.578 mW of the 2.805 mW by their views, and all SLVT cells of
       the top together leak about 0.2 mW, so the target would have led to
       leaving the SRAMs out of the figure or to spending setup margin for
       no gain.
     - serious
     - The target is the SLVT share of the top's standard cells, at most
       6%. Their leakage, SRAMs excluded, is recorded against 0.227 mW and
       the saving is shown at its true size.
     - SLVT share from the hold-area report and standard-cell leakage from
       the power groups of the sign-off's per-instance power, on run top-18
     - passes: SLVT 2.35% and standard-cell leakage 0.092 mW against 0.227 mW, run top-18
   * - P2
     - A skew target of 100 ps across the eclk and hclk registers could only
       be met by clocking the divider about 250 ps early and leaving it out
       of the skew, while the sign-off counts it as an eclk sink (194 ps of
       skew in a run that clocked it early). That would change how the
       insertion and skew requirement is measured.
     - serious
     - The divider stays an eclk sink in every skew figure. The gain comes
       from the path between the divider's clock pin and the hclk flops, and
       the target is hclk insertion of at most 600 ps at SS in functional
       mode, with skew across the block at most 100 ps with the divider
       counted.
     - flat clock report with the divider counted, and the sign-off's
       clock skew, on run top-18
     - passes: hclk 520.5 to 541.8 ps at SS, skew across the block 81.4 ps with the divider (339.0 ps) inside the eclk range, run top-18; the sign-off's clock skew on top-18 is 78.9 ps
   * - P3
     - In scan shift, hclk is eclk through the A1 pin of the divider's gate,
       while the layout stages time only the functional constraints. Moving
       the divider alone leaves shift-mode hclk late, so removing the
       padding between eclk and hclk for functional mode fails shift-mode
       hold. Moving the A1 feed as well makes shift-mode hclk early, and the
       hclk-to-eclk paths then need shift-mode hold cells that no layout
       stage adds.
     - serious
     - Targets are stated for each mode together with the source of A1, and
       shift-mode hold is timed at SS, TT and FF before any padding between
       eclk and hclk is removed.
     - flat timing in shift mode at SS, TT and FF and the sign-off's hold in
       both modes, on run top-18
     - passes: flat hold in shift mode +24.5, +15.3 and +9.5 ps at SS, TT and FF, shifting hclk 367.7 to 389.0 ps against an eclk mean of 363.8 ps, run top-18; the sign-off's slack check passed in both modes on top-18 (36 of 36)

Release 1.2
-----------

The plan for release 1.2, a functional ECO on the routed layouts of release
1.1, was reviewed against the RTL, the flow scripts and the figures of
release 1.1 before it was carried out. The plan was fixed for each finding
below. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - covered yet
   * - E1
     - Software reads lane 0's ``WINDOW_HITS`` at 0x424. The top's register
       block decoded lane words 0 to 8 only (``address[5:2] <= 8``), so the
       access was answered at the top with an error and never reached the
       lane. The testbench of release 1.1 checked that 0x424 and 0x5E4
       answer with an error.
     - serious
     - The top forwards lane word 9. The new term sits on the address side
       of the final gate of ``reg_req_valid``, never in series after the
       lane-active select, because ``top_active`` to ``reg_req_valid`` is the
       top's worst setup path. The testbench's unmapped list starts at 0x28.
     - testbench runs ``ring,revision`` (word 9 of every lane without error,
       0x428 to 0x5FC with error) on the patched RTL and, at gate level, on
       both ECO netlists; flat setup at ``reg_req_valid`` before and after
       (runs top-18 and top-19)
     - passes: the run ``ring,revision`` passes on the patched RTL and, in
       the sign-off's gate-level runs, on both ECO netlists (lane 24 of 24,
       top 24 of 24); ``top_active`` to ``reg_req_valid[6]`` +4.4 ps before
       and +4.5 ps after, flat at SS (run top-19), with the word term moved
       to a new AO21 on the address side
   * - E2
     - The eclk leaf nearest the tap flop could be one behind a window
       entry's tag or page gate. The tap would then be clocked only when that
       entry allocates, when ``take_read & row_hit`` is always 0, and the
       count would stay near 0.
     - moderate
     - New flops take only leaves with no clock gate between them and the
       ``eclk`` pin.
     - the sign-off's equivalence check on the ECO netlist (clocks and
       registers) and the N - P run at gate level
     - passes: the ECO takes only leaves reached from ``eclk`` through
       buffers, whose sinks are all flops; the lane's ``equiv`` and ``rtl``
       checks pass, and the run ``micro_tlb,window_hits`` (exact N - P in
       every lane) passes at gate level on the ECO lane (run lane-12)
   * - E3
     - About 35 new flops placed together would all join one of the three
       ``eclk`` chains, which would then differ by about 35, where the lane's
       chain check allows 2.
     - moderate
     - The new flops are spread over the three ``eclk`` chains, and the
       chain report is rewritten.
     - the lane's floorplan and chain check on the ECO layout, and the scan
       shift simulations of the lane and the top
     - passes: chains of 1,920, 1,920 and 1,919 flops, 8,157 of 8,157 scan
       flops on the chains, and 38 of 38 chains shift at the top (runs
       lane-12 and top-19)


Release 1.2 mends
-----------------

The five mends of release 1.2 were reviewed after they were built, in two
readings against the patched RTL, its testbench, the documents and the
requirements: one of the null-row order (mend 1), one of the invalidate
marks, the ring stop's check, the count flags and the malformed term (mends 2
to 5). Each reading worked concrete cases through the RTL cycle by cycle and
ran some of them in the testbench. They found no fault of function, and the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - covered yet
   * - M1
     - A lane's part of a tile is all null and follows a tile with reads
       (every second tile null, or lane 0 all null as for an empty shard).
       The newer tile's null rows wait for the older tile's completion, which
       the tracker reports two cycles after the last word, so the writer is
       idle for 2 cycles at each such tile: 1,020.02 and 1,016.92 bits a
       cycle.
     - moderate
     - The tracker also reports a tile that is one row short, and the writer
       takes the older tile as written from the last word of its last good
       row.
     - testbench run ``workload_null_tiles`` (three patterns, each with a
       pass mark of 1,024)
     - passes on the patched RTL (1,024.00 in each); fails on the RTL before
       the fix (1,020.02, 1,016.92 and 1,023.13)
   * - M2
     - As M1, but the newer tile keeps one read in slot 31, whose data come
       after the older tile's words. The order-head term is registered from
       the head as it was a cycle before, so the writer is idle for 1 cycle
       at such a tile.
     - minor
     - The fix of M1 lets the newer null rows go one cycle earlier, which
       covers this case.
     - testbench run ``workload_null_tiles``, third pattern
     - passes (1,024.00; 1,023.13 before the fix)
   * - M3
     - The specification and the interface said that release 1.2 differs
       from 1.1 only in the two new register fields, while five behaviours
       seen at the ports changed too (for example ``STLB_MISSES`` reads 16
       where 1.1 reads 254).
     - minor
     - Both documents name the five changed behaviours.
     - this page's release notes in both documents
     - done
   * - M4
     - The lane port rule said that reads under other translations do not
       delay ``tlb_inv_done``. Reads return in issue order, so a marked read
       also waits behind an earlier read of its lane, for example one whose
       words wait for a buffer that a replay holds.
     - minor
     - The rule and the invalidate sequence say so, and tell software to
       serve fault records while it polls ``INV_STATUS``.
     - Carrollite-GDMA interface, Lane partition and Invalidate
     - done; not simulated
   * - M5
     - After ``erst_n`` alone the context table is empty, so an invalidate
       reports done at once, while the memory ports still drain reads
       issued before the reset (also true of release 1.1).
     - minor
     - No change to the design. The interface states that such reads are not
       covered and that a frame must be kept until the memory controller has
       answered them.
     - Carrollite-GDMA interface, Invalidate
     - done; not simulated
