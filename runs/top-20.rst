top-20: the top's mends of release 1.2 as an ECO on the routed top
===================================================================

Run top-20 lays out the top of release 1.2 on the lane views of run lane-13,
as a functional ECO on the routed top of release 1.1 (run top-18). Besides
the word-9 term and the revision bit of run top-19, the patch carries three
mends: the ring stop's check state after an acknowledge, the shared TLB's
count flag for each request entry, and the dealer's malformed term. The
layout was built in the working build at 8 threads, from commit ``9e6156a``
with the top's repair changed as below.

The patch
---------

``make patch-top-eco`` makes the top's own edits of run top-19 and then
compares all 30,236 endpoints of the patched netlist with the new one, the
inputs of the lanes and SRAMs among them, whose pin directions come from
their views. Eight endpoints differ, and there are 16 new registers (the
count flags of the shared TLB). The ring stop's check uses a state code that
was free, so it adds no register. The patch has 141 cells and rewires 15
pins, and the new flops join the four ``eclk`` chains of the top (5, 4, 4
and 3 flops).

The 32 lockup latches of the chains are absent from the synthesized netlist.
Holding them at 0 mends no endpoint, so none was tied.

Routing and repair
------------------

.. list-table::
   :header-rows: 1

   * - build
     - repair
     - setup, hold at SS (final report)
     - cells added
   * - 1
     - the patch's nets only
     - -10.6 ps, +9.5 ps
     - 364 (223 by the repair)
   * - 2
     - every net free to be buffered, every start cell held
     - +0.4 ps, +9.6 ps
     - 2,936 (2,795 by the repair)

In build 1 the only paths that missed ran from ``u_registers.reg_req_addr``
to the lanes' ``reg_req_addr`` pins, for example -10.6 ps into
``reg_req_addr[3]`` of lane 7. These nets are frozen. The lane views of run
lane-13 give those inputs a later setup, because the ECO lane reads the
address in its new logic. The repair of build 2 may buffer frozen nets. It
closed the miss, but it also buffered many paths that already met, and a
repair aimed at the failing paths alone was not tried.

The router's incremental session routed the 141 cells with 44 edges over
capacity and no violation.

Figures
-------

The sign-off figures are in run top-20 of ``runs/signoff.csv`` and in
``runs/runs.csv``.

Run top-21: on the views of lane-14
-----------------------------------

Run top-21 repeats the ECO on the views of run lane-14, whose patch comes
from the biased patterns (132 cells, 16 flops, 8 endpoints). Both repairs
were tried again.

.. list-table::
   :header-rows: 1

   * - build
     - repair
     - setup, hold at SS (final report)
     - cells added
   * - 3
     - every net free to be buffered, every start cell held
     - -170.2 ps, +9.5 ps
     - 1,672 (1,540 by the repair)
   * - 4
     - the patch's nets only
     - -140.7 ps, +9.5 ps
     - 243 (111 by the repair)

The worst paths of both builds run from ``u_ring_stop.request_address`` into
``u_registers.response_data`` and ``u_registers.inv_pasid``, under the
crossing's 1 ns bound, through frozen cells only (for example -31.8 ps into
``response_data[22]``). The router's incremental session left 45 edges over
capacity before the repair. The cause of the miss on these frozen paths,
which met in run top-20, was not traced, and no sign-off run was made.

Run top-22: on the views of lane-15
-----------------------------------

With the views of lane-15 and the repair on the patch's nets only, the same
patch of 132 cells added 344 cells (220 by the repair), and the final report
shows -7.4 ps setup and +9.5 ps hold at SS. The path from ``top_active`` to
``reg_req_valid``, which missed by 140.7 ps in top-21, meets. The paths that
miss now are these:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
   * - ``u_shared_tlb.state[12]``
     - the address of ways 1, 3 and 0 of the shared TLB
     - -7.4, -6.8, -3.6
   * - ``u_registers.reg_req_addr[3]``
     - ``reg_req_addr[3]`` of lane 7
     - -3.7
   * - ``g_index[7].u_fifo.read_pointer``, ``g_index[5]...``
     - the index inputs of lanes 7 and 5
     - -3.4, -0.7

The count flags of the shared TLB load the nets that write a request entry,
which lie in the cone of the SRAM address. No sign-off run was made.

Run top-23: on the views of lane-16
-----------------------------------

The same ECO on the views of lane-16 added 265 cells (138 by the repair), and
its final report misses setup by 162.6 ps at SS, from ``lane_active_q[0]``
into the new count flag ``u_shared_tlb.uncounted[1]``, and by 135.1 ps from
``top_active`` to ``reg_req_valid[6]`` again. The results of the top ECO move
by over 100 ps between lane views that differ by a few picoseconds, and the
cause was not traced.

Run top-24: far reads through a buffer, and a last repair
----------------------------------------------------------

The cause of the swings is the placement of the copied cells. A copied gate
is placed between its endpoint and its inputs' drivers, and it reads the copy
of each input net nearest to its endpoint. In top-23 the AND gate
``eco_054021`` was placed at (351.4, 122.9) um and read ``net176687``, a
buffered copy of the ``top_active`` select whose nearest pin is at (293.8,
180.1) um. That 115 um branch hung on the top's worst path (``top_active`` to
``reg_req_valid``, +4.4 ps in release 1.1), and the repair buffered the
touched net with five buffers in series, three of them ``HB1xp67``:

.. code-block:: text

   load_slew226452/Y (HB1xp67_ASAP7_75t_R)   38.9   863.8
   load_slew226455/Y (HB1xp67_ASAP7_75t_R)   51.9   945.6
   ...
   u_registers.reg_req_valid[6]$_DFF_P_/D            -135.1 slack (VIOLATED)

Whether the repair chose to do this depended on small differences in the
lane views, hence the swings. The patch now reads a frozen net through a new
``BUFx2`` beside that net's nearest pin wherever a new cell lies more than 15
um from every pin of the net (48 nets, so the patch has 175 cells). The
frozen net then gains one input pin and no long branch.

The ECO on the views of lane-16 then missed setup by 6.9 ps at SS, into the
shared TLB's SRAM address from ``u_shared_tlb.state[12]``. The path runs
through frozen cells only, and its stages were 17 ps slower than in release
1.1: the flop's clock leaf took a new count flag (+4.2 ps of latency), and its
output net took the scan input of another (load 4.2 fF before, 8.2 fF after).
A new stage on the routed ECO layout (``flow/top/functional_fix.tcl``) finds
the nets of every path under the repair's setup margin of 10 ps, lets the
repair buffer those nets alone, and keeps every cell as it is.

.. list-table::
   :header-rows: 1

   * - build
     - setup, hold at SS (final report)
     - cells added
   * - top-23
     - -162.6 ps, +9.5 ps
     - 265
   * - top-24, ECO stage
     - -6.9 ps, +9.5 ps
     - 375 (200 by the repair)
   * - top-24, last repair on the nets of the failing paths (122 nets)
     - met (worst eclk endpoint +1.2 ps), +9.5 ps
     - 407
   * - top-24, last repair on the nets of paths under 10 ps (756 nets)
     - met, +9.5 ps
     - 454

Flat timing of the second build missed by 0.9 ps at SS, from ``idx_tdata[193]``
to ``u_dealer.in_data[193]``. The input's budget counts from the mean
``eclk`` arrival, which takes in the lanes' registers and moved with the
lane's tree, so the top's own report had 1.2 ps in hand there. The margin of
the third build covers such paths. The layout of top-24 was not signed off,
because the lane mend of run lane-17 followed.
