top-04 to top-06: first top with the lane views
===============================================

The top netlist of 53,103 cells (19,186 registers) was synthesized against
the lane's slow timing view and placed with the lane abstract of
55.73 x 166.86 um. The die came out at 621 x 338 um for 52% utilization.
Placement left the slow corner 249 ps short::

  Startpoint: lockup_lane7_chain3 (negative level-sensitive latch clocked by mclk)
  Endpoint: scan_out[31] (output port clocked by mclk)
                      279.6  779.6   time given to startpoint
                             1218.9   data arrival time
  Startpoint: tile_tready (input port clocked by eclk)
  Endpoint: u_tile_reader.fifo_user[2][2]$_DFFE_PP_
                             -168.7   slack (VIOLATED)

Cause
-----

Each lane chain leaves through a lockup latch that opens on the falling
edge, but the scan outputs were timed against the next rising edge. Lane 7's
mclk chain reaches its latch late and then crosses the die to the west edge,
which cannot fit into the half cycle that was left. The second path is
tile_tready, which after its 500 ps budget selects the shift of the whole
1,024-bit output FIFO across the north band.

With those two out of the way (top-05), the worst paths were the register
hub: u_lane7/reg_rsp_valid to u_registers.response_data at -53.0 ps, and
the ring stop to the hub at +3.0 ps against its 1 ns bound. The hub sits
between the ring stop at the west edge and lanes up to 500 um away, while
the placed picture showed the 80 um west band nearly empty.

Fix
---

* The lane scan outputs are timed from the falling edge to the next one in
  both modes, and scan ports keep a 100 ps budget in functional mode
  (top-05).
* The floorplan puts the whitespace of the 52% die into the gap above the
  lanes (30 um) and the north band (24 um) instead of the west band, which
  shrank from 80 um to 38 um (top-06). The die is now 580 x 362 um.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - top-04
     - 621 x 338
     - -248.9
     - -16,120
     - lane 7 mclk lockup latch to scan_out[31]
   * - top-05
     - 621 x 338
     - -53.0
     - -2,655
     - u_lane7/reg_rsp_valid to the register hub
   * - top-06
     - 580 x 362
     - -66.4
     - -10,459
     - tile_tready to the output FIFO

In top-06 only the tile_tready paths fail. The hub paths gained 220 ps
(+167 ps from lane 7, +76 ps from the ring stop). tile_tready spends about
490 ps after its budget in 14 buffers that carry the select 270 um each way
from the centre, so no placement closes it. It needs a registered ready in
the tile reader.

A global route of top-06 converged with no overflow, its tightest spot at
118% of what detailed routing can fill (0.8% of the die above 100%). Timed
on the global routes, the worst path moves to the shared-TLB SRAM address
(-72.0 ps), which the placement estimate had at -31.6 ps.

Not checked: hold (clocks are ideal), the fast corner, and any path inside
a lane, which the lane's view of its placed, unrouted database stands for.
The SRAMs have a typical view only.

Later
-----

With the top RTL of 8f230d4 and the lane's 56.16 x 167.40 um views, the same
scripts gave a 583.20 x 362.61 um die and -14.5 ps at placement (top-07),
still on tile_tready alone. Timed on the global routes it is -57.9 ps, at
the shared TLB's virtual page register.
