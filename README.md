# Carrollite-GDMA

Carrollite-GDMA is a gather-index embedding DMA for the matrix engines of an
inference accelerator, implemented in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). It takes descriptors and lists of 32-bit row indices on a
256-bit AXI4-Stream, deals them to eight lanes that translate, coalesce and
read 128-byte rows from their own HBM3E pseudo-channels, and sends the rows
out as 32 KB tiles on a 1,024-bit AXI4-Stream. The block is a top level
(`gdma`) with eight placed copies of one hardened lane (`gdma_lane`), sixteen
staging SRAMs (`fakeram_256x128`) and the four ways of a shared TLB
(`fakeram7_128x64`).

<img src="doc/figures/top_routed.png" width="560" alt="routed top level">

The routed top level (run top-19): the eight lanes along the south edge, each
lane's staging pair above it, and the shared TLB's four ways above lanes 3
and 4.

**Version 1.2, not yet signed off.** Release 1.2 adds a window-hit counter
to each lane (`WINDOW_HITS`, lane offset 0x24) and a revision field to
`CONFIG`, and mends five faults of the frozen RTL: null rows that cost a
third of the throughput, an invalidate that waited for the replay of any
fault, a ring access cut off by `erst_n` that could be answered as served,
`STLB_MISSES` counting the repeats of one lookup, and a descriptor that ended
a packet without `idx_tlast` and set no `STATUS.malformed`. All of it is a
functional ECO on the routed layouts of release 1.1: the RTL and testbench
changes stand as patches in `eco/`, which `make` applies to copies, so the
frozen sources still rebuild release 1.1 byte for byte (`make
compare-release-1.1`). On the patched RTL every testbench run passes,
1,024.00 bits a cycle with null indices among them.

The layouts of the whole change are runs lane-16 (commit `ef98cd2`) and
top-22 (commit `0a2f674`, on the views of lane-15), and they are not closed.
On lane-16 a sign-off run limited to the electrical, slack, clock,
equivalence, RTL, frozen and routing checks passed them all; its other
checks were last run on lane-15, where they passed but for electrical and
one gate-level run. The top's own final report misses setup by 7.4 ps at SS,
and the top has no sign-off run (see Open items). The table below gives the
figures of the counter-only ECO (runs lane-12 and top-19, layouts of commit
`7d2ac86`), which the current patches no longer build; on those layouts the
lane had SIGNOFF PASS with the release bars and each check of the top passed
in one of three partial runs. Version 1.1 (commit `c85422b`) stays the
signed-off release. Every figure that rests on the SRAMs' typical-only
timing views is an estimate.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1,024 bits per eclk cycle | 1,024.00 | testbench run workload |
| miss that hits the shared TLB | 7 eclk cycles | 5 extra cycles over a translated row (4.92, means over every phase of the read-issue cadence); the 7-cycle path is held by an RTL assertion | testbench run latency |
| lane setup, SS, 1.0 GHz | slack >= 0 | +40.3 ps | lane sign-off lane-12, SIGNOFF PASS |
| lane hold, SS / TT / FF, both modes | slack >= 0 | +30.2 / +14.9 / +7.9 ps | lane sign-off lane-12, SIGNOFF PASS |
| top setup and hold, both modes, SS / TT / FF | slack >= 0 | setup +4.5 ps at SS; worst hold +9.2 ps (lanes by their views) | top sign-off top-19, slack check passed |
| flat setup and hold across the hierarchy, both modes | slack >= 0 | setup +4.5 ps at SS; hold +24.5 / +15.3 / +9.5 ps | `make flat-timing-eco`, top-19 |
| memory-port budgets from the lanes' registers | 400 ps, minimum 0 | no easier than the specification's from the lanes' registers or the top's lockup latches; inputs' `-max` 415.3 to 419.4 ps at SS | `make flat-timing`, top-18 (top-19 unchanged) |
| hold buffers and delay cells, lane | <= 8% of cell area | 3.14% | `make hold-area-lane-eco`, lane-12 |
| hold buffers and delay cells, top | <= 10% of cell area | 3.17% | `make hold-area-top-eco`, top-19 |
| insertion delay at SS, eclk / mclk / hclk | 590 / 590 / 700 ps | 411.2 / 251.5 / 541.8 ps, through the lanes | `make clock-report-flat-eco`, top-19 |
| skew in a lane, across the block | 80 ps, 100 ps | 20.7 ps in a lane, 81.4 ps across the block (eclk, SS) | `make clock-report-flat-eco`, top-19 |
| port registers' clock against their mean | 50 ps | 21.3 ps | top sign-off top-19 |
| SLVT share | <= 25% | lane 3.33%, top 2.36% | `make hold-area-lane-eco`, `make hold-area-top-eco`, lane-12, top-19 |
| static IR drop | 1% lane, 2% top (3% shared) | lane 0.28%, top 0.87% | sign-off runs lane-12, top-19 |
| utilization at the first floorplan | 58% lane, 52% top | 58.00%, 52.00% | lane-11, top-18 |
| outline | within 1% of the frozen outline | lane 8,242 um2, top 193,495 um2 (548.32 x 352.89 um) | sign-off runs |
| lane cells | about 27,000 (ceiling 54,000) | 28,931 synthesized (window of 16) | lane-12 |
| top cells of its own | about 18,000 (ceiling 36,000, checked at 54,000) | 49,312 synthesized, over the ceiling | top-18 |
| routing layers | lane M1-M6, top M1-M7 | as required | sign-off runs |
| testbench mutants, lane / top | 85% of all, 70% of control | lane 90% / 85%, top 86.7% / 75% | sign-off runs lane-12, top-19 |
| scan shift through all 38 chains | every chain shifts | 38 of 38 chains pass | `make scan-sim-top-eco`, top-19 |
| coverage, lines and branches | 90% | 99.0% / 98.3% over all RTL (lane alone 99.4% / 99.2%) | sign-off runs lane-12, top-19 |

## Release 1.0 to 1.1

Release 1.1 changes the top alone, for power and area that its function and
sign-off did not need. The lane is that of release 1.0.

| figure | 1.0 (top-15) | 1.1 (top-18) |
|---|---|---|
| top power on the workload | 225.14 mW | 220.94 mW |
| top's standard cells on the workload | 33.05 mW | 28.82 mW |
| standard-cell leakage, SRAMs aside | 0.227 mW | 0.092 mW |
| registers of the shared TLB, walk queue, register block, dealer and context table | 4.66 mW | 1.08 mW, and 0.09 mW in their clock gates |
| synthesized cells of the top's own | 53,360 | 49,312 |
| standard-cell area | 16,435 um2 | 16,124 um2 |
| timing-repair buffers | 26,513 | 6,421 |
| hold cells, all / on memory-port paths | 9,084 (3.60%) / 5,970 | 8,414 (3.16%) / 3,238 |
| taps | 27,755 | 14,859 |
| SLVT share | 11.65% | 2.35% |
| hclk insertion at SS, functional | 669.6 ps | 541.8 ps |
| eclk skew across the block, SS | 81.3 ps | 81.4 ps |

## Release 1.1 to 1.2

Release 1.2 changes the function at both levels by an ECO and leaves every
start cell in place. The table compares release 1.1 with the counter-only
ECO and with the layouts of the whole change, which are not closed. Sign-off
figures come from the ECO configurations' runs, the others from the
project's scripts or the layout's final report.

| figure | lane-16, top-22 (whole change) |
|---|---|
| cells added, lane / top | 4,134 (2,969 of the patch) / 344 (132 of the patch), none moved or removed |
| lane setup and hold (sign-off, part of the checks) | +39.2 ps, +9.9 ps |
| lane equivalence with the synthesized netlist and the RTL (sign-off) | passed |
| lane electrical and clock checks (sign-off) | passed |
| top setup and hold at SS (final report) | -7.4 ps, +9.5 ps |

| figure | 1.1 (lane-11, top-18) | 1.2 counter-only (lane-12, top-19) |
|---|---|---|
| cells added, lane / top | | 252 / 43 (211 and 9 of the patches, the rest repair buffers), none moved or removed |
| lane setup, SS (sign-off) | +40.3 ps | +40.3 ps |
| lane hold, SS / TT / FF (sign-off) | +30.2 / +14.9 / +7.9 ps | +30.2 / +14.9 / +7.9 ps |
| top setup, SS; worst hold (sign-off) | +4.5 ps; +9.2 ps | +4.5 ps; +9.2 ps |
| flat setup, SS; `top_active` to `reg_req_valid[6]` | +4.4 ps | +4.5 ps |
| flat hold, SS / TT / FF, both modes | +24.5 / +15.3 / +9.5 ps | +24.5 / +15.3 / +9.5 ps |
| eclk skew, in a lane / across the block, SS | 20.7 / 81.4 ps | 20.7 / 81.4 ps |
| insertion at SS, eclk / mclk / hclk | 411.2 / 251.5 / 541.8 ps | 411.2 / 251.5 / 541.8 ps |
| hold cells, lane / top | 3.14% / 3.16% | 3.14% / 3.17% |
| SLVT share, lane / top | 3.32% / 2.35% | 3.33% / 2.36% |
| lane power on the workload (sign-off) | 8.18 mW | 8.24 mW |
| static IR drop, lane / top | 0.28% / 0.88% | 0.28% / 0.87% |
| lane scan chains on eclk | 1,908 each | 1,920 / 1,920 / 1,919 |
| lane synthesized cells | 28,731 | 28,931 |

## Open items

`signoff/pending` has one row: the sign-off's crossing check does not judge
reconvergence, so it cannot check that the ring stop takes the register
block's `acknowledge` and `link_active` in order. The ring stop's own
testbench (`make bench-ring-stop-eco`) sweeps the skew between the two wires
and both orders of resolution in its place; it fails on the ring stop of the
counter-only ECO in 2 of its 10 cases and passes on the mended one.

These items of release 1.2 are open:

- The patch script compares its patched netlist with the new one under
  12,288 patterns, so a copied cone that reuses a frozen net equal to the new
  one under every pattern, but not in every state, passes its own check. The
  sign-off's equivalence check found 81 such registers in run lane-13 and 3
  in run lane-14, and none in run lane-15, after the patterns were biased
  toward whole words of 0, of 1 and with one bit set. `make
  equiv-patch-lane-eco` was meant to prove the patched netlist before the
  layout, and the equivalence checker gives no verdict there, because it
  cannot pair the 31 registers of the null-row FIFO that the new RTL drops.
- The gate-level run `window,hits_evict` fails (run lane-14) on the synthesized lane of the
  patched RTL and on the ECO netlist from random starts (a lane counts 4
  micro-TLB misses where the bench expects 3); it passes from all zeros in
  Verilator. The four-state simulator showed the same miss on releases 1.1
  and 1.2 before the mends. The cause was not traced.
- The top ECO (run top-22, on the views of lane-15) misses setup in its own
  final report by 7.4 ps at SS, into the shared TLB's SRAM address, where
  the new count flags load the entry-write nets, and by up to 3.7 ps into
  the inputs of lanes 7 and 5. On the views of lane-14 (run top-21) it
  missed by 140.7 ps from `top_active` to `reg_req_valid`; the cause was not
  traced. With the repair free to buffer frozen nets (run top-20, on the
  views of lane-13) it met by 0.4 ps and added 2,795 buffers. No sign-off run
  of the top was made on the current layouts.
- Lane-16 had a sign-off run of seven checks only. Its layout differs
  from lane-15 only by the routed repair, and on lane-15 the other checks
  passed but for electrical (since mended) and one gate-level run. Both ECO
  configurations still need whole sign-off runs. The top's results moved by
  over 100 ps between the views of lane-14, lane-15 and lane-16 (runs top-21
  to top-23); the cause was not traced.
- The lane ECO adds 4,134 cells, 2,969 of them the patch's, and the whole
  route made half as much wire again as the lane's own flow. The patch copies
  whole cones where the new logic has no frozen net of equal value, for
  example the 64 selects of a slot's window entry for the invalidate marks.
- A read under the invalidated page itself can wait behind a tile that waits
  for a replay, and the invalidate with it. The interface and integration
  notes tell software to serve fault records while it polls `INV_STATUS`.
- Under streaming traffic a context invalidate was done in 1,190 to 1,225
  cycles on the mended RTL, against 560 to 1,225 before, in a throwaway probe
  of six seeds; the cause was not traced.
- The clean `make signoff` of release 1.2 has not run.
- The five mends change how the lane writes null rows and finishes an
  invalidate, and they were not put through a design review of their own;
  the design review page has no table for them.
- The counter's wrap is tested from a preloaded count in a build of its own
  (`make bench-wrap-eco`), since the preload names RTL registers that the
  netlists lack; the sign-off's bench does not run it.
- The ECO lane's mutant draw of the counter-only ECO left one control
  survivor that the specification does not list: `row_is_null` stuck at 1 in
  the staging writer's `in_row` term. It has no test yet.
- The one-cycle lag of the registered tap is stated but not measured: a ring
  read cannot be tied to one `eclk` cycle.
- A ring access now takes one more `rclk` cycle, and a request that was
  served in the last cycle before the link dropped is answered with
  `retry`.

These weaknesses of release 1.1 stand:

- The top's memory-port paths carry 3,238 hold cells (1.18% of its cell
  area), against a target of 1,500, after three attempts. None is needed by
  any corner timed alone: the layout's own checks set them, which time the
  lanes by their views at the lanes' pins and keep the repair's hold margin.
  A scripted stage that removes the cells that no corner needs was not
  written. The routed repair reads the constraints before it extracts the
  wires, as the SLVT stage did, so its input budgets count from a clock
  reference about 10 ps early; its effect on the hold cells was not traced.
- A few copies of clock gates have up to 81.7 ps of slew at their clock pin
  at TT (run top-18). The sign-off's 60 ps bar counts register clock pins
  only, and the Liberty limit holds.
- The top synthesizes to 49,312 cells of its own, over the ceiling of 36,000
  that the limits derive from the first plan of 18,000 (the size check allows
  54,000). Storage for the full rate is most of the top's area.
- Global route leaves 2,078 edges over the adjusted capacity (9,174 in run
  top-17, 910 in top-16), all with free tracks. The cause was not traced.
  The detailed route is clean.
- The register block's `answer_data` (256 flops) still loads every cycle.
- The SLVT stage keeps the reset trees, the scan ports' wires and the clock
  network as routed, by rule, since the top's own timing does not see their
  flat bounds.
- The top's IR-drop figure feeds the grid along its M7 straps and assumes no
  bump pitch.
- Some mutants survive the testbench, all within the bars; the specification
  lists each with what test would show it, among them one in the context
  table's PASID compare.
- The testbench's RTL runs start with every register at zero, so only the
  gate-level runs from random starts reach the walk port's power-up rule,
  and no mutant was drawn on it.
- The SRAMs have typical-only timing views, assumed power and no layout.

## Using the repository

The repository builds from its own checkout with the installed tools.
The notes in `tools/` list them, their versions and which
one runs each step. The sign-off command `signoff` is also needed; only its
verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the integration checks, also run by `.ci/run` on every landing |
| `make bench` | every run of the top-level testbench in the simulator |
| `make model` | the two protocol models (about 5 minutes, not in CI) |
| `make final-lane`, `make final-top` | either level to GDS |
| `make signoff` | release 1.1 rebuilt to GDS and compared with its release record, the ECO of release 1.2 built on it, the sign-off command on both ECO levels, and the project's own scripts on the ECO layouts, side by side, with each step's wall time; the configurations of release 1.1 are not signed off again |
| `make final-lane-eco`, `make final-top-eco` | the release 1.2 ECO of either level on the routed layouts of release 1.1, from the patches in `eco/` |
| `make compare-release-1.1` | the rebuilt GDS of both levels of release 1.1 against the checksums of its release build |
| `make bench-eco`, `make bench-wrap-eco` | the testbench of release 1.2 on the patched RTL, and the counter's wrap from a preloaded count in a build of its own |
| `make bench-ring-stop-eco` | the ring stop's own testbench, which cuts a ring access off with `erst_n` at skewed crossings |
| `make equiv-patch-lane-eco`, `make test-patch-lane-eco` | the lane's ECO patch proved against the patched RTL before the layout, and its own check shown to fail on a patch without the copied cones |
| `make flat-timing`, `make clock-report-flat`, `make hold-area-top`, `make hold-classes-top`, `make scan-sim-top`, `make xcheck` | the project's own scripts on the layouts of release 1.1; each has a twin ending in `-eco` for the ECO layouts, which `make signoff` runs |
| `make cell-growth-top` | the top's cells from synthesis to the routed layout, by origin and by unit |
| `make handoff`, `make handoff-eco` | the hand-off set for chip integration, with its manifest, in `build/handoff`, from the layouts of release 1.1 or of the ECO |
| `make` | every result that the committed files define |

Keep `build/` as a link to a folder outside the checkout if you want results
to survive a clean clone; stages rerun when the content of their inputs
changes.

## Documents

The documents are in `doc/`, in reStructuredText:

- *Carrollite-GDMA specification*, with the floorplan, clocking and the
  derived sizes and margins.
- *Carrollite-GDMA interface*: ports, registers and behaviour.
- *Carrollite-GDMA integration notes*, for chip integration.
- *Carrollite-GDMA design review*: the review findings and the runs that
  cover them.
- *Protocol models*.
- *Carrollite-GDMA lane layout* and *Carrollite-GDMA top layout*.
- *Carrollite-GDMA continuous integration*.

`runs/` holds the table of runs and a record of each run that decided
something.
