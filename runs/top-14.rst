top-14: tile slice, memory ports from the lanes' registers, chains by leaf
=========================================================================

Run top-13 left four classes of misses at the top: the sdc check on the
memory-port budgets, flat functional setup at SS on the tile outputs
(-18.3 ps), hold cells at 9.65% of the 10% cap, and a sign-off skew figure of
194 ps that had not been analysed. Run top-14 rebuilt the top from synthesis
with a fix for each, in four layouts, each from the stage that changed.

Causes and fixes
----------------

Tile stream. The tile outputs left the reader's 1,024-bit ring through a
one-hot mux and long wires, and ``tile_tready`` moved that ring's pointer. A
two-beat register slice under the north pins now drives every ``tile_``
output from a register, and ``tile_tready`` reaches only the slice's gates
and valid flags. With one gate for all 1,059 output registers, the gate sat
260 ps up the tree and ``tile_tready`` met its enable with 25.3 ps to spare
(layout b); with a gate for each lane's word and one for the fields, no
tile path is among the worst of the top, flat or alone.

Memory-port budgets. The constraints counted the memory ports from each
lane's ``mclk`` pin, 136 ps ahead of the lanes' registers at SS, which put
false hold on the 2,081 inputs. They now add the lane's mean insertion from
that pin to its registers, read from the lane's views at the pin's slew.
``make flat-timing`` holds every such budget within 1 ps of the lane's own
registers (0.8 ps at SS, 0.6 ps at FF), and a copy of the views 20 ps too
long fails 24 of its 48 checks.

Hold cells. The top's chains are stitched by location, and 17,452 of their
hops changed clock leaf as stitched in this run. The tree step now orders
each chain leaf by leaf (1,349 changes left), and the memory ports lost their
false hold.

Clock skew. The sign-off figure of 194 ps spanned the ``hclk`` divider's
own flop, which the tree step had clocked from an ``eclk`` net 190 ps ahead
of the other flops, and a top flop. The divider now takes no net ahead of the
earliest ``eclk`` flop; it lands at 373.5 ps at SS, inside the ``eclk`` range,
and ``hclk`` arrives 280 ps after the ``eclk`` mean.

Layouts
-------

- a: the first layout missed setup by 291.6 ps on one shared-TLB path. The
  placer had spread shared-TLB logic 150 um down the channel between lanes 3
  and 4 (2,282 cells there, 1,236 in top-13), its wires overflowed at the
  channel's mouth (1,282 tracks after the first global route), and one wire
  detoured round it with 440 ps of delay. After the tree, ``scan_out[35]``
  had missed by 63.8 ps because its port buffer sat halfway between the pin
  and the chain's last flop at the north-east corner.
- b: soft blockages over the seven channels between lanes, and the scan
  ports' buffers moved to their pins after the tree. Setup met everywhere
  but at the lanes' lockup latches, which borrow; the slice's single gate had
  25.3 ps.
- c: a clock gate for each lane's word of the slice. One shared-TLB path met
  setup by 0.3 ps, with three hold cells on it.
- final: the repair on the routed layout keeps 10 ps of setup in hand, since
  sign-off's extraction had put the top's latest flops 7 ps later than the
  router's in top-13. The repair could not gain on that path, because the
  latches' borrowing holds the worst slack at 0, and the path stays at
  +0.3 ps in the flow's report.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-13
     - top-14
   * - synthesized cells of the top's own
     - 49,391
     - 53,360
   * - die
     - 548.05 x 352.89 um
     - 552.31 x 352.89 um
   * - routed setup / hold, flow's report
     - +8.6 / +6.8 ps
     - +0.3 ps at a flop, 0.0 at borrowing latches / +9.0 ps
   * - flat setup, functional, SS
     - -18.3 ps (five tile outputs)
     - +0.3 ps at a flop, 0.0 at borrowing latches
   * - flat hold, SS / TT / FF, both modes
     - +24.0 / +14.2 / +6.8 ps
     - +19.3 / +9.8 / +4.5 ps
   * - mclk port budgets from the lanes' registers, flat
     - not measured (136 ps early)
     - within 0.8 ps at SS, 0.6 ps at FF
   * - hold cells, share of standard-cell area
     - 9.65% (23,534 cells)
     - 3.20% (8,186 cells)
   * - SLVT share
     - 11.92%
     - 11.86%
   * - eclk insertion at SS, max / skew across the block
     - 403.8 / 62.9 ps
     - 416.6 / 80.3 ps
   * - hclk insertion at SS, max
     - 442.0 ps
     - 666.6 ps (limit 700)
   * - global-route edges over the adjusted capacity
     - 499, all with free tracks
     - 395, all with free tracks
   * - detailed-route violations
     - 0
     - 0

The worst flat hold at FF is now on the tile outputs themselves (+4.5 ps),
which leave a register straight through a port buffer against a minimum
output delay of 0.

Sign-off
--------

The whole run (``signoff run -j 12 --record``) took about 3 hours and ended
in SIGNOFF FAIL with 27 checks passed, slack, drc, lvs, crossings, ir and
mutants among them::

  FAIL  clocks       27 of 28 items passed, 9676 s
        fail port_skew/func/FF/eclk: 0.050243 ns (at most 0.05), lockup_lane3_chain0/CLK at 0.2851, mean 0.2348; 1 of 1347 port registers over
  OPEN  sdc          18 of 22 items passed, 9679 s
        fail input_delay/func: mem0_arready, ... [-0.01666, 0.3833] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); ...
  PASS  slack        36 of 36 items passed, 3113 s
  PASS  ir           2 of 2 items passed, 10872 s
  SIGNOFF FAIL gdma (not signed off): 27 passed; failed: clocks; open: sdc

The lockup latch at the output of lane 3's chain 0 is a port register of
``scan_out[12]``, and at FF it is clocked 0.24 ps past the 50 ps that port
registers may lie from their mean. The latches hang on the eclk tree where
each chain leaves its lane; re-clocking this one from a leaf nearer the mean
is the next step, and the miss is listed in ``signoff/pending``.

The sdc check measures the memory ports against the mean ``mclk`` arrival
of the top's eight lockup latches, its only ``mclk`` registers, and finds the
budgets 16 to 17 ps off; the four items stay open as faults of the command,
with ``make flat-timing`` standing in. The sign-off figure ``clock_skew_ns``
now reads 67.4 ps (194 ps in top-13).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-13
     - top-14
   * - setup slack, SS
     - +21.8 ps
     - 0.0 ps (latch borrowing)
   * - hold slack, SS / TT / FF
     - +27.4 / +16.8 / +7.7 ps
     - +27.6 / +16.7 / +9.3 ps
   * - clock_skew_ns
     - 194 ps
     - 67.4 ps
   * - static IR drop
     - 0.78%
     - 0.80%
   * - power, workload
     - 224.1 mW
     - 225.0 mW
   * - mutants caught, all and control
     - 90%, 75%
     - 90%, 75%
   * - die area, against the goal of 191,400 to 195,400 um2
     - not judged
     - 194,905 um2, pass

Not run or still open
---------------------

- The release run of the top was not made: the top's sign-off must pass
  first.
- The memory-port hold cells are more than sign-off needs: the layout
  sessions hold two corners together, and early checks at SS count from the
  fast corner's lane insertion. Timed one corner at a time, 226 inputs at SS
  need hold cells, by 5.8 ps at most, where 4,962 cells were put in.
- The taps are more than the 30 um rule needs (27,755, of them 23,382 at
  the ends of row pieces).
