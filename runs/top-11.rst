top-11: top on the routed lane's views, first clock tree
=========================================================

The lane's views were written again from the routed and extracted lane
(``make final-views-lane``), one corner in each session and from constraints
without port drivers. The lane shrank from 56.16 x 167.40 um to
52.272 x 157.68 um, so the top was synthesized, floorplanned and placed
again on these views.

.. list-table::
   :header-rows: 1

   * - figure
     - top-10 (old views)
     - top-11
   * - die (um)
     - 583.04 x 362.61
     - 547.94 x 352.89
   * - cells beside the blocks
     - 113,479
     - 113,231
   * - their area (um\ :sup:`2`)
     - 14,608
     - 14,586
   * - worst setup slack, eclk, ideal clocks (ps)
     - +46.3
     - +47.6
   * - worst hold slack, ideal clocks (ps)
     - +22.7
     - +24.3

``make check-floorplan-top`` passed every item: 52.00% utilization, lanes in
one row at R0, channels of 11.66 um, SRAMs facing their logic and all chains
complete. The mclk lockup latch of lane 5 reads 0.0 ps, which is the latch
borrowing time and not a miss.

Clock tree
----------

The first clock tree stage (``make cts-top``) did not finish. Two causes were
found and fixed in ``flow/top/cts.tcl``:

- The hclk divider flop sat at the end of the eclk tree (428 ps), and its
  clock-to-output, an inverter and the AO22 gate put the hclk flops at
  907 ps, 500 ps after eclk. The divider is now fed from the root buffer of
  eclk, which brought hclk within 160 ps of its source.
- An SRAM clock pin loads 25 fF. Hung two at a time on leaf buffers, they were
  clocked at up to 615 ps. Each SRAM now gets its own buffer.

The remaining cause is the memory port. Every input (261 a lane, 2,088 in
all) misses hold by up to 209 ps at the slow corner::

  Startpoint: mem7_rdata[185] (input port clocked by mclk)
  Endpoint: u_lane7 (rising edge-triggered flip-flop clocked by mclk)
    0.0    0.0   clock network delay (propagated)
  162.5 ^ u_lane7/mclk (gdma_lane)
   66.9  239.4   library hold time
                     -209.0   slack (VIOLATED)

The port budget helper counts the budget from the mean arrival of the top's
own mclk registers. The top has none (its mclk lockup latches are not
edge-triggered), so the budget counts from the ideal clock, while each lane
clocks its inputs about 290 ps after the top's mclk pin. Hold repair then ran
out of buffers (13,484 failing endpoints, stopped at the 6% buffer cap), even
with the delay cells freed. This must be settled in the constraints, or the
hold buffers on the memory port will exceed the 10% area cap.

Not done
--------

Routing, GDS, the routed picture and sign-off were not reached.
