top-18: clock slew at the mclk lockup latches
==============================================

Run top-18 rebuilt the top from its clock-tree stage to mend the one check
that failed on the layout of top-17: the clock slew at the ``mclk`` lockup
latches of lanes 4 to 7. The RTL, the synthesized netlists, the placement and
the lane are those of top-17. The layout was built at 8 threads at commit
``c85422b``, first in the working build and then by the clean release build
of the same commit, whose top GDS is byte for byte the same.

Clock slew at the lockup latches
--------------------------------

The sign-off's clock check on top-17 failed at TT in both modes::

  FAIL  clocks       26 of 28 items passed, 8978 s
        fail slew/func/TT: 63.099 ps (at most 60), lockup_lane4_chain3/CLK; 4 of 21765 pins over

The clock-tree step moves each lane's ``mclk`` lockup latch from the leaf
that the builder gave it to the ``mclk`` net within 120 um whose arrival lies
nearest the lane's registers. In top-17 that hung the latches of lanes 0 to
3 on one trunk net (``clknet_5_0__f_mclk``, a BUFx8) and those of lanes 4 to
7 on another (``clknet_5_2__f_mclk``, a BUFx16f at x = 397 um). The second
net ran from 294 to 491 um along the lanes' north edge, and still carried
the two leaf buffers that the latches had left, which then clocked nothing.
A timing session at TT on the sign-off's layout and extraction gave the same
slews as the check (63.1, 61.6, 61.2 and 60.3 ps at the latches of lanes 4,
7, 0 and 3).

Each ``mclk`` latch now gets a buffer of its own (BUFx4f, LVT) placed beside
it, and the buffer's input takes the trunk net. The buffer's delay, measured
on the placement estimate (20.6 to 22.9 ps at SS), counts in the choice of
net. After the move, the step removes every clock buffer whose output no
longer reaches a load: the four old ``mclk`` leaves, the two trunk buffers
behind them, and seven ``eclk`` leaves that clocked only lockup latches
before those moved (13 buffers).

::

  cts: lockup_lane4_chain3 from clknet_leaf_6_mclk at +56.6 ps to clknet_5_2__f_mclk at +11.1 ps against lane 4's registers, buffer 22.9 ps
  cts: 8 lockup latches moved to other mclk nets
  cts: 13 idle clock buffers removed

The same timing session on the new layout gives 6.4 to 7.4 ps at the eight
latches at TT. The latches now come after their lanes' registers instead of
before them: the memory ports' ``-max`` inputs and ``-min`` outputs count
from the latches, 415.3 to 419.4 ps from the lanes' pin references at SS
(412.5 ps at most in top-17), and 404.0 to 407.8 ps at FF.

The same session found the CLK pins of a few clock-gate copies (run top-17)
at up to 81.7 ps at TT, on ``eclk`` nets up to 60 um from their driver. The
sign-off's slew bar counts register clock pins, which these are not, and
the electrical check holds them to the Liberty limit. They are listed as a
weakness.

Figures
-------

The layout of top-18 (commit ``c85422b``) against top-17. The flat, clock and
hold-cell figures come from the clean release build's steps ``flat-timing``,
``clock-report-flat``, ``hold-area-top`` and ``hold-classes-top``. Figures
that pass through an SRAM rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
   * - flat setup at SS, functional
     - +8.1 ps
     - +4.4 ps
   * - flat hold at SS / TT / FF, both modes
     - +23.2 / +15.4 / +7.7 ps
     - +24.5 / +15.3 / +9.5 ps
   * - memory-port ``-max`` inputs from the lanes' pin references at SS
     - 412.5 ps at most
     - 415.3 to 419.4 ps
   * - eclk insertion at SS, skew across the block
     - 330.2 to 416.1 ps, 85.9 ps
     - 329.8 to 411.2 ps, 81.4 ps
   * - hclk insertion at SS, functional / shift
     - 520.5 to 541.2 ps / 367.3 to 387.9 ps
     - 520.5 to 541.8 ps / 367.7 to 389.0 ps
   * - mclk insertion at SS
     - 242.7 to 252.9 ps
     - 241.8 to 251.5 ps
   * - worst clock slew at a register clock pin, TT
     - 63.1 ps (``mclk`` lockup latch)
     - 7.4 ps at the ``mclk`` latches
   * - hold cells, all / on memory-port paths
     - 8,841 (3.46%) / 3,704
     - 8,414 (3.16%) / 3,238
   * - standard-cell area (hold-area script)
     - 16,031.0 um\ :sup:`2`
     - 16,123.9 um\ :sup:`2`
   * - SLVT share
     - 3.01%
     - 2.35%
   * - global-route edges over the adjusted capacity
     - 9,174
     - 2,078
   * - detailed-route violations
     - 0
     - 0

Flat setup at SS fell by 3.7 ps. The worst path now runs from the top's
``top_active`` register through its buffered fan-out to
``u_registers.reg_req_valid[6]`` (+4.4 ps), on partly RVT buffers. The
layout's own timing of the top alone ended at +10.2 ps at its worst endpoint.
The memory-port paths carry 466 fewer hold cells, although
their outputs' hold now counts from the later latches.

Sign-off on this layout
-----------------------

The clean release build of commit ``c85422b``
(``make signoff SIGNOFF_BARS=--release SIGNOFF_TOP_THREADS=12``, from a
fresh clone into an empty build folder, with the locked files beside it) ran
in one piece for 12,606 s and passed every step. Both levels ended in SIGNOFF
PASS with the release bars::

  SIGNOFF PASS gdma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  slack        36 of 36 items passed, 3653 s
  PASS  clocks       28 of 28 items passed, 9773 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gdma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - figure
     - top-17 (in parts)
     - top-18 (release run)
   * - setup / hold slack
     - +13.2 / +9.4 ps
     - +4.5 / +9.2 ps
   * - clock skew, port registers from their mean, worst clock slew
     - 84.6 ps, 19.8 ps, 63.1 ps (failed)
     - 78.9 ps, 21.3 ps, 43.0 ps
   * - power on the workload
     - 220.71 mW
     - 220.94 mW
   * - static IR drop
     - 0.89%
     - 0.88%
   * - standard-cell area
     - 16,031 um\ :sup:`2`
     - 16,124 um\ :sup:`2`

The record check passed against ``runs/signoff.csv`` as renewed on top-17,
so the file was not renewed. ``make handoff`` then built the hand-off set
(49 files, manifest from ``c85422b``) in the same build folder on this
layout, with every layout stamp held (``make -o``) so that no stage could run.
