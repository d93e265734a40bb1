lane-03: setup miss on the address adder
========================================

The lane RTL at 909877e (new counters and FIFO fill logic) placed with a
setup miss at the slow corner::

  tns max -25.0
  wns max -11.3
  Startpoint: u_address.product_base[18]$_DFFE_PP_
  Endpoint: u_address.row_address[36]$_DFFE_PP_
  162.8 v u_address.product_base[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)  14.9 fF, slew 178.9

Cause
-----

The three failing endpoints are bits 36, 39 and 40 of the row address. Stage 3
of the address generator adds three 41-bit words in one cycle
(``product_base + product_low + {product_high, 9'b0}``), which synthesis
builds as a row of full adders followed by a carry network. The path spends
163 ps in the clock-to-output of a one-strength scan flop that drives 15 fF
of full-adder inputs, and 530 ps in the adder itself. The next paths
(+4 to +18 ps) run from ``index_pitch`` through the 32 x 9 partial product of
stage 2 into ``product_low``. Placement only repaired slew and load, so
nothing sized the flop.

Fix
---

Setup repair by sizing and buffering now follows legalization in the
placement script (commit 51a46f7)::

  [INFO RSZ-0051] Resized 12732 instances: 1350 up, 0 up match, 1350 down, 10032 VT

The Vt swaps added 541 LVT and 350 SLVT cells net, and the worst path moved
to the stage 2 partial product (``index_pitch[2]`` to ``product_low[33]``,
+39.9 ps).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - cell area (um2)
     - SLVT
   * - lane-03
     - -11.3
     - -25.0
     - 35,874
     - 6,030
     - 3.5%
   * - lane-04
     - +39.9
     - 0.0
     - 36,131
     - 6,062
     - 4.5%
   * - lane-05
     - +65.0
     - 0.0
     - 36,156
     - 6,094
     - 3.8%

The RTL then split the row address sum into two stages with a registered
lower carry (bbfaf1f), and lane-05 placed it with +65.0 ps. Its worst paths
are now the stage 2 partial products (``index_pitch`` to ``product_low`` and
``product_high``, +65 to +68 ps), where one decoded pitch bit drives 35
partial-product gates ahead of a full-adder tree. The fault-record read in
``u_registers`` (+75 ps) and the window's match-and-count update of
``open_rows`` (+77 ps) follow.

The early sign-off of lane-04 and lane-05 passed (lock, placement, exceptions,
constrained and sdc), and so did the crossing check on its placed netlist.
A trial global route of lane-04 on M2 to M6, with the platform's 25%
adjustment, ended with no overflow, and so did that of lane-05 (37.0% of the
tracks)::

  Total          1116530        407844           36.53%             0 /  0 /  0

Hold (-9 to -11 ps with ideal clocks) is left to the clock tree stage, and DRC was
not measured.
