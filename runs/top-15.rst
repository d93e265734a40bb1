top-15: memory-port budgets from both references, lockup latches re-clocked
===========================================================================

Run top-14 ended in SIGNOFF FAIL with 27 checks passed. The clocks check
failed on one lockup latch, and the sdc check left the memory-port budgets
open against the command. Run top-15 rebuilt the top from synthesis with a
fix for each. A clean checkout of commit ``6fd77c9`` was built into an empty
build folder by ``make signoff SIGNOFF_BARS=--release``. A trial of the
constraint checks then showed the lane chains' scan outputs off (see Trial
layout and the scan outputs), and the top was rebuilt from synthesis at
commit ``b041ef3`` in the same build folder, whose lane and lane sign-off
(run lane-11) stood, since no file of the lane had changed. Run top-15 is
that second layout.

Causes and fixes
----------------

Memory-port budgets. The specification counts the memory ports, and the scan
inputs of the lanes' ``mclk`` chains, from the registers of their own lane.
The sdc check counts them from the mean ``mclk`` arrival of the top's own
registers, which are the eight lockup latches of the lanes' ``mclk`` chains.
A latch opens on the falling edge, which reaches it about 16 ps after the
rising edge at SS, so on the layout of top-14 the latches lay 16.7 ps after
the lanes' registers at SS and about 5.5 ps after them at FF. The constraints
now count each of these ports from its lane's ``mclk`` pin by the later of
the two references for input ``-max`` and output ``-min``, and by the earlier
one for input ``-min`` and output ``-max``, with 0.1 ps in hand against the
rounding of the readings. Both references are read by script at the corner
being timed, the lane's from its insertion table and the latches' from the
timer. Every budget is then no easier than the specification's from either
reference. It over-constrains input setup into the lanes and output hold by
the distance between the two, about 12 to 15 ps at SS on this layout.

Lockup latches. The clocks check holds each port register within 50 ps of
the mean of the port registers. The tree builder had hung each ``eclk``
lockup latch on a leaf near its lane's pins, and the latch opens on the
falling edge, 10 to 20 ps after the rising one. The clock-tree step now moves
each latch to the ungated ``eclk`` leaf within 50 um whose falling edge lies
nearest the flops' mean. It moved 14 of the 24 latches. Timed on the routed
layout against the mean of the top's ``eclk`` flops, the latest latch went
from +52.1 ps at FF (``lockup_lane3_chain0``, top-14) to +32.8 ps
(``lockup_lane2_chain0`` and ``lockup_lane2_chain2``). The latches that
stay late sit at the south edge, where no leaf within reach is earlier.

Latency figure. ``bench_miss_extra_cycles`` moved from 4 to 5 between runs
lane-09 and lane-10 with no change to the miss path. Traced cycle by cycle on
lane 0, the miss path was the same at both commits and met the 7-cycle rule
(miss registered in cycle 1, response registered at the lane's edge in cycle
6, window entry ready in cycle 7). The move came with the tile stream's
register slice (commit ``a726e29``): each tile ends one cycle later, the
bench's wait for idle polls the register ring at 5 ns, so every sample after
the first started 5 cycles later. A lane issues a read only on one cycle in
four. The five translated-page samples lay 220 cycles apart, all on one phase
of that cadence, whose wait fell from 3 cycles to 2, while the shared-TLB
samples lay 365 cycles apart and met every phase. The median of the first
set fell by 0.89 cycles and the figure rose from 3.94 to 4.56. The bench was
at fault, not the RTL: the latency run now times eight rows of each kind,
sample i sent on an ``eclk`` cycle that is i modulo 8, and compares the
means. The figure is 4.92, which rounds to 5.

Trial layout and the scan outputs
---------------------------------

The first clean rebuild, at commit ``6fd77c9``, was signed off partly and
then stopped. A sign-off run of its constraint checks on the same scripts
(``--only sdc,slack,clocks,...``, before the 0.1 ps rounding) had shown the
memory ports and the lockup latches passing, and one class of item left
over, which the memory-port rows of top-14 had hidden among their "and more"
lists::

  OPEN  sdc          20 of 22 items passed, 8977 s
        fail output_delay/func: scan_out[0]: [-0.007495, 0.0925] ns against the mean clock arrival at SS (min at most 0, max at least 0.1); ...
        scan_out[11]: [0.01478, 0.1148] ns ...; and 24 more

The constraints counted a lane chain's scan output from its lockup latch,
which launches it, while the check counts it from the mean arrival of the
chain's clock at the registers, reading the latch pin's rising edge; the 28
latches lay up to 14.8 ps from that mean. Commit ``b041ef3`` counts these
outputs from both references, as the memory ports: the maximum grows by a
latch later than the mean and the minimum falls by a latch earlier than it,
each with 0.1 ps in hand. The top was rebuilt from synthesis at that commit
in the same clean build folder, whose lane and lane sign-off it kept, since
the lane's files did not change. The stopped run had passed 22 checks by
then, drc, lvs, crossings, mutants and slack among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-14
     - top-15
   * - synthesized cells of the top's own
     - 53,360
     - 53,360
   * - routed cells, area (taps included)
     - 132,841, 16,942 um\ :sup:`2`
     - 136,491, 17,244 um\ :sup:`2`
   * - flat setup, functional, SS
     - +0.3 ps at a flop, 0.0 at borrowing latches
     - +13.6 ps at a flop, 0.0 at borrowing latches
   * - flat hold, SS / TT / FF, both modes
     - +19.3 / +9.8 / +4.5 ps
     - +18.0 / +8.4 / +3.5 ps
   * - memory-port inputs, worst setup / hold at SS, flat
     - +315.5 / +96.1 ps
     - +255.2 / +121.6 ps
   * - memory-port outputs, worst setup / hold at SS, flat
     - +160.1 / +265.9 ps
     - +163.2 / +254.0 ps
   * - memory-port inputs, worst setup / hold at FF, flat
     - +441.1 / +40.2 ps
     - +413.0 / +51.6 ps
   * - memory-port outputs, worst setup / hold at FF, flat
     - +377.2 / +121.5 ps
     - +378.8 / +116.0 ps
   * - hold cells on memory-port paths
     - 4,962
     - 5,970
   * - hold cells, share of standard-cell area
     - 3.20% (8,186 cells)
     - 3.60% (9,084 cells)
   * - SLVT share
     - 11.86%
     - 11.65%
   * - eclk insertion at SS, max / skew across the block
     - 416.6 / 80.3 ps
     - 415.7 / 81.3 ps
   * - hclk insertion at SS, max
     - 666.6 ps
     - 669.6 ps (limit 700)
   * - global-route edges over the adjusted capacity
     - 395, all with free tracks
     - 457, all with free tracks
   * - detailed-route violations
     - 0
     - 0

The top-15 figures are those of the top rebuilt from synthesis at commit
``b041ef3`` in the same clean build folder. The flat figures come from
``make flat-timing``, ``make hold-classes-top``, ``make hold-area-top`` and
``make clock-report-flat`` in that build. The worst flat hold at FF is on a
tile output (+3.5 ps at ``tile_tdata[645]``). The memory-port slack of top-14 was measured afterwards on the top-14
layout with the flat script of this run and the constraints of top-14. The
memory-port inputs gained hold cells although their early checks did not
change, because the layout sessions hold SS and FF together and each hold
repair also answers the tighter output hold.

A rebuild of the top from synthesis in the working build folder at commit
``b041ef3`` gave the same synthesized netlist, DEF, netlist, SPEF and GDS
byte for byte, as did one at ``6fd77c9`` for the trial layout, and the lane's
DEF, netlist and timing views equal those of run lane-10.

Sign-off
--------

The top's whole release run (``make signoff-top SIGNOFF_BARS=--release``,
``signoff run -j 12 --release``) on the layout of ``b041ef3`` took 10,528 s
and ended in SIGNOFF PASS. The lane's release run of the same build (run
lane-11) had passed, so the levels check passed too::

  PASS  slack        36 of 36 items passed, 3932 s
  PASS  clocks       28 of 28 items passed, 9963 s
  PASS  sdc          22 of 22 items passed, 9965 s
  PASS  ir           2 of 2 items passed, 10226 s
  PASS  routing      5 of 5 items passed, 10506 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gdma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-14
     - top-15
   * - verdict
     - FAIL (27 passed; clocks failed, sdc open)
     - PASS with the release bars (30 passed)
   * - setup slack, functional at SS
     - 0.0 ps (borrowing latches)
     - 0.0 ps (borrowing latches)
   * - hold slack at SS, TT and FF
     - +27.6, +16.7, +9.3 ps
     - +24.0, +15.2, +9.7 ps
   * - worst port register from its clock's mean (port_skew_ns)
     - 50.24 ps
     - 34.0 ps
   * - clock_skew_ns
     - 67.4 ps
     - 64.8 ps
   * - power on the workload
     - 225.0 mW
     - 225.1 mW
   * - static IR drop
     - 0.80%
     - 0.80%
   * - mutants caught, all and control
     - 90%, 75%
     - 90%, 75%
   * - lines and branches covered
     - 99.0%, 98.5%
     - 99.0%, 98.5%

The record check found every main figure within 2% of those recorded in
``runs/signoff.csv`` from run top-14, which were not renewed.
