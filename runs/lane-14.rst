lane-14: the lane ECO with a sound patch and short new clock leaves
===================================================================

Run lane-13 ended with three failed sign-off checks. Run lane-14 mends their
causes in the patch script and lays the lane out again in the same way, from
the same frozen lane, at 12 threads.

What lane-13's sign-off showed
------------------------------

::

    FAIL  equiv   fail registers: 81 of 8278 registers' next states differ from the
                  synthesised netlist: u_read_issue.reads_retired[4], ...,
                  u_staging_writer.credits[0] and 76 more
    FAIL  rtl     4 of 5 items passed
    FAIL  gatesim 11 of 24 items passed
    FAIL  clocks  slew/func/TT: 63.066 ps (at most 60),
                  u_staging_writer.null_rows[45]$_DFF_P_/CLK; 12 of 8288 pins over

The registers that differ all read the staging writer's row choice. The
patch script matches a net of the new netlist to a frozen net when the two
carry the same value under its patterns, and it checks its result under the
same patterns. Every register had even odds of 0 and 1, so a wide term such
as an empty 64-slot null-row map, which is the common case after a reset,
came up in almost no pattern, and a frozen net that differs from the new one
only there was taken as equal. The script's check passed, and the sign-off's
equivalence check did not.

The clock leaves that the script makes for new flops took every n-th
pending flop, so each leaf spanned flops from the whole lane, and its wire
gave 63 ps of slew at TT.

Mends
-----

- A third of the patterns set each register mostly to 0 and a third mostly to
  1, and in each pattern a whole register word is set to 0 in one case in
  five and to all ones in one in ten. There are 12,288 patterns. Under them
  three more endpoints differ before the copy (185), and the patch has 2,962
  cells.
- ``make equiv-patch-lane-eco`` writes the patched netlist and proves it
  against the patched RTL before the layout. The equivalence checker could
  not pair the 31 registers of the null-row FIFO, which the new RTL lacks, and
  gave no verdict (exit 2, a failure). It was not used further.
- A new leaf takes flops that lie together, in rows of 10 um swept back and
  forth.

Result
------

The layout added 4,082 cells (1,120 of them by the repair). Global route read
-5.6 ps setup and +10.5 ps hold after the repair, and the final report shows
+18.2 ps setup and +7.8 ps hold at SS. The sign-off figures are in
``runs/runs.csv``.

The sign-off of lane-14 measured setup +34.3 ps and hold +9.6 ps, 6,065 um2
of cells (5,623 in lane-12), 9.04 mW on the workload (8.24) and 314,054 um of
wire (208,564). The whole route on the held placement made half as much wire
again as the lane's own flow, and the cause was not traced. These figures
were not recorded in ``runs/signoff.csv``, since the run failed.

Run lane-15: whole words with one bit set
-----------------------------------------

The sign-off of lane-14 ended in SIGNOFF FAIL with 25 checks passed, failing
``equiv`` and ``rtl`` on three registers (``u_read_issue.reads_retired[1]``,
``u_read_issue.u_order.fill[4]`` and ``[5]``) and ``gatesim`` on the run
``window,hits_evict`` (see below). The three registers are counter bits,
whose next state turns on a carry through every lower bit. In lane-15 a
register word also has a single 1 in a tenth of the patterns and a single 0 in
another tenth. Under these patterns 187 endpoints differ before the copy, and
the patch has 2,969 cells. The layout added 4,101 cells (1,132 by the repair)
and shows +6.9 ps setup and +9.1 ps hold at SS in its final report. The
sign-off's ``equiv`` (5 of 5), ``rtl`` (6 of 6), ``slack`` (30 of 30) and
``frozen`` (3 of 3) checks pass on it.

The gate-level run ``window,hits_evict`` fails on lane-14 from the seeds 1
and 2 and from all ones, on the synthesized netlist of the patched RTL as well
as on the ECO netlist, with a lane counting 4 micro-TLB misses where the
bench expects 3. It passes in the RTL simulation, which starts from zeros.
The cause was not traced.

Run lane-16: the routed repair may buffer frozen nets
-----------------------------------------------------

The sign-off of lane-15 passed ``equiv``, ``rtl``, ``slack``, ``frozen``,
``routing``, ``lvs`` and ``bench``, and failed ``electrical`` on the slew of
15 pins of frozen cells (worst 371.8 ps at SS against 320 ps, at
``_39936_/B``), whose nets took loads of the copies after the routed repair
had held every frozen net. In lane-16 the routed repair may buffer frozen
nets too, as the repair at global route already could. The layout added
4,134 cells (1,165 by the repair), and its final report shows +7.0 ps setup
and +10.1 ps hold at SS.

A sign-off run limited to ``electrical``, ``slack``, ``clocks``, ``equiv``,
``rtl``, ``frozen``, ``routing`` and ``goals`` passed all but ``goals``, whose
outline figure comes from the size check that the run left out; the cell
goals passed. It measured setup +39.2 ps and hold +9.9 ps, and 318,470 um of
wire. The other checks were not run on lane-16.

Whole sign-off of lane-16
-------------------------

With the window run's fix to the testbench (below), a whole sign-off run of
lane-16 passed 28 checks and failed ``record`` alone, on three figures that
the whole change moves away from those recorded for the counter-only ECO
(lane-12):

.. code-block:: text

   fail cell_area_um2: 6074.4, recorded as 5623.4 (within 112)
   fail power_mw: 9.059, recorded as 8.2404 (within 0.165)
   fail wire_length_um: 3.1847e+05, recorded as 2.0856e+05 (within 4.17e+03)

The figures were not recorded again for lane-16, because the mend of the
null-tile gaps (run lane-17) changed the lane once more.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane-12, counter only
     - lane-16, whole change
   * - setup slack, SS
     - +40.3 ps
     - +39.2 ps
   * - hold slack, SS / TT / FF
     - +30.2 / +14.9 / +7.9 ps
     - +31.4 / +18.7 / +9.9 ps
   * - cell area
     - 5,623.4 um\ :sup:`2`
     - 6,074.4 um\ :sup:`2`
   * - wire length
     - 208,564 um
     - 318,473 um
   * - power on the workload
     - 8.24 mW
     - 9.06 mW
   * - mutants killed, all / control
     - 90% / 85%
     - 90% / 80%
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The cause of the gate-level miss
--------------------------------

The run ``window,hits_evict`` failed from random starts because its
expectation depended on the order of the walk responses. The run sends
sixteen pages, uses pages 0 to 7 again with eight new pages, and expects the
new pages to replace pages 0 to 7 in the micro-TLB, so that pages 8 to 15 hit
afterwards. The micro-TLB fills in the order of the responses, and with the
walk latency drawn from 1 to 6 ``hclk`` cycles the response for page 8 can
come ahead of page 7's. Page 8 then takes entry 7, a new page replaces it, and
the next gather counts 4 micro-TLB misses where the run expects 3. A trace of
the RTL from random initial values showed exactly this order of fills in
lane 0. The RTL of release 1.1 passed the same seeds because its responses
came back in page order.

The run now sends pages 0 to 7 and waits for them before it sends pages 8 to
15. It passes from 8 random starts, from all ones and from all zeros on the
patched RTL, and in the sign-off's gate-level runs on lane-16.
