# Gijon-DMAP

`dmap` is the DVB-S2X superframe and VL-SNR soft demapper of one demod channel
of the satellite gateway demodulator. It takes two received copies of a symbol
per cycle, descrambles them, weights each by its carrier's pilot SNR, adds the
copies of every symbol in a banked SRAM buffer of 4,096 symbols, and hands
each finished symbol to the LDPC decoder as five 6-bit max-log LLRs. The block
is flat in ASAP7 at 1.0 GHz, with 16 `fakeram_256x64` macros on an L-shaped
die, and the chip places it four times.

![Routed dmap](runs/dmap_routed.png)

The specification is `doc/plan.rst`, the ports and collisions are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Status

The design is **not signed off**. The last whole sign-off run of the routed
block (run r11, both modes at SS, TT and FF) ended in SIGNOFF FAIL, with 21
checks passed. Its figures come from the RTL of 3272251 and the flow of
commit a1ae9c5, and each figure below names the run that made it (`runs/`).
The head flow (commit 7f9aad3 and later) carries the fixes listed under
Open. It has been run through global routing (run r16); its detailed
routing, final stage and sign-off have not finished.

**RTL freeze.** The RTL is frozen at commit 3272251. Later RTL changes need a
reason from a report, a review finding or a failing test. The die is an L in
a 267.84 um square, whose northeast quarter (133.92 um a side) is left to the
decoder's input buffer, so the L covers 53,804 um2. The frozen netlist filled
49.4% of it as placed (run r09), against the 52% target, and the outline is
now a locked limit.

| target | limit | measured | run |
|---|---|---|---|
| clock, `core_clk` | 1.0 GHz | setup -0.13 ps at SS on one endpoint (sign-off); +161 ps at TT, +216 ps at FF | r11 |
| clock, head flow | 1.0 GHz | setup +19.06 ps at SS after global routing (flow's estimate, 19 ps margin) | r16 |
| hold | 0 | +0.14 ps at FF, worst of both modes (sign-off); head flow +17.44 ps (flow's estimate) | r11, r16 |
| scan shift | 100 MHz | setup +95 ps at SS, hold met (sign-off, mode `shift`) | r11 |
| throughput at spreading factor 1 | 97.5% of one symbol per cycle | 1.0 symbols per cycle (100%) | r11, bench `workload` |
| throughput at spreading factor 5 | 1.95 copies per cycle | 2.0 | r11, bench `sf5` |
| accumulate latency | at most 7 cycles | 6, held by assertions in `dmap_combiner` | bench `forward` |
| utilization of the L at RTL freeze | 52% | 49.4% as placed; 52.1% routed (r11) and 53.5% after global routing (r16), for information | r09 |
| cells | about 50,000 estimated; about 107,000 planned with one lane | 113,842 routed, 106,570 synthesised | r11 |
| SLVT share | at most 35% of cells | 7.1% (r11); 8.0% (r16) | r11, r16 |
| hold buffers | under 10% of cell area | 2.7% (r11); 5.8% (r16) | r11, r16 |
| clock insertion, every `core_clk` flop and SRAM | 350 ps | 444.7 ps at SS, 304.7 ps at FF (r11 routed); 416.2 and 295.0 ps after global routing (r16) | r11, r16 |
| clock skew, same set | 80 ps | 149.2 ps at SS, 112.9 ps at FF (r11 routed); 111.5 and 88.6 ps after global routing (r16) | r11, r16 |
| clock slew | 60 ps | 129 tree pins over at SS, worst 105.6 ps, after global routing | r16 |
| testbench | 16 items | 16 of 16 pass on the RTL, 24 of 24 gate-level runs on the synthesised and routed netlists | r11 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r11 |
| routing | no overflow, no DRC | no overflow; 8 M4 spacing violations at SRAM pins after detailed routing (r11); no overflow (r16) | r11, r16 |
| static IR drop | 3% per rail | VDD 1.79% (estimate); VSS not computed, its grid is cut off | r11 |
| DRC, LVS | clean | DRC clean on the windows that sign-off sampled; LVS one open (VSS, bottom row) | r11 |

Clock figures over every flop and SRAM and the clock slew come from `make
check-targets`, whose r11 figures were read afterwards with sign-off's
parasitics; the SRAM pins in them are estimates.

Closed: the specification and interface, the review tables (the closure
findings C1 to C8 included), the Murphi models of the combine buffer (`make
model`), the reference model and the bench, coverage and the mutant bars,
`LLR_LANES` (1, from the first synthesis, run r01), the constraints for
`func` and `shift`, the RTL (frozen), the utilization target (at RTL
freeze), and the flow from RTL to GDS (`make final`). On the routed block of
r11 sign-off's lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, parasitics, corners, sdc,
constrained, exceptions and power checks pass, and so do the project's own
reset and scan checks. The whole sign-off run took 62 minutes on 10 cores.
The ECO stage (`make eco`) met setup on r11 by VT swaps alone, with the
frozen check passing (run r15). The views, their check and a trial top of
four channels, and the timing notes, ran on r11's database as trials.

Open, each with its figure in `signoff/pending` where sign-off or a project
script judges it:

* The grid, LVS and drop failures of r11 (300 VSS pins cut off on the die's
  edge), its 8 M4 spacing violations at abutted SRAM pins, and its
  `test_mode` slew of 2.5 ns. The head flow insets the core 1.08 um from the
  north- and south-facing edges, leaves 1.08 um between the banks of a
  column and buffers `test_mode`; the grid check passed on its placement
  (run r12), and the rest waits for its route.
* Setup missed by 0.13 ps at SS on one endpoint (run r11). The head flow's
  repairs carry margins measured against sign-off's extraction (run r13),
  and the ECO stage swaps VT on sign-off's parasitics.
* The clock tree misses insertion (416.2 ps at SS) and skew (111.5 ps at SS,
  88.6 ps at FF) over every flop and SRAM after global routing, and 129 tree
  pins are over the 60 ps slew limit (run r16). The reworked clock stage
  read 74.6 ps of skew before repair (run r14); the latest sinks are the
  output queue's clock gates near the south edge.
* The clock stage's own hold repair stopped at -32.4 ps on one scan input
  (run r16), because the resizer's pass limit counts endpoint repairs and
  the stage starts with 12,276 endpoints. Global routing's repair met hold.
  Replayed on the cached database with a higher limit, the stage met its
  22 ps margin; the flow takes the limit at its next clock-stage run.
* The block has about twice the requirements' 50,000 cells. Every unit's
  arithmetic came out above its budget (run r01); the planned size is
  corrected to the one-lane synthesis.

The block is one flat level, so sign-off's timing sees every path, and there
is no flat timing check across a hierarchy. The SRAM figures (power, drop,
clock arrival and any path through an SRAM) rest on the typical-only,
abstract SRAM model and are estimates.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and, for `make model`, Debian's `rumur`. Only a run of
`signoff` that ends in SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: `test`, `coverage`, `mutants`, `check-reset`, `place`, `check`, `early` |
| `make test` | the SRAM model's bench, then sign-off's lock, design and bench checks on the RTL |
| `make mutants` | sign-off's mutant check of the bench |
| `make place` | synthesis, floorplan, global placement with scan stitching, detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make coverage` | sign-off's line and branch coverage of the RTL by the bench |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing, final database and GDS |
| `make eco` | the ECO on the routed block (document "ECO stage"): sign-off's extraction of the final database, setup repair at SS and a hold reading at FF on it by swapping VT only, and the ECO's final database and GDS (`ECO_BUFFERS=1` adds buffers and routes the block again) |
| `make signoff` | everything to GDS and the ECO, the whole `signoff` run on the ECO's database (`signoff/dmap_eco.toml`, or `signoff/dmap.toml` when the ECO changed nothing), then the project's own checks on it (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make check-reset` | four-state reset check of the RTL with Icarus (`checks/`) |
| `make check-scan` | scan shift through every chain of a netlist (`NETLIST=`, default the one that `make signoff` judges) |
| `make check-targets` | clock insertion and skew over every flop and SRAM, hold buffers and SLVT share of a database (`DB=`, default the one that `make signoff` judges, with that run's parasitics) at SS and FF, its utilization for information, and the clock-path slew in both modes |
| `make clock-report` | clock arrival at the SRAMs and port registers at SS and FF, written to `doc/clock_arrival.rst`, on the same database and parasitics as `make check-targets` |
| `make timing-notes` | the accumulate loop at the far banks (SS) and SRAM input hold (FF), written to `doc/timing_notes.rst`, on the same database and parasitics as `make check-targets` and with that sign-off run's latency test |
| `make views` | hand-off views of the routed block after its ECO and a whole sign-off run, in `build/views/`: GDS, LEF abstract, netlist, Liberty at SS, TT and FF with early twins for hold, sign-off's SPEF and the integration SDC (`VIEW_DB=` for another routed database) |
| `make check-views` | the abstract's pins against the routed database, and the models' port timing and clock insertion against the flat block at SS and FF, then `make trial-top` |
| `make trial-top` | four channels placed from the abstract and timed by the models with the integration SDC, at SS and FF |
| `make picture-routed` | the routed layout picture |
| `make early` | sign-off's early run (constraints and taps) on the placed database |
| `make picture` | the layout picture |
| `make global-place` | synthesis, floorplan and global placement alone |
| `make model` | the Murphi models of the combine buffer (about 5 minutes) |

`build/` holds every result. It can be a link to a cache folder, and each
stage runs again only when the content of its inputs changes.
