lane-12: the window-hit counter as an ECO on the routed lane
============================================================

Run lane-12 adds release 1.2's window-hit counter to the routed lane of
release 1.1 (the layout of lane-11, which is that of release 1.0) as a
functional ECO. The RTL change is the patch in ``eco/``, and the frozen RTL,
constraints and flow scripts are unchanged. The layout was built in the
working build at 8 threads.

The patch
---------

The patched lane synthesizes to 28,931 cells (28,731 frozen) with 35 new
registers: the tap ``u_window.row_hit_tap`` and the 34 of the counter
``u_registers.u_window_hits``. ``make patch-lane-eco`` compares the new
netlist with the frozen routed one and writes the edits:

- The tap's input is ``take_read & row_hit``. A row that hits never stalls,
  so this equals ``row_valid & ~row_null & row_hit``. The row-hit net was
  found by its value under 4,096 patterns, half of which copy the row's page
  into some window entries. One net carries it (``_09782_``, an INVx3 with
  13 loads), and it gets one AND4 input beside the window. The lane's
  released reset comes from the nearest of the 18 nets that carry it.
- The counter's logic is the new netlist's cones of the 34 counter
  registers, copied where no frozen net carries the same value (105 cells).
- Word 9 of the read mux is an OR in front of each ``reg_rsp_rdata`` input,
  where the frozen mux gives 0 for word 9 (64 cells and 3 of decode).
- The next state of all 8,157 registers of the patched netlist equals the
  new netlist's under the same patterns. The sign-off's ``equiv`` and
  ``rtl`` checks prove it on the routed ECO netlist.

Clocks and scan
---------------

The new flops take only ``eclk`` leaves whose path from the ``eclk`` pin has
buffers alone and whose sinks are all flops. The first build let them join
any such leaf within 20 um, and 22 of them joined a leaf that had two
sinks: a leaf of clock gates, which the tree builder clocks early for the
gated branches. The lane's ``eclk`` skew at SS rose from 20.7 to 54.2 ps::

  clock: SS     eclk      5759     153.3     207.5     192.4      54.2  pass
  clock:   earliest u_registers.u_window_hits.part[10]$_DFF_P_/CLK

Leaves of clock gates are now passed over. Two flops join leaves 35 and 36
(23 sinks each, 24 allowed), and the other 33 get two new leaves, siblings
of the nearest full leaf on its parent net, each a BUFx6f for its 16 or 17
sinks against the sibling's BUFx8 for 24. The skew is back to 20.7 ps at
SS (181.0 to 201.7 ps, as in release 1.1).

The new scan flops are spread over the three ``eclk`` chains, each group
inserted before the chain flop nearest to it: 12, 12 and 11 flops, so the
chains hold 1,920, 1,920 and 1,919 flops (1,908 each before). The chain
report is rewritten. Chain 2 now has an odd number of flops and its
output is inverted.

Layout
------

The router's edit session places the new cells in free sites near their
anchors, routes the changed nets and runs the detailed router. Every start
cell is held in place. It takes filler sites where it needs room, and the
ECO stage puts back every start filler that no new cell covers (1,165 gave
way) and fills the gaps. The frozen check leaves fillers out: with the
routed lane of release 1.1 as its start, it counts 0 cells removed and 0
moved, so the start needs no filler list.

The first build copied the counter's cones as synthesized and placed the
tap flop beside the window, 56 um from the counter. The tap's net then had
11.8 fF and 193 ps of slew, and the counter's carry path missed setup by
351 ps. The tap flop now stands beside the counter (its input wire has
432 ps to spare), and the routed repair sizes and buffers the new and
touched nets only, with every start cell and every other net held. Its
setup margin is +45 ps, so that no new path sets the lane's figure. The
repair added 41 cells.

Results
-------

Sign-off on the ECO lane without the testbench checks (``signoff run
signoff/gdma_lane_eco.toml --only`` every layout, logic and timing check)
gave SIGNOFF PARTIAL with 22 checks passed and none failed::

  PASS  frozen       3 of 3 items passed, 121 s
  PASS  equiv        5 of 5 items passed, 391 s
  PASS  slack        30 of 30 items passed, 498 s
  PASS  clocks       16 of 16 items passed, 1140 s
  figures: cells_added=252 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=339

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (lane-11)
     - release 1.2 (lane-12)
   * - cells added
     -
     - 252 (211 of the patch, 41 of the repair)
   * - setup, SS (sign-off)
     - +40.3 ps
     - +40.3 ps
   * - hold, SS / TT / FF, both modes (sign-off)
     - +30.2 / +14.9 / +7.9 ps
     - +30.2 / +14.9 / +7.9 ps
   * - eclk insertion at SS, earliest to latest (clock report)
     - 181.0 to 201.7 ps
     - 181.0 to 201.7 ps
   * - eclk skew in the lane, SS / TT / FF (clock report)
     - 20.7 / 15.6 / 13.3 ps
     - 20.7 / 15.7 / 13.9 ps
   * - hold cells, share of cell area
     - 3.14%
     - 3.14% (2,310 cells)
   * - SLVT share of cells
     - 3.32%
     - 3.33%
   * - static IR drop (sign-off)
     - 0.28%
     - 0.28%
   * - cell area (sign-off)
     - 5,591.3 um2
     - 5,623.4 um2
   * - power on the workload (sign-off)
     - 8.18 mW
     - 8.24 mW
   * - scan chains on eclk
     - 1,908 / 1,908 / 1,908
     - 1,920 / 1,920 / 1,919
   * - lane pins (LEF shapes)
     -
     - 750 pins and 806 shapes equal

The whole sign-off of the ECO configuration then ran twice on this layout.
A run with ``--record`` gave SIGNOFF PASS (28 checks) and wrote the lane's
16 figures to the record, and a run with ``--release`` gave SIGNOFF PASS
(29 checks, the record's 18 items within 2%). Its testbench holds the
twelve runs of release 1.2, in which each new test follows a related test of
release 1.1 (bench 16 of 16, gatesim 24 of 24 on the resynthesized and the
routed ECO netlists, mutants 90% of all and 85% of control, lines 99.4% and
branches 99.2%). The first try held twenty runs, one for each test, and
failed the design check (at most 12). No mutant of the sign-off's draw fell
in the new logic.
