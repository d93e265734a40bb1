top-16: power and area recovery at the top
==========================================

Run top-16 rebuilt the top from synthesis with six changes, each made for a
figure of release 1.0 (run top-15) that the top's function and sign-off did
not need. The lane did not change. Each change was first tried alone on the
netlist or layout of top-15 and judged at placement, at the clock-tree step
or at global route, then all were merged and built together as one layout.
That layout is top-16, built at commit ``97b2d42`` at 8 threads, and the
clean release build made it again (see Release 1.1).

Causes and fixes
----------------

Timing-repair buffers. Of the 26,513 ``rebuffer`` cells of top-15, 28,286
had been in place after placement and only 1,773 fewer in the routed top,
so the setup margins of the later stages did not make them. The
timing-driven placer kept the buffers of its own repair passes, run at 30%
and 18% overflow while the cells still spread ("repair_design delta area
+20.72%" in the placement log). Half of them drove another such buffer, a
median of 13.9 um away. Traced to their real drivers and loads, 7,359 sat
on the staging writes, 6,000 in the shared TLB, 3,741 on the tile path,
2,223 on the scan enable tree and 2,028 on lanes' pins. Placement now keeps
none of the placer's passes, and the repairs after placement buffer the
settled cells. With that alone some lockup latches were left far from their
lanes, up to 500 um, which put the long wire on the half cycle from the
lane to the latch. The latches are now placed by their lane's ``scan_out``
pin.

Memory-port hold cells. The layout sessions hold SS and FF together with one
set of delays. Each early check on a memory port took the fast corner's
offsets, so an input's hold at SS was counted from a reference about 45 ps
too early and every input was padded for it. The delays of a layout session
now take the offsets of the corner where each check binds: setup and input
hold at SS, output hold at FF. A session of one corner, as sign-off and flat
timing use, reads exactly the delays of before. The ``mclk`` lockup latches,
which the tree builder had left 30 to 50 ps behind their lanes' registers,
now hang on the ``mclk`` net within 120 um whose falling edge lies nearest
them (13 to 15 ps ahead at the tree's estimate), since a late latch
stretches every output's hold budget by its lag.

Clock gates. The shared TLB, walk queue, register block, dealer and context
table clocked all their storage every cycle. 3,125 of their 4,025 flops now
sit behind 100 clock gates, one for each word or group of words written
together, whose enable is the write condition. The synthesized top fell
from 53,360 to 49,317 cells, since a gated word needs no hold multiplexer.

hclk. The divider's output reached its gate through a buffer that also drove
a long wire to the divider's next-state logic, and the builder's hclk tree
had four buffer levels for 104 flops. The divider now drives one inverter
straight into the gate, and the root at the gate feeds the leaf buffers
directly. The divider's eclk leaf is bounded by the earliest eclk sink, SRAM
clock pins included. In scan shift hclk is eclk through the gate's A1 pin.
A1 had hung on an eclk leaf balanced for the old tree, so the shorter tree
would have pulled shifting hclk about 40 ps earlier, with no layout stage to
repair the shift-mode hold that this costs. A1 now takes the eclk net near
the gate whose arrival puts the shifting hclk flops nearest the eclk mean.
The targets are hclk at most 600 ps at SS in functional mode, the divider no
earlier than the earliest eclk sink, and shifting hclk at the eclk mean.

Taps. The tap cell had also served as the end cap, so each of the 11,691
row pieces had a tap at both ends. ASAP7 has no end cap cell and its rules
ask only for a tap within 30 um of every cell. Taps are now spread evenly
along each row piece, one in each short piece, so that no point lies more
than 29 um from a tap of its own row. Every channel keeps its rows.

SLVT. The repairs insert SLVT buffers whatever the slack of their path, and
over 11,000 of them had 100 ps or more. A new stage on the routed layout
(``vt.odb``, between the routed repair and the final extraction) swaps SLVT
cells to RVT where the path keeps the routed setup margin plus 25 ps, else
to LVT with 10 ps over it, in batches of 1,000 in order of slack, and steps
cells back one flavor where setup at SS, hold at FF or a slew or load limit
broke. Clock-network cells, the reset trees and the buffers between the
scan ports and their chains' ends keep their flavor. The swap needs no new
routing, since the flavors share their footprints.

Attempts that did not work
--------------------------

- Memory-port hold, first attempt: one timing mode per corner in the layout
  sessions, each corner with its own references, and every memory-port hold
  cell taken out at global route before hold repair at each corner. The tree
  step then held 24 memory-port hold cells, but global route put 4,792 back,
  for 378 failing ends, and the session took about 4 minutes more at each
  stage. The routed repair was never run with the modes, so the attempt was
  not carried further.
- Memory-port hold, second attempt: the ``mclk`` lockup latches moved to
  their lanes' registers (kept). Memory-port hold cells fell from 5,970 to
  4,880 in a trial layout.
- SLVT, first runs: the port buffers are kept from repair, so 4,127 SLVT
  port buffers could not be swapped until the stage freed them for the swap
  alone. A rule that held the arrival at lane pins that the lane's views do
  not check stopped the stage twice in the merged layouts, on ``idx_data``
  into lanes 1 and 4, where no swapped cell touched the path: it now counts
  a growth of over 1 ps only, and such a path takes its whole batch back.
  The first merged layout then missed flat setup on ``scan_out[34]`` by 29.7
  ps, whose wire had been swapped to RVT: the top's timing counts a scan
  port's functional budget from the mean of the top's own flops and flat
  timing from the mean of all flops, about 80 ps earlier. Those wires now
  keep their flavor.
- Merged layout before the SLVT stage: at global route 534 edges were over
  the adjusted capacity and setup read -9.5 ps after repair, which the
  routed repair mended.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-15 (release 1.0)
     - top-16
   * - synthesized cells of the top's own
     - 53,360
     - 49,317
   * - routed cells beside the blocks, area (taps included, fill aside)
     - 136,491, 17,244 um\ :sup:`2`
     - 114,716, 16,520 um\ :sup:`2`
   * - standard-cell area, taps aside
     - 16,435 um\ :sup:`2`
     - 16,086 um\ :sup:`2`
   * - die
     - 552.31 x 352.89 um
     - 548.32 x 352.89 um
   * - timing-repair buffers (``rebuffer``)
     - 26,513
     - 9,337
   * - all repair buffers (timing, slew, load, wire length, long wires)
     - 40,960
     - 35,688
   * - taps
     - 27,755
     - 14,859
   * - hold cells, share of standard-cell area
     - 9,084, 3.60%
     - 8,945, 3.51%
   * - hold cells on memory-port paths
     - 5,970 (2.36%)
     - 3,770 (1.49%)
   * - SLVT share of cells
     - 11.65%
     - 2.59%
   * - flat setup, functional, SS / TT / FF
     - +13.6 / +61.4 / +157.2 ps (0.0 at borrowing latches)
     - +10.1 / +168.0 / +232.8 ps
   * - flat hold, SS / TT / FF, both modes
     - +18.0 / +8.4 / +3.5 ps
     - +26.1 / +15.2 / +9.0 ps
   * - flat setup, shift, SS / TT / FF
     - +537.3 / +697.3 / +781.5 ps
     - +537.3 / +697.3 / +781.5 ps
   * - memory-port inputs, worst setup / hold, SS
     - +255.2 / +121.6 ps
     - +285.7 / +92.1 ps
   * - memory-port outputs, worst setup / hold, SS
     - +163.2 / +254.0 ps
     - +202.9 / +155.7 ps
   * - memory-port inputs, worst setup / hold, FF
     - +413.0 / +51.6 ps
     - +429.4 / +31.5 ps
   * - memory-port outputs, worst setup / hold, FF
     - +378.8 / +116.0 ps
     - +392.1 / +65.9 ps
   * - eclk insertion at SS, min to max / skew across the block
     - 334.4 to 415.7 / 81.3 ps
     - 361.6 to 442.7 / 81.1 ps
   * - hclk insertion at SS, functional
     - 651.7 to 669.6 ps
     - 578.8 to 587.3 ps
   * - hclk insertion at SS, shift
     - 376.6 to 394.4 ps
     - 393.4 to 401.9 ps
   * - hclk divider's clock pin at SS
     - 375.2 ps
     - 384.7 ps
   * - mclk insertion at SS
     - 244.0 to 252.6 ps
     - 244.7 to 252.6 ps
   * - global-route edges over the adjusted capacity
     - 457
     - 910
   * - detailed-route violations
     - 0
     - 0

The flat, clock and cell figures come from ``make flat-timing``, ``make
clock-report-flat``, ``make hold-classes-top``, ``make hold-area-top`` and
``make cell-growth-top`` on the layout of top-16. The worst flat setup at SS
is at a flop, and no latch borrows. The earliest eclk sink at SS is now a
lane flop at 361.6 ps, where it was a staging SRAM at 334.4 ps, and the
latest is 27 ps later too. The cause was not traced, and both stay within
the 590 ps cap.

The memory-port hold cells that remain are not needed by any corner timed
alone: without them no memory-port path misses hold at SS, TT or FF, in
either mode, and the worst input keeps +92.1 ps at SS. The layout's own
checks set them, which time the lanes by their views at the lanes' pins and
keep the repair's hold margin. A scripted stage that removes the hold cells
that no corner needs was not written for this release, so the item stays
open at 3,770 cells against its target of 1,500.

.. list-table:: Hold cells of run top-16 (``make hold-classes-top``)
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
     - share
     - endpoints failing without them, functional mode, SS / TT / FF
   * - memory-port paths
     - 3,770
     - 239.8
     - 1.49%
     - 0 / 0 / 0
   * - scan shift between flops
     - 1,829
     - 112.7
     - 0.70%
     - 11 / 70 / 257
   * - other functional paths
     - 3,341
     - 212.4
     - 1.32%
     - 34 / 82 / 251
   * - all
     - 8,945
     - 565.3
     - 3.51%
     -

The SLVT stage swapped 8,161 cells to RVT and 1,803 to LVT. Of the cells
that keep SLVT, the largest groups are register-to-register paths inside the
shared TLB, from the walk queue into the shared TLB, inside the staging
units and the register block, the ring into the register block, and the
index FIFOs into the lanes. Cells on the clock network (clock gates and
their flops' buffers) keep SLVT by rule.

Sign-off
--------

Runs of the sign-off command on this layout so far:

- ``--record --only power`` and ``--record --only size,placement`` (the
  record runs): power 220.76 mW on the workload, 49,317 synthesized cells,
  16,086 um\ :sup:`2` of standard cells, die 193,495 um\ :sup:`2`, all
  three checks passed.
- The whole release run, in the clean release build (see Release 1.1),
  ended in SIGNOFF FAIL after 11,915 s with 27 checks passed: setup +13.6 ps
  at SS, hold +25.9 / +15.2 / +8.6 ps, worst port register 36.7 ps from its
  mean, clock skew 65.0 ps, IR drop 0.78%, power 220.76 mW. The record check
  fails on ``excepted_endpoints`` (864 against 860 recorded), a row that the
  record runs did not renew. The gate-level check fails. The bench passes on the synthesized netlist
  from all four starts, and on the final netlist from three of them; from
  the random start of seed 2 every test of the final netlist fails on the
  same error::

    FAIL  gatesim      12 of 24 items passed, 625 s
          fail final/test=workload: fails from seed2: BENCH FAIL, after: ERROR at 44.500 ns:
          first walk request after erst_n is 462c77150874c37b, not a sync with ID 0

  The rest of each test runs as it should (the workload reaches 1,024 bits
  a cycle). The word ``462c77150874c37b`` is a power-up value, and it is
  well formed (bit 63 and bits 61 to 59 clear). The walk port keeps a
  request that was offered when the reset came until it is accepted, as the
  interface asks, and drops only a word with reserved bits set, which "can
  only be power-up state". A request that the power-up state of the walk
  queue offers before the synchronized reset reaches it is therefore kept
  through the reset and sent ahead of the sync, while the bench's IOMMU saw
  no request held when ``erst_n`` came. That reading comes from the RTL and
  the failing word and was not traced in a simulation. The rule and its
  filter are those of release 1.0, and the final netlist passes from three
  starts and equals the synthesized one by the equivalence check, so the new
  netlist only changed which random start meets the rule. The RTL fix, which
  must tell a power-up request from one offered before a later reset, was
  not made, and the miss stands in ``signoff/pending``. These checks of the same run had passed by then::

    PASS  size, structure, design, bench, equiv, rtl, coverage, crossings, mutants
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  lvs          7 of 7 items passed, 2130 s
    PASS  placement    4 of 4 items passed, 2702 s
    PASS  parasitics, electrical, corners
    PASS  slack        36 of 36 items passed, 3058 s

On a trial layout of the merged changes, before the per-check corners of
the memory-port budgets and the scan-port rule of the SLVT stage, ``--only
slack,clocks`` passed both checks (36 and 28 items, setup +2.9 ps at SS,
hold +8.6 ps).

Power on the workload, by group of cells (``make power-groups-top``, from the
sign-off command's per-instance power):

The figures come from the sign-off command's power check on this layout
(the record run above), grouped by ``make power-groups-top``. Both columns
use the same grouping. The lanes (8 x 8.18 mW) and the SRAMs are counted by
the sign-off command apart from this table.

.. list-table::
   :header-rows: 1

   * - group
     - top-15, cells / mW
     - top-16, cells / mW
   * - whole block on the workload
     - 225.14 mW
     - 220.76 mW
   * - registers
     - 21,900 / 12.640
     - 22,000 / 9.422
   * - clock tree
     - 1,637 / 6.966
     - 1,948 / 6.085
   * - timing repair buffers
     - 26,513 / 6.092
     - 9,337 / 2.867
   * - port buffers
     - 4,127 / 1.913
     - 4,127 / 1.783
   * - hold cells
     - 8,994 / 0.835
     - 8,927 / 0.675
   * - slew, load and wire-length repair
     - 14,447 / 2.491
     - 26,351 / 5.395
   * - other logic
     - 31,118 / 2.117
     - 27,167 / 2.411
   * - the top's standard cells
     - 33.054
     - 28.637
   * - standard-cell leakage (SLVT share of it)
     - 0.227 (0.198)
     - 0.095 (0.059)

.. list-table:: Registers of the five gated units
   :header-rows: 1

   * - unit
     - top-15, mW
     - top-16, registers / clock gates, mW
   * - shared TLB
     - 2.032
     - 0.354 / 0.033
   * - walk queue
     - 0.813
     - 0.126 / 0.025
   * - register block
     - 0.701
     - 0.434 / 0.005
   * - dealer
     - 0.701
     - 0.144 / 0.013
   * - context table
     - 0.413
     - 0.020 / 0.015
   * - all five
     - 4.660
     - 1.078 / 0.091

The register block keeps most of its power, since ``answer_data`` (256
flops) loads every cycle and stays on the free clock. The slew and load
repair doubled its power: with the placer's own passes gone, it buffers
the nets that the timing repair's buffers had split before. The standard
cells' leakage fell by 0.13 mW, at its true size, most of it in the SLVT
cells that the SLVT stage swapped (0.198 to 0.059 mW).
