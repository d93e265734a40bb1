lane-17 and top-25: the null-tile mend, and flavor swaps on the last top paths
==============================================================================

A review of the five mends found that a lane's newer tile of null rows still
waited two idle cycles after the older tile's last word (finding M1 of the
design review). Run lane-17 lays out the lane with that mend, and run top-25
the top on its views. Both were built in the working build at 8 threads.

Lane-17
-------

The mend changes the staging writer and the completion tracker of the lane.
Under the patch script's 12,288 patterns 8,661 endpoints agree with the new
netlist after the copy.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16
     - lane-17
   * - cells of the patch
     - 2,969
     - 3,112 (131 new flops)
   * - cells added in all
     - 4,134
     - 4,238 (1,126 by the repair)
   * - setup, hold at SS (final report)
     - +7.0 ps, +10.1 ps
     - +8.4 ps, +10.5 ps
   * - sign-off verdict
     - 28 checks pass, record fails on moved figures
     - SIGNOFF PASS (with the figures recorded again)
   * - setup; hold at SS, TT, FF (sign-off)
     - +39.2 ps; +31.4, +18.7, +9.9 ps
     - +36.0 ps; +31.4, +18.3, +9.8 ps
   * - power on the workload, wire length
     - 9.06 mW, 318,473 um
     - 8.81 mW, 318,370 um

The testbench run ``workload_null_tiles`` measures three patterns: every
second tile null in every lane, lane 0 all null, and every second tile null
but for a read in its slot 31. On the RTL before the mend it gives 1,020.02,
1,016.92 and 1,023.13 bits a cycle, and 1,024.00 in each after it.

Top-25
------

The top ECO on the views of lane-17 (197 patch cells, 47 of them buffers for
far reads) missed setup by 97.2 ps before its repair and by 15.0 ps after it.
The last repair on the nets of the 987 paths under 10 ps left 13.9 ps, into
``u_lane5/idx_data[17]``:

.. code-block:: text

   g_index[5].u_fifo.read_pointer$_DFFE_PP_/CLK               415.6
   load_slew209764/Y (BUFx2_ASAP7_75t_R)          51.5       1159.1
   u_lane5/idx_data[17] (gdma_lane)                           1160.0
   library setup time                              9.2       1146.1
   slack (VIOLATED)                                            -13.9

The path is a chain of frozen buffers across the top, whose wire sets its
delay, so more buffers gained nothing. The lane's views ask for it about
12 ps earlier than those of release 1.1 (setup at the pin -15.7 ps against
-28.4 ps at the smallest slew), because the ECO lane was routed again as a
whole. The last repair stage therefore also swaps every cell of a path that
still misses at SS from RVT or LVT to the SLVT cell of the same footprint,
which keeps its place and pins. One round swapped 16 cells.

.. list-table::
   :header-rows: 1

   * - build
     - setup, hold at SS (final report)
     - cells added
   * - top-25, ECO stage
     - -15.0 ps, +9.4 ps
     - 427 (230 by the repair)
   * - top-25, last repair and 16 swaps
     - +2.7 ps, +9.4 ps
     - 588 (161 by the last repair)

A whole sign-off run of top-25 was stopped after ``equiv`` and ``rtl`` failed
on three registers:

.. code-block:: text

   fail registers: 3 of 21749 registers' next states differ from the synthesised
   netlist: u_dealer.malformed, u_shared_tlb.uncounted[3], u_shared_tlb.uncounted[5]

The copied cones of all three read ``_035551_``, a frozen net that agreed
with the new netlist's net under all 12,288 patterns of the patch script but
reads other registers. Its ``lock``, ``size``, ``structure``, ``design``,
``bench``, ``coverage`` and ``frozen`` checks had passed.

Top-26
------

The top's patch now reuses a frozen net of equal value only where it reads
the same registers, ports and macro pins as the new net. Nine matches were
refused, and ``net203399`` takes the place of ``_035551_`` (199 patch cells).
The last stage's flavor swaps aim for 5 ps, since the sign-off read the top's
setup 1.5 ps worse than its final report in run top-19.

.. list-table::
   :header-rows: 1

   * - build
     - setup, hold at SS (final report)
     - cells added
   * - top-26, ECO stage
     - -62.4 ps before the repair; -13.4 ps after it
     - 394 (195 by the repair)
   * - top-26, last repair, swaps under 0 ps (7 cells)
     - +0.9 ps, +9.5 ps
     - 508
   * - top-26, last repair, swaps under 5 ps (40 cells)
     - +5.0 ps, +9.5 ps
     - 508
   * - top-26 as released: last repair also on the 31 nets over a limit,
       swaps under 5 ps (45 cells), built at 8 threads
     - +5.4 ps, +9.5 ps
     - 592 (198 by the last repair)

A whole sign-off run of top-26 passed every check that it reached, among
them ``equiv``, ``rtl``, ``bench``, ``gatesim``, ``mutants``, ``crossings``,
``lvs``, ``drc``, ``slack`` (36 of 36) and ``corners``, and failed
``electrical``:

.. code-block:: text

   fail slew/func/SS: 62 pins over; worst wire222698/A 0.3425 ns (at most 0.32),
   u_lane4/stg_data[72] 0.3425 ns (at most 0.32)

The ECO lane drives its staging outputs with a slower edge than the lane of
release 1.1, into the same frozen top nets, and the top's ECO stages held
those nets. Its view of ``stg_data[72]`` at SS rises in 281 ps into the
lightest load of its table, against 198 ps in release 1.1's view, and its
clock-to-output grew from 367 to 436 ps. The run was stopped there.

Two tries followed on the routed top. With the nets of every pin over its
slew or capacitance limit freed as well (31 nets), the repair put a
``BUFx10`` about 6 um from each lane pin, and the pins stayed at 341.7 ps.
With a ``BUFx2`` beside each pin, held at its size, they fell to 332.7 ps and
no further, and setup missed by 4.1 ps, so that try was dropped. The limit
cannot be met at the top: the lane's own output drive must grow, which needs
another lane ECO. The misses stand in ``signoff/pending`` with their figures.
The first of the two tries is kept, and the ECO and last stages were built
again at 8 threads, the thread count of ``make signoff``, since the earlier
builds ran at 10 and 12.

A whole sign-off run of top-26 as released (with the two slew items in
``signoff/pending``) was still running when these files were committed. The
checks that it had finished:

.. code-block:: text

   PASS lock 2 of 2
   PASS size 2 of 2
   PASS structure 7 of 7
   PASS design 14 of 14
   PASS bench 17 of 17
   PASS equiv 6 of 6
   PASS rtl 6 of 6
   PASS coverage 3 of 3
   PASS frozen 3 of 3
   PASS gatesim 24 of 24
   PASS placement 4 of 4
   PASS mutants 2 of 2
   PASS lvs 7 of 7
   PASS crossings 9 of 9
   PASS drc 3 of 3
   PASS power 5 of 5
   PASS grid 7 of 7
   OPEN electrical 11 of 13
   PASS parasitics 3 of 3
   PASS slack 36 of 36
   PASS corners 11 of 11

The electrical check reports the 62 pins as open, worst 339.8 ps at
``u_lane1/stg_data[72]``. Its routing, IR-drop, clock, constraint, level and
goal checks had not finished.
