lane-18 and top-27: buffers on the lane's slow outputs
======================================================

The whole sign-off of top-26 failed ``electrical`` on 62 pins of 31 staging
outputs of the ECO lane, at up to 339.8 ps against the slew limit of 320 ps
at SS. Run lane-18 buffers those outputs inside the lane, and run top-27 is
the top's ECO on the views of lane-18. Both were built in the working build
at 8 threads.

Cause
-----

The output buffers of the staging data stand beside the staging writer in
the south half of the lane, and their wires run about 140 um to the pins on
the north edge. The ECO routes the whole lane again at 77% utilization, and
its global route ended 2,090 tracks over the adjusted capacity. The router
took the staging outputs round the crowded M5 columns on long M6 jogs:

.. list-table:: Routed wire of three staging outputs, um
   :header-rows: 1

   * - net
     - release 1.1, all layers
     - release 1.1, M6
     - lane-17, all layers
     - lane-17, M6
   * - ``stg_data[72]``
     - 144.0
     - 3.6
     - 188.8
     - 50.8
   * - ``stg_data[47]``
     - 137.8
     - 1.3
     - 202.8
     - 63.1
   * - ``stg_data[95]``
     - 140.3
     - 0.4
     - 204.5
     - 60.1

Into the lane's port load of 5 fF at SS, the slowest output edge rose from
252.6 ps in release 1.1 to 336.9 ps in lane-17, and 91 outputs were over
200 ps (59 in release 1.1). The lane's own repair leaves these nets alone,
because their drivers are held start cells, and the lane's sign-off does not
judge its output ports. In the lane's SS view, ``stg_data[72]`` rose in
281.2 ps into the lightest load (the worst staging output of release 1.1's
view rose in 204.0 ps), which the top's short wire took over the limit.

Fix
---

A first try put a ``BUFx4`` halfway along each output net over 200 ps
before the ECO's new route of the whole lane (82 nets at global route). The
new route then moved other frozen nets by as much: the net of the frozen
``rebuffer2522`` (``INVx1``) grew from 14.2 to 24.5 fF, and the path from
``u_window.state[20]`` to ``u_window.tlb_req_vpn[35]`` missed setup by
21.7 ps in the final report. The routed repair undid its only round, for
too little gain. That try was dropped.

The kept fix is a last stage on the routed ECO lane
(``flow/lane/functional_fix.tcl``). It times the extracted lane, puts a
``BUFx4`` halfway between driver and pin on each output over 200 ps at SS,
places and routes the changed nets in the router's edit session, and
repairs only those nets. Every other wire of lane-17 stays.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-17
     - lane-18
   * - outputs buffered by the last stage
     -
     - 91 (199 cells with their repair)
   * - cells added in all (goal at most 4,500)
     - 4,238
     - 4,437
   * - slowest output edge into 5 fF, SS
     - 336.9 ps
     - 199.1 ps
   * - slowest staging output edge at the lightest load, SS view
     - 281.2 ps
     - 155.5 ps
   * - slowest staging clock-to-output at the lightest load, SS view
     - 503.7 ps
     - 513.7 ps
   * - setup, hold at SS (final report)
     - +8.4 ps, +10.5 ps
     - +6.8 ps, +10.5 ps
   * - setup; hold at SS, TT, FF (sign-off)
     - +36.0 ps; +31.4, +18.3, +9.8 ps
     - +35.5 ps; +31.4, +18.3, +9.7 ps
   * - power on the workload, wire length (sign-off)
     - 8.81 mW, 318,370 um
     - 8.87 mW, 318,533 um

The lane's worst setup path in the final report is now the output
``stg_data[106]`` (+6.8 ps against the lane's derived output budget). The
whole sign-off of lane-18 in the working build, with ``--record``, ended in
SIGNOFF PASS (28 checks), and its figures renewed ``runs/signoff.csv``. The
lane's floorplan and chain check, pin compare, clock report and hold-area
script pass on lane-18.

Top-27
------

The top was synthesized again on the views of lane-18, and its patch has
204 cells, 50 of them buffers for far reads (199 and 47 in top-26).

.. list-table::
   :header-rows: 1

   * - stage of top-27
     - setup, hold at SS (final report)
     - cells added
   * - ECO stage, before its repair
     - -125.1 ps, -1.8 ps
     - 204
   * - ECO stage
     - -10.6 ps, +9.5 ps
     - 428 (224 by the repair)
   * - last repair on the 958 nets of paths under 10 ps
     - +0.5 ps, +9.5 ps
     - 547
   * - 18 cells swapped to SLVT
     - +7.9 ps, +9.5 ps
     - 547

The last stage found no pin over a slew or capacitance limit, where top-26
had freed 31 nets for them.

The sign-off's ``electrical`` check alone on top-27 passed its 13 items, the
slew of every pin among them, and failed only on the two rows of
``signoff/pending`` that top-26 had left, since nothing failed under them
any more:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 2545 s
         fail pending/slew/func/SS: nothing fails under the pending row
         gdma_eco:electrical:slew/func/SS: remove the row

The rows were taken off. Its ``slack`` check alone passed 36 of 36 items:
setup +6.8 ps at SS, hold +24.2, +15.1 and +9.4 ps at SS, TT and FF in
both modes. The project's own scripts pass on both layouts:

.. list-table::
   :header-rows: 1

   * - script
     - top-26
     - top-27
   * - flat setup at SS; hold at SS, TT, FF
     - +2.0 ps; +24.5, +15.3, +9.5 ps
     - +5.2 ps; +24.5, +15.3, +9.5 ps
   * - eclk skew in a lane, across the block (SS)
     - 38.6, 81.6 ps
     - 38.7, 81.8 ps
   * - hold cells, lane and top
     - 3.48%, 3.20%
     - 3.47%, 3.20%
   * - SLVT share, lane and top
     - 5.94%, 2.50%
     - 6.23%, 2.50%
   * - scan shift, 38 chains
     - 38 pass
     - 38 pass
