lane-01: first placement of the lane
====================================

The first committed lane RTL (07c788b) was synthesized to 32,701 cells and
placed at 58% starting utilization on a 55.7 x 166.9 um die. The slow corner
met eclk with 30.4 ps to spare and mclk with 175 ps, with scan flops, clock
gates, derates and uncertainty in and ideal clocks.

The early sign-off passed, but noted that two hold exceptions could cover
paths inside one clock::

  note: not proved here, and so in need of the project's proof or assertion:
  the multicycle paths, or false paths inside one clock, at
  constraints/gdma_lane.func.sdc:74, constraints/gdma_lane.func.sdc:79

Cause
-----

The crossing exceptions started from both clocks at once
(``-from [get_clocks {eclk mclk}]``) and, for the FIFO words, from the words
to any endpoint. Nothing in them tied a path to the other clock, so the
timer could not tell that no same-clock path was excepted.

Fix
---

The first stages and FIFO words are split by the clock that clocks them, and
each bound and hold exception names the other clock as its source or
destination (lane-02, commit 909877e). The note is gone, and the excepted
endpoints fell from 9,496 to 744.

.. list-table::
   :header-rows: 1

   * - run
     - excepted endpoints
     - exceptions note
     - eclk slack (ps)
   * - lane-01
     - 9,496
     - 3 lines
     - 30.4
   * - lane-02
     - 744
     - none
     - 50.8

The change of slack comes from synthesis, which reads the same constraints
and built a slightly different netlist (32,540 cells). Both runs stop at
placement, so routing overflow and DRC were not measured.
