lane-11: lane rebuilt from a clean checkout and signed off with the release bars
================================================================================

``make signoff SIGNOFF_BARS=--release`` at commit ``6fd77c9`` rebuilt the lane
from synthesis in an empty build folder, beside the top's rebuild of run
top-15. The lane's RTL, constraints and flow did not change since lane-10.
The rebuilt DEF, routed netlist and timing views at SS, TT and FF are the
same as those of lane-10 byte for byte. The GDS differs, because the merge
now writes no time stamps.

The testbench changed since lane-10: the ``latency`` run times eight rows of
each kind, one on each ``eclk`` phase modulo 8, and compares means (run
top-15 gives the cause). Its figure reads 4.92 cycles, which rounds to the 5
that lane-10 recorded.

Sign-off
--------

The release run took 1,956 s at four cores and passed every check that
applies, ``record`` among them::

  PASS  bench        16 of 16 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 1956 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gdma_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane-10
     - lane-11
   * - setup slack, functional at SS
     - +40.3 ps
     - +40.3 ps
   * - hold slack at SS, TT and FF
     - +30.2, +14.9, +7.9 ps
     - +30.2, +14.9, +7.9 ps
   * - power (typical, workload)
     - 8.18 mW
     - 8.18 mW
   * - static IR drop
     - 0.28%
     - 0.28%
   * - mutants caught, all and control
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - lines and branches covered
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - miss over a translated row, ``latency`` run
     - 5 (medians, 4.56)
     - 5 (means, 4.92)

The surviving mutants are those of lane-10. Carrollite-GDMA specification,
Mutants that the testbench lets through, now lists one that it had left out,
although lane-10 had it too: the guard ``!row_is_null`` in the staging writer's drop on a
memory-port reset, stuck at 1. A reset that arrives while a null row is being
written then starts that row over, and its words are written again. No run
resets ``mclk`` while a null row is in flight, so no test shows it yet.
