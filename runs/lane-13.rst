lane-13: the lane's mends of release 1.2 as an ECO on the routed lane
======================================================================

Run lane-13 lays out the lane of release 1.2 with its two mends, the null
rows written in tile order and the invalidate that waits only for reads
under the translations that it removes, as a functional ECO on the routed
lane of release 1.1 (run lane-11). The window-hit counter of run lane-12 is
part of the same patch. The layout was built in the working build at 6
threads, from commit ``9e6156a``.

The patch
---------

The patched lane synthesizes to 29,361 cells and 8,257 registers (28,931
and 8,157 for the counter alone). ``make patch-lane-eco`` first makes the
counter's own edits as in run lane-12. It then compares all 8,661 endpoints
of the patched netlist with the new one under 4,096 patterns:

- 131 registers are new (the null-row maps, the invalidate marks, the
  registered row choice, and the rest of the counter), and 31 are gone (the
  null-row FIFO).
- Holding the 31 registers of the null-row FIFO at their reset value mends
  382 endpoints, the enables of the address pipeline, which read the
  window's stall. One tie cell for each register output does this.
- The other 182 endpoints that differ take a copy of their new cone, which
  reuses every frozen net of equal value.

The patch has 2,876 cells, 166 scan flops among them (35 of the counter), and
rewires 299 pins. ``make test-patch-lane-eco`` shows that the script's check
fails when the copied cones are left out.

Routing and repair
------------------

The three builds differ in how the patch was made and laid out.

.. list-table::
   :header-rows: 1

   * - build
     - layout of the patch
     - result
   * - 1
     - the router's incremental session, copies piled at their endpoints,
       3,394 cells without the tie cells
     - 4,991 edges over capacity and 15,680 violations after the route,
       setup -1,010 ps; extraction stopped (RCX-0577)
   * - 2
     - the whole lane routed again on the held placement, copies placed
       between their inputs and endpoints, repair of the patch's nets only
     - clean route; setup -462.6 ps and hold -5.9 ps at SS in the final
       report
   * - 3
     - as 2, with every net free to be buffered at global route and every
       start cell held
     - clean route; setup +25.9 ps and hold +8.5 ps at SS in the final
       report

In build 2 the worst paths ran from ``u_completion.newest_buffer`` through
the frozen net that selects the older tile's buffer, which three rebuffer
stages carry to 46 and 42 loads, into the new row choice and on to
``reads_retired``. Global route read -761.4 ps with only the patch's nets
free, and -22.0 ps once the repair could buffer the frozen nets too. No start
cell moved or changed size.

Build 3 added 3,876 cells in all, 1,000 of them from the repair. The new
cells took the sites of 16,820 fillers. The frozen check compares the
placement, not the wires, so the whole lane could be routed again.

Figures
-------

The sign-off figures are in run lane-13 of ``runs/signoff.csv`` and in
``runs/runs.csv``.
