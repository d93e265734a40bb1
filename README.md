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

The routed top level (run top-12; top-13 looks the same): the eight lanes along the south edge, each
lane's staging pair above it, and the shared TLB's four ways above lanes 3
and 4.

**Not signed off.** Both levels are routed to GDS. The lane gives SIGNOFF
PASS. The top's whole run passed 27 checks and failed two: crossings, since
mended in the configuration and passed on its own, and the memory-port
budgets, which stay open against the port-budget helper. Flat timing, one of
the project's own checks, misses by 18.3 ps. The RTL is frozen. The
figures come from commit `bc07ecd`, and every figure that rests on the
SRAMs' typical-only timing views is an estimate.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1,024 bits per eclk cycle | 1,024.00 | testbench run workload |
| miss that hits the shared TLB | 7 eclk cycles | 4 extra cycles over a translated row; the 7-cycle path is held by an RTL assertion | testbench run latency |
| lane setup, SS, 1.0 GHz | slack >= 0 | +40.3 ps | lane sign-off, SIGNOFF PASS |
| lane hold, SS / TT / FF, both modes | slack >= 0 | +30.2 / +14.9 / +7.9 ps | lane sign-off, SIGNOFF PASS |
| top setup and hold, both modes, SS / TT / FF | slack >= 0 | setup +21.8 ps at SS; hold +27.4 / +16.8 / +7.7 ps (lanes by their views) | top sign-off, top-13 |
| flat setup and hold across the hierarchy, both modes | slack >= 0 | setup -18.3 ps functional at SS (five tile outputs), met elsewhere; hold +24.0 / +14.2 / +6.8 ps | `make flat-timing`, top-13 |
| hold buffers and delay cells, lane | <= 8% of cell area | 3.14% | `make hold-area-lane`, lane-08 |
| hold buffers and delay cells, top | <= 10% of cell area | 9.65% | `make hold-area-top`, top-13 |
| insertion delay at SS, eclk / mclk / hclk | 590 / 590 / 700 ps | 403.8 / 278.1 / 442.0 ps, through the lanes | `make flat-timing`, top-13 |
| skew in a lane, across the block | 80 ps, 100 ps | 20.7 ps in a lane, 62.9 ps across the block (eclk, SS) | `make flat-timing`, top-13 |
| SLVT share | <= 25% | lane 3.32%, top 11.92% | `make hold-area-lane`, `make hold-area-top`, top-13 |
| static IR drop | 1% lane, 2% top (3% shared) | lane 0.28%, top 0.78% | sign-off runs |
| utilization at the first floorplan | 58% lane, 52% top | 58.00%, 52.00% | lane-08, top-13 |
| lane cells | about 27,000 (ceiling 54,000) | 28,731 synthesized (window of 16) | lane-08 |
| top cells of its own | about 18,000 (ceiling 36,000) | 49,391 synthesized, over the ceiling | top-13 |
| routing layers | lane M1-M6, top M1-M7 | as required | sign-off runs |
| testbench mutants, lane / top | 85% of all, 70% of control | lane 90% / 90%, top 90% / 75% | sign-off runs |
| coverage, lines and branches | 90% | 99.3% / 98.6% over all RTL (lane alone 100% / 99.6%) | sign-off runs |

## Open items

- The top's whole sign-off run (top-13) ended in SIGNOFF FAIL with 27 checks
  passed. Crossings failed on `mrst_n`, which reaches only the lanes; the
  entry was mended and `--only crossings` then passed. The sdc check fails
  the memory-port budgets: the sign-off command's helper `at_mean_arrival`
  skips hardened blocks, so for `mclk`, whose registers all sit in the
  lanes, it counts from the `mclk` pin and hold missed by 209 ps (top-11);
  counted from each lane's `mclk` pin instead, the budgets start 136 ps
  before the lanes' mean arrival at SS. These four items stand in
  `signoff/pending` as tool faults. No check of our own stands in for them
  yet: the next one is a flat run that counts these ports from the lanes'
  mean arrival.
- The sign-off figure `clock_skew_ns` of the top reads 194 ps; the
  requirement's 100 ps is met per clock by the flat script (62.9 ps on
  eclk), which leaves out the clock gates and the hclk divider. What the
  sign-off figure spans was not analysed.
- Flat timing across the hierarchy misses functional setup at the slow
  corner by 18.3 ps on five tile outputs (`tile_tdata[617]` worst). The
  output port buffers are kept from timing repair since top-13 and may no
  longer be sized; top-12, with sizing, met flat setup by 31.6 ps. It is
  listed in `signoff/pending`.
- Hold cells are 9.65% of the top's cell area, close to the 10% cap.
- The top synthesizes to 49,391 cells of its own, against a plan of 18,000
  and a ceiling of 36,000, and the placed block holds about 396,000 cells
  with the lanes and the repairs, against an estimate of 234,000. Most of
  the top is storage that the full rate needs (staging write FIFOs, index
  FIFOs and the tile reader's four 1,024-bit words).
- Some mutants survive the testbench (3 of 30 and 5 of 20 at the top, 3 of
  30 and 2 of 20 in the lane, all within the bars); the specification lists
  each with why no legal input shows it or what test
  would. The micro-TLB's replacement order is not specified.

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
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own scripts |
| `make flat-timing`, `make hold-area-top`, `make scan-sim-top`, `make xcheck` | the project's own scripts, each also run by `make signoff` |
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
