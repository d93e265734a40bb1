top-13: port buffers kept, first whole sign-off of the top
==========================================================

Run top-12 was the first top to reach GDS. Its whole sign-off run was
stopped after 85 minutes, in the timing audit of the functional mode, once
three failures were known::

  FAIL  structure    4 of 7 items passed, 79 s
        fail latch: 32 latches not listed under [[allow]] what = "latch": lockup_lane0_chain0, ...
        fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": walk_rsp_data[30], ...
        fail listed: 4 [[allow]] names that match no finding: constant_output walk_req_data[59], ...
  FAIL  crossings    1 of 4 items passed, 2088 s
        fail unlisted/func: 1938 crossings with no [[crossing]] entry: u_registers.acknowledge (eclk) to
             u_ring_stop.u_acknowledge_sync.stage1 (rclk), ...
        fail reset/erst_n: erst_n reaches u_lane0.erst_n, which is no flip-flop, ...
  FAIL  electrical   12 of 13 items passed, 2469 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: tile_tready

Every other check that had run passed, among them slack (36 of 36 items),
drc, mutants, coverage, gatesim, equiv and rtl.

Fixes
-----

- The lockup latches and the walk response bits that the response format
  ignores were listed under ``[[allow]]``, and the walk request bits that
  the routed netlist no longer shows as constant were taken off the list.
- The register ring's crossings were listed: the request and acknowledge
  toggles and the link state through their synchronizers, and the data that
  they qualify in each direction. erst_n and mrst_n reaching the lanes'
  pins are taken as synchronized inside the lanes, which the lane's own run
  checks.
- Setup repair had taken out the port buffer of ``tile_tready``. Placement
  now marks every port buffer but the clocks' as not to be touched
  (4,126 buffers), and the top was rebuilt from the floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-12
     - top-13
   * - routed setup / hold, flow's report (ps)
     - +34.1 / +9.9
     - +8.6 / +6.8
   * - global-route overflow against the adjusted capacity (tracks)
     - 1,300
     - 499, all with free tracks
   * - hold cells, share of standard-cell area
     - 8.52%
     - 9.65% (limit 10%)
   * - SLVT share
     - 8.03%
     - 11.92%
   * - flat setup, functional, SS (ps)
     - +31.6
     - -18.3
   * - flat hold, SS / TT / FF (ps)
     - +26.9 / +15.7 / +9.5
     - +24.0 / +14.2 / +6.8

Flat timing now misses setup at the slow corner on five tile outputs::

  eclk u_tile_reader.group_select[77]$_DFFE_PP_ tile_tdata[617] -18.3
  eclk u_tile_reader.group_select[77]$_DFFE_PP_ tile_tdata[630] -17.1

The output port buffers may no longer be resized, and the tile outputs,
which leave a one-hot mux through long wires to the north edge, lost the
margin that sizing gave them. Flat timing counts their budget from the mean
of all eclk registers, the lanes' included, where the top alone counts from
its own registers, so the top alone still meets them. The next run keeps
only the input port buffers untouched, or lets the output buffers be sized.

The scan shift run passed all 38 chains on this netlist, and the clock
limits held: eclk at most 403.8 ps at the slow corner with 62.9 ps of skew
across the block and 20.7 ps within a lane, hclk 442.0 ps, mclk 278.1 ps.

Sign-off
--------

The whole run of top-13 (``make signoff-top`` with ``--record``, 2 h 47 min
with eight threads, most of it in the timing audits of the two modes)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       28 of 28 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  FAIL  crossings    7 of 8 items passed
        fail reset/erst_n: mrst_n: matches no crossing that an earlier entry has not taken
  FAIL  sdc          18 of 22 items passed
        fail input_delay/func: mem0_arready, mem0_rdata[0], mem0_rdata[100] and 258 more: [-0.1357, 0.2643] ns
             against the mean clock arrival at SS (min at most 0, max at least 0.4); ...
  SIGNOFF FAIL gdma (not signed off): 27 passed; failed: crossings, sdc

mrst_n reaches only the lanes' pins, which the entry for the lanes already
takes, so it left the reset entry; ``signoff run --only crossings`` then
passed all 8 items. The sdc items are the memory-port budgets counted from
each lane's ``mclk`` pin, 136 ps ahead of the lanes' mean arrival at the
slow corner. They stand in ``signoff/pending`` as faults of the port-budget
helper, which skips hardened blocks and so offers no reference for a clock
whose registers all sit in the lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (functional)
     - +21.8 ps
   * - hold slack, SS / TT / FF
     - +27.4 / +16.8 / +7.7 ps
   * - static IR drop
     - 0.78%
   * - power on the workload
     - 224.1 mW, 192.2 of it in the SRAMs and lanes
   * - cells of all levels
     - 278,904 synthesized
