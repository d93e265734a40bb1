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

The routed top level (run top-15): the eight lanes along the south edge, each
lane's staging pair above it, and the shared TLB's four ways above lanes 3
and 4.

**Version 1.0, signed off.** Both levels were rebuilt to GDS from a clean
checkout, and each whole run of the sign-off command, with the release bars,
ended in SIGNOFF PASS: the lane in run lane-11 and the top in run top-15. The
project's own scripts pass on the same routed databases: flat timing in both
modes at SS, TT and FF, the memory-port budgets counted from the lanes'
registers, hold-cell and SLVT shares, clock insertion and skew, scan shift
through all 38 chains and the four-state run. The figures come from commit
`b041ef3`. The clean build was started by `make signoff` at `6fd77c9`, which
built and signed off the lane; after a constraint fix the top was rebuilt
from synthesis at `b041ef3` in the same build folder and signed off, so the
step table has two parts. Every figure that rests on the SRAMs' typical-only timing views is an
estimate. The release record in `runs/` gives the run behind each figure and
the wall time of each step.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1,024 bits per eclk cycle | 1,024.00 | testbench run workload |
| miss that hits the shared TLB | 7 eclk cycles | 5 extra cycles over a translated row (4.92, means over every phase of the read-issue cadence); the 7-cycle path is held by an RTL assertion | testbench run latency |
| lane setup, SS, 1.0 GHz | slack >= 0 | +40.3 ps | lane sign-off lane-11, SIGNOFF PASS |
| lane hold, SS / TT / FF, both modes | slack >= 0 | +30.2 / +14.9 / +7.9 ps | lane sign-off lane-11, SIGNOFF PASS |
| top setup and hold, both modes, SS / TT / FF | slack >= 0 | setup 0.0 ps at SS, where the lanes' lockup latches borrow; hold +24.0 / +15.2 / +9.7 ps (lanes by their views) | top sign-off top-15, SIGNOFF PASS |
| flat setup and hold across the hierarchy, both modes | slack >= 0 | setup +13.6 ps at a flop (0.0 where the lanes' lockup latches borrow) at SS; hold +18.0 / +8.4 / +3.5 ps | `make flat-timing`, top-15 |
| memory-port budgets from the lanes' registers | 400 ps, minimum 0 | no easier than the specification's from the lanes' registers or the top's lockup latches; inputs' latest 411.7 ps at SS, outputs' earliest -14.7 ps | `make flat-timing`, top-15; sdc check, top-15 |
| hold buffers and delay cells, lane | <= 8% of cell area | 3.14% | `make hold-area-lane`, lane-11 |
| hold buffers and delay cells, top | <= 10% of cell area | 3.60% | `make hold-area-top`, top-15 |
| insertion delay at SS, eclk / mclk / hclk | 590 / 590 / 700 ps | 415.7 / 252.6 / 669.6 ps, through the lanes | `make clock-report-flat`, top-15 |
| skew in a lane, across the block | 80 ps, 100 ps | 20.7 ps in a lane, 81.3 ps across the block (eclk, SS) | `make clock-report-flat`, top-15 |
| port registers' clock against their mean | 50 ps | 34.0 ps | top sign-off top-15 |
| SLVT share | <= 25% | lane 3.32%, top 11.65% | `make hold-area-lane`, `make hold-area-top`, top-15 |
| static IR drop | 1% lane, 2% top (3% shared) | lane 0.28%, top 0.80% | sign-off runs lane-11, top-15 |
| utilization at the first floorplan | 58% lane, 52% top | 58.00%, 52.00% | lane-11, top-15 |
| outline | within 1% of the frozen outline | lane 8,242 um2, top 194,905 um2 (552.31 x 352.89 um) | sign-off runs |
| lane cells | about 27,000 (ceiling 54,000) | 28,731 synthesized (window of 16) | lane-11 |
| top cells of its own | about 18,000 (ceiling 36,000, checked at 54,000) | 53,360 synthesized, over the ceiling | top-15 |
| routing layers | lane M1-M6, top M1-M7 | as required | sign-off runs |
| testbench mutants, lane / top | 85% of all, 70% of control | lane 90% / 85%, top 90% / 75% | sign-off runs |
| scan shift through all 38 chains | every chain shifts | 38 of 38 chains pass | `make scan-sim-top`, top-15 |
| coverage, lines and branches | 90% | 99.0% / 98.5% over all RTL (lane alone 99.4% / 99.2%) | sign-off runs |

## Open items

None of the sign-off command's checks is open at either level, and
`signoff/pending` holds no row. These weaknesses stand:

- Most of the top's memory-port hold cells (2.36% of its cell area) are more
  than sign-off needs, because the layout sessions time two corners together
  and the constraints count the early checks from the earlier of two
  references.
- The worst flat hold is +3.5 ps at FF on a tile output, which leaves a
  register straight through a port buffer against a minimum output delay of
  0.
- The top's taps are more than the 30 um rule needs: the tap cell also serves
  as the end cap of each of the 11,691 row pieces.
- The top synthesizes to 53,360 cells of its own, over the ceiling of 36,000
  that the limits derive from the first plan of 18,000 (the size check allows
  54,000). Storage for the full rate is 61% of the top's area; the
  specification now plans 53,000.
- The top's IR-drop figure feeds the grid along its M7 straps and assumes no
  bump pitch.
- Some mutants survive the testbench, all within the bars; the specification
  lists each with what test would show it.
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
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own scripts, side by side, with each step's wall time |
| `make flat-timing`, `make clock-report-flat`, `make hold-area-top`, `make hold-classes-top`, `make scan-sim-top`, `make xcheck` | the project's own scripts, each also run by `make signoff` |
| `make cell-growth-top` | the top's cells from synthesis to the routed layout, by origin and by unit |
| `make handoff` | the hand-off set for chip integration, with its manifest, in `build/handoff` |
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
