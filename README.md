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

The routed top level (run top-27): the eight lanes along the south edge, each
lane's staging pair above it, and the shared TLB's four ways above lanes 3
and 4.

**Version 1.2, signed off.** Release 1.2 adds a window-hit counter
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
1,024.00 bits a cycle with null indices among them, also where a lane's
whole part of a tile is null.

The layouts of the whole change are runs lane-18 and top-27, built from
commit `d99edaf`; the figures below come from them unless a row names
another run. One uninterrupted `make signoff SIGNOFF_BARS=--release`, from a
fresh clone of commit `51380b1` into an empty build folder with nothing else
on the machine, rebuilt release 1.1 equal to its release record and both
ECO layouts equal to the working build's, byte for byte, in 15,331 s. Both
levels ended in SIGNOFF PASS under the release bars (the lane 29 checks, the
top 31, each with its record check), and the project's eleven scripts
passed. Every figure that rests on the SRAMs' typical-only timing views is
an estimate.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1,024 bits per eclk cycle | 1,024.00, also with null indices and null tiles | testbench runs workload, workload_null, workload_null_tiles |
| miss that hits the shared TLB | 7 eclk cycles | 5 extra cycles over a translated row (4.92, means over every phase of the read-issue cadence); the 7-cycle path is held by an RTL assertion | testbench run latency |
| lane setup, SS, 1.0 GHz | slack >= 0 | +35.5 ps | lane sign-off lane-18, SIGNOFF PASS |
| lane hold, SS / TT / FF, both modes | slack >= 0 | +31.4 / +18.3 / +9.7 ps | lane sign-off lane-18, SIGNOFF PASS |
| top setup and hold, both modes, SS / TT / FF | slack >= 0 | setup +6.8 ps at SS; hold +24.2 / +15.1 / +9.4 ps | top sign-off top-27, SIGNOFF PASS |
| flat setup and hold across the hierarchy, both modes | slack >= 0 | setup +5.2 ps at SS; hold +24.5 / +15.3 / +9.5 ps | `make flat-timing-eco`, top-27 |
| memory-port budgets from the lanes' registers | 400 ps, minimum 0 | no easier than the specification's from the lanes' registers or the top's lockup latches (48 budgets, 0 off) | `make flat-timing-eco`, top-27 |
| hold buffers and delay cells, lane | <= 8% of cell area | 3.47% | `make hold-area-lane-eco`, lane-18 |
| hold buffers and delay cells, top | <= 10% of cell area | 3.20% | `make hold-area-top-eco`, top-27 |
| insertion delay at SS, eclk / mclk / hclk | 590 / 590 / 700 ps | 411.7 / 261.6 / 541.7 ps, through the lanes | `make clock-report-flat-eco`, top-27 |
| skew in a lane, across the block | 80 ps, 100 ps | 38.7 ps in a lane, 81.8 ps across the block (eclk, SS) | `make clock-report-flat-eco`, top-27 |
| port registers' clock against their mean | 50 ps | lane 12.9 ps, top 21.1 ps (eclk, SS) | sign-off runs lane-18, top-27 |
| SLVT share | <= 25% | lane 6.23%, top 2.50% | `make hold-area-lane-eco`, `make hold-area-top-eco`, lane-18, top-27 |
| static IR drop | 1% lane, 2% top (3% shared) | lane 0.32%; top 0.88% | sign-off runs lane-18, top-27 |
| utilization at the first floorplan | 58% lane, 52% top | 58.00%, 52.00% | lane-11, top-18 |
| outline | within 1% of the frozen outline | lane 8,242 um2, top 193,495 um2 (548.32 x 352.89 um) | sign-off runs |
| lane cells | about 27,000 (ceiling 54,000) | 29,602 synthesized (window of 16) | lane-18 |
| top cells of its own | about 18,000 (ceiling 36,000, checked at 54,000) | 49,312 synthesized, over the ceiling | top-18 |
| routing layers | lane M1-M6, top M1-M7 | as required | sign-off runs |
| testbench mutants, lane / top | 85% of all, 70% of control | lane 90% / 80%, top 86.7% / 80% | sign-off runs lane-18, top-27 |
| scan shift through all 38 chains | every chain shifts | 38 of 38 chains pass | `make scan-sim-top-eco`, top-27 |
| coverage, lines and branches | 90% | lane 99.4% / 99.3%, top 99.0% / 98.5% | sign-off runs lane-18, top-27 |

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
ECO (whose layouts the current patches no longer build; `make` at commit
`2f82f88` builds them) and with the layouts of the whole change. Sign-off figures come from the ECO configurations'
runs, the others from the project's scripts.

| figure | 1.1 (lane-11, top-18) | 1.2 counter-only (lane-12, top-19) | 1.2 whole change (lane-18, top-27) |
|---|---|---|---|
| cells added, lane / top | | 252 / 43 | 4,437 (3,112 of the patch) / 547 (204 of the patch), none moved or removed; 18 top cells swapped to SLVT in place |
| lane setup, SS (sign-off) | +40.3 ps | +40.3 ps | +35.5 ps |
| lane hold, SS / TT / FF (sign-off) | +30.2 / +14.9 / +7.9 ps | +30.2 / +14.9 / +7.9 ps | +31.4 / +18.3 / +9.7 ps |
| top setup, SS; worst hold (sign-off) | +4.5 ps; +9.2 ps | +4.5 ps; +9.2 ps | +6.8 ps; +9.4 ps |
| flat setup, SS | +4.4 ps | +4.5 ps | +5.2 ps |
| flat hold, SS / TT / FF, both modes | +24.5 / +15.3 / +9.5 ps | +24.5 / +15.3 / +9.5 ps | +24.5 / +15.3 / +9.5 ps |
| eclk skew, in a lane / across the block, SS | 20.7 / 81.4 ps | 20.7 / 81.4 ps | 38.7 / 81.8 ps |
| insertion at SS, eclk / mclk / hclk | 411.2 / 251.5 / 541.8 ps | 411.2 / 251.5 / 541.8 ps | 411.7 / 261.6 / 541.7 ps |
| hold cells, lane / top | 3.14% / 3.16% | 3.14% / 3.17% | 3.47% / 3.20% |
| SLVT share, lane / top | 3.32% / 2.35% | 3.33% / 2.36% | 6.23% / 2.50% |
| lane power on the workload (sign-off) | 8.18 mW | 8.24 mW | 8.87 mW |
| lane wire length (sign-off) | | 208,564 um | 318,533 um |
| static IR drop, lane / top | 0.28% / 0.88% | 0.28% / 0.87% | 0.32% / 0.88% |
| lane scan chains on eclk | 1,908 each | 1,920 / 1,920 / 1,919 | 1,964 / 1,963 / 1,963 |
| lane synthesized cells | 28,731 | 28,931 | 29,602 |

## Open items

`signoff/pending` has one row: the sign-off's crossing check does not judge
reconvergence, so it cannot check that the ring stop takes the register
block's `acknowledge` and `link_active` in order. The ring stop's own
testbench (`make bench-ring-stop-eco`) sweeps the skew between the two wires
and both orders of resolution in its place; it fails on the ring stop of the
counter-only ECO in 2 of its 10 cases and passes on the mended one. The
sign-off's help of version 1.6d still lists reconvergence as not judged.

These items of release 1.2 are open:

- The patch script compares its patched netlist with the new one under
  12,288 patterns, so a copied cone can reuse a frozen net that equals the
  new one under every pattern but not in every state. The sign-off's
  equivalence check found such nets in the lane (runs lane-13 and lane-14)
  and at the top (run top-25, three registers through one net). The lane's
  patterns were biased, and the top's patch now also refuses a net that
  reads other registers, ports or macro pins; lane-18 and top-27 pass the
  check in the clean build. `make equiv-patch-lane-eco` gives no verdict,
  because the equivalence checker cannot pair the 31 registers of the
  null-row FIFO that the new RTL drops.
- The top ECO closes setup only with a last stage that buffers the nets of
  the paths under 10 ps and swaps 18 cells of the paths under 5 ps to SLVT
  (run top-27: +7.9 ps in its final report, +5.2 ps flat at SS). Its worst
  paths are frozen buffer chains into the lanes' index inputs, whose setup the
  re-routed ECO lane asks earlier than release 1.1's lane (12.6 ps earlier at
  `idx_data[17]`).
- The lane ECO adds 4,437 cells, 3,112 of them the patch's, and the whole
  route made half as much wire again as the lane's own flow. It detours the
  staging outputs round the crowded M5 columns, so a last stage buffers the
  91 outputs whose edge was over 200 ps at SS halfway along their wires
  (run lane-18); the lane's worst path in its final report is now such an
  output, at +6.8 ps against the lane's derived output budget. The patch
  copies whole cones where the new logic has no frozen net of equal value, for
  example the 64 selects of a slot's window entry for the invalidate marks.
- The mends were reviewed after they were built (Carrollite-GDMA design
  review, Release 1.2 mends). Findings M4 and M5 were answered in the
  documents and were not simulated: a read under an invalidated page waits
  behind every earlier read of its lane, and after `erst_n` alone an
  invalidate reports done while the memory ports still drain older reads.
- Under streaming traffic a context invalidate is done about 1,290 cycles
  after `INV_CMD` (a throwaway simulation of six seeds on the release 1.2
  RTL; 1.1 gives the same without null rows). The shared TLB's sweep ends
  last. It needs 144 accesses to the ways, through the round-robin arbiter
  that it shares with the eight lanes, and the lanes' lookups on the
  invalidated context miss, find no walk slot free because fills wait for
  the sweep, and are looked up again. The sweep thus gets about one grant in
  nine and takes about 1,280 cycles instead of 272, and no walk's
  translation is filled meanwhile. Release 1.1 was faster only with null rows, whose
  stall delayed the lanes' lookups. Holding a miss that finds no slot until
  one frees, or giving the sweep priority, would shorten it; neither is
  built.
- The testbench runs take 47 s in all in the lane's sign-off, over the 40 s
  beyond which the sign-off warns that gate-level runs and mutants slow down.
  CI, which runs the bench and mutants of the top of release 1.1 and of
  both ECO configurations side by side, took 1,462 s on commit `124abec`
  with 14 cores (2,841 s with the runs one after another), against its aim
  of 20 minutes.
- The counter's wrap is tested from a preloaded count in a build of its own
  (`make bench-wrap-eco`), since the preload names RTL registers that the
  netlists lack; the sign-off's bench does not run it.
- Mutants that survive the lane's draw of run lane-17 are listed in
  Carrollite-GDMA specification with the test that each would need; among
  them `row_is_null` stuck at 1 in the staging writer's drop on `mrst_n`
  and a bit of the lane's issued-read count, which have no test yet.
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
- The testbench's run `window` fails in the four-state simulator on release
  1.1, seed 1 (each lane counts 4 micro-TLB misses where 3 are expected
  after entries are freed). It passes in Verilator, where the sign-off runs
  it, and every run of release 1.2 passes in both. The cause was not traced.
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
