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
