top-02: unbuffered lockup latches
=================================

The first top netlist (51,935 cells) was placed with a stand-in lane
abstract of the planned outline and no lane timing view. Adding setup repair
after the timing-driven placement took the worst slack from -348 ps to
-820 ps::

  Startpoint: lockup_lane4_chain3 (negative level-sensitive latch clocked by mclk)
  Endpoint: scan_out[19] (output port clocked by mclk)
       1   99.8 1453.3  474.9  974.9 ^ lockup_lane4_chain3/Q (DLLx1_ASAP7_75t_R)

Cause
-----

The lockup latch of each lane chain was inserted before the ports were
buffered, and it carried a dont_touch. The port buffering skipped the nets
that such a latch drives, and repair did not buffer them either, so each
latch drove the wire to its west-edge scan port alone (100 fF, 1.45 ns
slew).

Fix
---

The placement script now swaps the flops, places once, stitches the top's
chains, inserts the lockup latches without dont_touch, and only then buffers
every port (commit dbb30ee). Latches are on the dont-use list, so repair can
buffer behind them but cannot replace them. The floorplan check confirms
after each placement that all 32 lane chains still pass through their
latches.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-02
     - -820.1
     - -14,524
     - lockup latch to scan_out[19], unbuffered
   * - top-03
     - -136.9
     - -403
     - u_erst_sync to walk_rsp_ready (RTL, since changed)

Both runs used the stand-in lane abstract, so no path into or out of a lane
was timed.
