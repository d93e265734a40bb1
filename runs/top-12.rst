top-12: first routed top
========================

The lane was rebuilt from a clean build folder (synthesis to GDS and the
views, one corner a session) and the top was synthesized, placed, given its
clock trees, routed and extracted on the routed lane's views with
``make final-top``. It is the first top to reach GDS.

Clock trees
-----------

The tree stage of top-11 had failed. An analysis session with the slow
corner alone, on the tree before repair, showed three causes:

- The SRAM clock pins, taken off the tree and hung on buffers of their own,
  were clocked at 576 to 674 ps, and the eclk flops at 550 to 650 ps.
  Left on the register tree, the SRAMs came out at 420 to 451 ps and the
  flops at 428 to 448 ps (mean 436 ps), with the lanes' eclk pins at 227 to
  239 ps. Those pins carry the lanes' own trees of about 190 ps, so the
  lanes' flops sit level with the top's.
- The hclk divider, fed from the root buffer while it stood far from it,
  saw a 610 ps slew at its clock pin. Its output also drove its scan
  successor across the die (63 fF), which cost another 250 ps. The tree
  builder places the hclk gate at the hclk flops, so the divider and its
  chain now go beside the gate, the divider's other loads get a buffer of
  their own, and the divider takes the nearby eclk net whose arrival puts
  the hclk flops nearest the eclk mean. With a stronger flop (SDFHx4) the
  hclk flops were at about 510 to 580 ps, against 826 to 843 ps before.
- The memory-port inputs missed hold by up to 209 ps because the top has no
  mclk register of its own, so their budgets counted from the mclk pin.
  They now count from each lane's mclk pin once the tree is built. The same
  holds for the lane chains' scan outputs, which now count from their
  lockup latches; lane 7's chain missed its token 100 ps budget by 86.8 ps
  before.

After the tree, 8,619 endpoints missed hold, mostly scan shift paths
between the top's flops (up to 38 ps at the fast corner) and the 2,081
memory-port inputs (65 ps at the fast corner, 75 ps at the slow one). Hold
repair may now add 15% of the cells instead of 6%. It added 11,058 cells
at the tree stage and 8,042 more on the global routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - worst hold (ps)
     - note
   * - clock tree
     - -86.8 (scan_out[31], before the scan output fix)
     - +9.9
     - 11,058 hold cells
   * - global route
     - -14.4
     - +10.0
     - 1,300 tracks over the adjusted capacity on 1,263 gcell edges, all
       with free tracks; tightest at (277, 188) um, 108%
   * - detailed route
     - 
     - 
     - 0 violations, 0 antenna violations
   * - extracted, SS / TT / FF
     - 0.0 / +2.0 / +211.0 (eclk, worst group)
     - +12.3 / +2.0 / -3.4
     - 56% utilization after repair and the tree

The setup figures are the routed layout's own report with three corners in
one session. The hold miss at the fast corner is a functional path between
two entries of lane 7's index FIFO::

  Startpoint: g_index[7].u_fifo.g_entry[0].data[25]$_DFF_P_
  Endpoint: g_index[7].u_fifo.g_entry[1].data[25]$_DFF_P_
  Corner: FF
                         -3.4   slack (VIOLATED)

Not done
--------

The tile outputs were 52.7 ps short at the tree stage; the tile reader's
ring of 1,024-bit words drives the north edge through a one-hot mux, and
repair on the global routes brought eclk to -14.4 ps and the routed layout
to 0.0 ps at the slow corner, with no margin. The hold miss needs an ECO on
the routed database. The sign-off run, flat timing and the clock and
hold-area reports of this layout follow in their own records.
