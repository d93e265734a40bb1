lane-07: hold margin for flat timing
====================================

Run lane-06 met hold at every corner, but only by 4.2 ps at the fast corner,
and sign-off read 1.8 ps less than the flow's own extraction (+6.0 ps). The
lane loses another 4 to 6 ps of hold when it is timed flat inside the top, so
lane-06 could miss hold there. The worst paths are the north-edge inputs from
the top (``tlb_rsp_ppn`` and ``tlb_rsp_status`` into ``u_window``), which
have a minimum input delay of 0 against the mean clock arrival.

Fix
---

The hold margin of both hold repairs, after the tree and on the global
routes, was raised from 5 to 10 ps in ``flow/lane/route_settings.tcl``. The
stages from the clock tree on were rerun from the same placement, and the
whole sign-off was run again with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-06
     - lane-07
   * - hold slack at sign-off, SS / TT / FF (ps)
     - +21.5 / +10.8 / +4.2
     - +29.9 / +15.3 / +7.0
   * - setup slack at sign-off, SS (ps)
     - +45.9
     - +45.9
   * - hold cells
     - 1,204 (1.76%)
     - 2,095 (2.89%)
   * - cells, without fill and taps
     - 32,849
     - 33,740
   * - cell area (um2)
     - 5,517
     - 5,579
   * - global route tracks used
     - 36.3%
     - 36.4%
   * - static IR drop
     - 0.31%
     - 0.31%

The extra 891 hold buffers cost 64 um2, and the hold cells stay far under
their 8% cap. Insertion and skew moved by less than 1 ps. Routing and the
DRC deck stayed clean.

Sign-off
--------

::

  PASS  slack        30 of 30 items passed, 168 s
  PASS  routing      6 of 6 items passed, 273 s
  PASS  drc          3 of 3 items passed, 385 s
  PASS  ir           2 of 2 items passed, 742 s
  SIGNOFF OPEN gdma_lane (not signed off): 23 passed; open: mutants, rtl, structure

Every check that fails is a pending row: the mutation score (73.3%), the RTL
check and the two structure items. Note that the RTL, bench and mutant checks
read the working tree's RTL, which had edits in progress during this run,
while the layout comes from the synthesized netlist of the committed RTL. The
equivalence check of that netlist passed. Flat hold across the top was not
timed here.
