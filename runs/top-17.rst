top-17: power-up walk request, clock reference and gated branches
=================================================================

Run top-17 rebuilt the top from synthesis to mend the gate-level miss of the
release run of top-16, and then two faults that its own first layouts
showed: a setup miss in sign-off that the SLVT stage's clock reference hid,
and a clock gate's tree branch that put the skew across the block over its
limit. The lane is that of top-16. Each fix was judged on the layout before
it, and the last layout, built at 8 threads at commit ``ba6093c``, is the
one that the figures below describe.

Power-up walk request
---------------------

The top's release run of top-16 failed its gate-level check. From the random
start of seed 2, every test of the final netlist failed at 44.5 ns::

  ERROR at 44.500 ns: first walk request after erst_n is 462c77150874c37b, not a sync with ID 0

The word is a power-up value of the walk port's request register (type 1 and
ID 6, with the reserved bits that the port checks clear). The walk port keeps
a request that is offered when ``erst_n`` comes until the IOMMU accepts it,
because the IOMMU is not reset with the block. A request that the power-up
state offers is kept in the same way and reaches the IOMMU ahead of the
sync, while the testbench's IOMMU saw no request held when the reset came.

The cause was traced in a simulation. The RTL testbench was built once with
the walk port's request register starting at that word and ``walk_req_valid``
high. The RTL of top-16 failed at 44.5 ns with the same error, and the fixed
RTL passed the same run.

The walk port now keeps such a request only while the ring is out of reset.
An ``erst_n`` alone keeps it as before. With ``rrst_n`` low as well, as at
power-up, the whole block is in reset, and ``walk_req_valid`` falls within
three ``hclk`` cycles of the synchronized ring reset. The interface
description states the rule. The port takes the ring reset from its existing
synchronizer on ``eclk`` (``u_rrst_eclk_sync``), so no new crossing is made.
The top synthesizes to 49,312 cells of its own (49,317 before).

Checks of the sign-off command on the new RTL and netlists (``--only``
runs, on the first layout of this run). Every test passed on both netlists
from every start, and the one failed item was the pending row of the miss,
which was then removed::

  FAIL  gatesim      24 of 25 items passed, 694 s
        fail pending/*: nothing fails under the pending row gdma:gatesim: remove the row
  PASS  bench, coverage, equiv, rtl, size, structure, crossings, design, lock
  PASS  mutants      86.667 % (26 of 30), control 75 % (15 of 20), same survivors as top-16

Clock reference of the SLVT stage
---------------------------------

A run of ``--only exceptions,constrained,slack,parasitics --record`` on the
first layout of this run failed the slack check by 0.4 ps::

  FAIL  slack        35 of 36 items passed, 2041 s
        fail setup/func/SS: -0.000374 ns (at least 0), idx_tvalid to u_dealer.u_in_gate.u_icg/ENA

The layout's own timing gave the same path more than 10 ps. The port budgets
count from the mean clock arrival, and the constraints choose the register
nearest that mean when they are read. The SLVT stage read them before it
extracted the routed wires, so the reference was chosen on arrivals without
wire delay. Timed on the routed wires, the reference that the stage used lay
at 385.8 ps on ``eclk`` at SS, and the one chosen after extraction at
395.9 ps (sign-off, choosing at SS alone, took 398.5 ps). The path's slack in
the layout's own timing fell from 11.9 ps to 1.8 ps once the constraints
were read again after extraction. The stage had therefore swapped cells on
the index inputs' paths back to RVT against a margin that was not there.

The SLVT stage and the final stage's reports now read the constraints after
extraction. On the same routed layout this changed only the stage's choice of
cells (10,771 to RVT and 903 to LVT, against 10,791 and 882), and the slack
check then passed 36 of 36.

Skew across the block
---------------------

On that second layout ``make clock-report-flat`` failed at SS::

  flat_clock: SS eclk  all  67288  331.5  364.3  439.9  108.4 ...  FAIL
    g_staging[6].u_staging.g_sram[0].u_sram.u_ram/clk / u_dealer.g_row_base[6].word[32]$_DFF_P_/CLK

The nine latest sinks were bits 32 to 40 of the dealer's row base for lane 6,
at 439.6 to 439.9 ps, and the next were 34 ps earlier. The row base's 41
flops sit behind one clock gate, and its leaf buffers lay 90 to 475 um from
the west edge, so the builder's tree for the gate had a branch that ran
94 um east from the gate, then 63 and 78 um on. At the clock-tree step,
priced on M5, that branch arrived with the other (174.8 ps at its first
buffer, against 175.5 ps). Routed, the first buffer of the branch came
100 ps after the gate. In top-16 the earliest sink came at 361.6 ps, so a
latest sink at 442.7 ps still met the limit; here the SRAMs' clock pins
came 30 ps earlier.

Attempts at the clock-tree step:

1. Flattening the gated trees whose flops lag the mean by more than 30 ps
   (the gate driving its leaf buffers straight). At the clock-tree step's
   estimate no gate lagged that much (the dealer's row base for lane 6 led
   the mean by 4.7 ps), so nothing changed. The estimate cannot see the lag,
   and the rule was dropped.
2. Copies of the gate. Every tree buffer that lies more than 60 um from its
   gate gets a copy of the gate beside it, with the same enable and scan
   enable, clocked from the eclk net within 60 um whose arrival is nearest
   the gate's. This needs no estimate of the long wire. The layout has 24
   copies, and the equivalence check of the final netlist against the
   synthesized one passes with them. The skew across the block is now
   85.9 ps at SS (330.2 to 416.1 ps), and the latest sink is a flop of the
   shared TLB.

With the copies, the SLVT stage met a batch that did not settle: after 14
rounds its last two broken endpoints still had swapped cells beside them,
and the stage stopped with an error. A batch that does not settle now goes
back to SLVT whole, and the stage ends there. In this run that was the
twelfth batch, with setup slack between 87.2 and 34.4 ps.

Figures
-------

The layout of top-17 (commit ``ba6093c``) against top-16. The flat, clock
and hold-cell figures come from ``make flat-timing``, ``make
clock-report-flat``, ``make hold-area-top`` and ``make hold-classes-top``,
the power groups from ``make power-groups-top`` on the sign-off's power
report. Figures that pass through an SRAM rest on typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16
     - top-17
   * - synthesized cells of the top's own
     - 49,317
     - 49,312
   * - flat setup at SS, functional
     - +10.1 ps
     - +8.1 ps
   * - flat hold at SS / TT / FF, both modes
     - +26.1 / +15.2 / +9.0 ps
     - +23.2 / +15.4 / +7.7 ps
   * - memory-port budgets from the lanes' registers, SS: inputs' earliest,
       outputs' latest
     - -15.3 ps, 415.3 ps
     - -12.5 ps, 412.5 ps
   * - eclk insertion at SS, skew across the block
     - 361.6 to 442.7 ps, 81.1 ps
     - 330.2 to 416.1 ps, 85.9 ps
   * - hclk insertion at SS, functional / shift
     - 578.8 to 587.3 ps / 393.4 to 401.9 ps
     - 520.5 to 541.2 ps / 367.3 to 387.9 ps
   * - hclk divider's clock pin at SS
     - 384.7 ps
     - 338.6 ps
   * - mclk insertion at SS
     - 244.7 to 252.6 ps
     - 242.7 to 252.9 ps
   * - standard-cell area (sign-off)
     - 16,086 um\ :sup:`2`
     - 16,031 um\ :sup:`2`
   * - hold cells, all / on memory-port paths
     - 8,945 (3.51%) / 3,770
     - 8,841 (3.46%) / 3,704
   * - SLVT share
     - 2.59%
     - 3.01%
   * - taps
     - 14,859
     - 14,859
   * - global-route edges over the adjusted capacity
     - 910
     - 9,174
   * - detailed-route violations
     - 0
     - 0
   * - top power on the workload (sign-off)
     - 220.76 mW
     - 220.71 mW
   * - top's standard cells / timing-repair buffers
     - 28.64 mW / 9,337 cells, 2.87 mW
     - 28.59 mW / 6,488 cells, 2.55 mW
   * - registers of the five gated units / their clock gates
     - 1.078 / 0.091 mW
     - 1.080 / 0.094 mW
   * - standard-cell leakage (SLVT share of it)
     - 0.095 (0.059) mW
     - 0.101 (0.066) mW
   * - static IR drop at the top (sign-off)
     - 0.78%
     - 0.89%

The global route of top-17 leaves ten times as many edges over the adjusted
capacity as that of top-16, all of them with free tracks, and the detailed
route ends with no violation. The cause was not traced.

Sign-off on this layout
-----------------------

The sign-off command ran on the layout of top-17 in parts, each with
``--only`` and an output folder of its own, side by side. A part that ran
the whole of the power check beside the lane's own sign-off failed, because
the lane's run empties the folder whose report the top's power and IR-drop
checks read, and a part that held the DRC check was stopped by the machine
running out of memory; both were run again alone. The lane's own whole run on the same build ended
in SIGNOFF PASS (28 checks), which the top's levels check reads.

::

  PASS  lock, design, bench, coverage, crossings, levels, goals
  PASS  mutants      86.667 % (26 of 30), control 75 % (15 of 20)
  PASS  size, structure, equiv, rtl
  PASS  gatesim      24 of 24 items passed, 1643 s
  PASS  placement, macros, grid, routing, electrical, corners, parasitics
  PASS  lvs          7 of 7 items passed, 3102 s
  PASS  drc          3 of 3 items passed, 1598 s
  PASS  power        220.7 mW on the run test=workload, mode func, corner TT
  PASS  ir           0.89129 % (at most 2), 6.24 mV at clkbuf_9_6__f_eclk
  PASS  slack        36 of 36 items passed (setup +13.2 ps, hold +9.4 ps)
  PASS  exceptions, constrained, sdc
  FAIL  clocks       26 of 28 items passed, 8978 s
        fail slew/func/TT: 63.099 ps (at most 60), lockup_lane4_chain3/CLK; 4 of 21765 pins over
        fail slew/shift/TT: 63.099 ps (at most 60), lockup_lane4_chain3/CLK; 4 of 21765 pins over
  N/A   antenna, frozen, rebuilt, faults

The DRC check, run again alone at 9 threads, passed (3 of 3 items, 1,598 s).

The clock check's other figures pass: clock skew 84.6 ps, port registers
19.8 ps from their mean. The four pins over the slew limit are the ``mclk``
lockup latches of lanes 4 to 7. The clock-tree step hangs each ``mclk`` latch
on the trunk net within 120 um whose falling edge lies nearest its lane's
registers, and in this layout all four of lanes 4 to 7 took one net
(``clknet_5_2__f_mclk``), and all four of lanes 0 to 3 another, so the net's
wire to the farthest latch is long. In top-16 the check passed. The fix, not
made in this run, is to spread the latches over the trunk's nets or give
them a leaf buffer; the miss stands in ``signoff/pending``.

The record (``runs/signoff.csv``) was renewed by the runs with ``--record``:
864 endpoints under exceptions, 102,601 timed endpoints, setup +13.2 ps and
hold +9.4 ps, 49,312 synthesized cells, 16,031 um\ :sup:`2` of standard
cells and 220.71 mW. The routed wire length, which only the routing check
measures, was not renewed.

The hand-off set (49 files) was built on this layout with ``make handoff``. Its
first hold reports of the top read the constraints before the extracted
wires and showed -1.9 ps at FF on memory-port inputs, which sign-off and
flat timing pass; with the wires read first (commit ``2f009d0``) the top's
reports give +23.2 / +15.4 / +7.7 ps at SS, TT and FF in both modes.
