top-19: lane word 9 and the CONFIG revision as an ECO on the routed top
=======================================================================

Run top-19 adds release 1.2's change to the routed top of release 1.1 (the
layout of top-18) as a functional ECO, on the ECO lane's views of run
lane-12. The top's clock tree, pins, outline and placement are frozen. The
layout was built in the working build at 8 threads.

The patch
---------

The patched top synthesizes to 49,346 cells with no new register. ``make
patch-top-eco`` finds two edits in the frozen routed netlist:

- Lane word 9. Synthesis folds the lane-space decode into the final gate of
  ``reg_req_valid``, an AND5 whose inputs are the lane-active select (the
  late path from ``top_active``), the region and alignment terms and one net
  for ``address[5:2] <= 8`` (``_034336_``, found by its value under 4,096
  patterns). That net's one load moves to a new AO21 that gives
  ``address[5:2] <= 9`` from the address registers' buffered copies. The
  term stays on the address side of the final gate, and nothing is added in
  series with ``lane_active``.
- CONFIG bit 16. The response register's input is an inverter of an OA332
  whose first group carries the late ring address path. The read of CONFIG
  (access start, read, address 0x004) gates the OA332's third pair, C1 and
  C2, which that path does not reach, so the register loads a 1 in bit 16 on
  that read and is otherwise unchanged.

The next state of all 21,733 registers of the patched netlist equals the
new netlist's under the same patterns, and the sign-off's ``equiv`` and
``rtl`` checks prove the routed ECO netlist.

Tries
-----

The first build read the ring address registers' QN nets at the flops, in
the ring stop. The new gates' wires gave those nets 43 fF and 563 ps of
slew, and the ring's 1.0 ns path to ``response_data[16]`` missed by 293.6 ps.
The gates now read the buffered copy nearest to them, and the routed repair
may buffer every net that the patch touched (34 buffers). An OR in front of
the response register then left -7.6 ps on the same path, and a NAND that
took the inverter's place -4.1 ps, because the OA332 then drove two loads.
Gating the OA332's C pair met it: the path is at +12.6 ps in flat timing.

Results
-------

The sign-off command ran on the ECO top in three partial runs of the working
build, and each check passed in one of them. The first, of the layout and
timing checks, passed 20 checks::

  PASS  frozen       3 of 3 items passed, 633 s
  PASS  slack        36 of 36 items passed, 4082 s
  PASS  clocks       28 of 28 items passed, 10609 s
  PASS  routing      5 of 5 items passed, 11121 s
  figures: cells_added=43 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=120

Its power and ir checks stopped because the ECO lane's report did not exist
yet, and its goals failed on 43 cells added against the first goal of 40.
The second, after the lane's whole run, passed lock, design, bench (17 of
17), coverage, mutants, gatesim (24 of 24), power, ir and levels, and wrote
its figures to the record. The third passed size, placement, frozen and the
layout goals, with cells added at most 60.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-18)
     - release 1.2 (top-19)
   * - cells added
     -
     - 43 (9 of the patch, 34 of the repair)
   * - setup / hold, sign-off
     - +4.5 / +9.2 ps
     - +4.5 / +9.2 ps
   * - clock skew / port registers / clock slew, sign-off
     - 78.9 / 21.3 ps / 43.0 ps
     - 78.9 / 21.3 ps / 43.0 ps
   * - power on the workload / IR drop, sign-off
     - 220.94 mW / 0.88%
     - 221.00 mW / 0.87%
   * - mutants / coverage, sign-off
     - 86.7% and 75% / 99.0% and 98.3%
     - 86.7% and 75% / 99.0% and 98.3%
   * - wire length / cell area, sign-off
     - 1,315,168 um / 16,124 um2
     - 1,316,200 um / 16,127 um2
   * - layout's own final setup / hold
     - +10.2 / +9.5 ps
     - +6.0 / +9.5 ps
   * - flat setup, SS (``make flat-timing``)
     - +4.4 ps
     - +4.5 ps
   * - ``top_active`` to ``reg_req_valid[6]``, flat, SS
     - +4.4 ps
     - +4.5 ps
   * - ring address to ``response_data``, worst, flat, SS (1.0 ns bound)
     - +10.9 ps (bit 14)
     - +9.8 ps (bit 0); bit 16 +12.6 ps
   * - flat hold, SS / TT / FF, both modes
     - +24.5 / +15.3 / +9.5 ps
     - +24.5 / +15.3 / +9.5 ps
   * - eclk insertion at SS, earliest to latest; skew
     - 329.8 to 411.2 ps; 81.4 ps
     - 329.8 to 411.2 ps; 81.4 ps
   * - hclk / mclk insertion at SS
     - 520.5 to 541.8 / 241.8 to 251.5 ps
     - 520.5 to 541.8 / 241.8 to 251.5 ps
   * - hold cells, share of the top's cell area
     - 3.16% (8,414)
     - 3.17% (8,426)
   * - SLVT share
     - 2.35%
     - 2.36%
   * - scan chains
     - 38 of 38 pass
     - 38 of 38 pass; lane chains 1,920 / 1,920 / 1,919 / 2,398
   * - four-state check
     - pass
     - pass
