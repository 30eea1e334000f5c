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

The design is **not signed off**. The first whole sign-off run of the routed
block (run r11, both modes at SS, TT and FF) ended in SIGNOFF FAIL, with 21
checks passed. Its figures come from the RTL of 3272251 and the flow of
commit a1ae9c5, and each figure below names the run that made it (`runs/`).
The head commit's flow adds the floorplan and clock-stage fixes listed under
Open (run r12), which have not been routed.

**RTL freeze.** The RTL is frozen at commit 3272251. Later RTL changes need a
reason from a report, a review finding or a failing test. The die is an L in
a 267.84 um square, whose northeast quarter (133.92 um a side) is left to the
decoder's input buffer, so the L covers 53,804 um2. The routed block uses
52.1% of the L (run r11).

| target | limit | measured | run |
|---|---|---|---|
| clock, `core_clk` | 1.0 GHz | setup -0.13 ps at SS on one endpoint (sign-off); +161 ps at TT, +216 ps at FF | r11 |
| hold | 0 | +0.14 ps at FF, worst of both modes (sign-off) | r11 |
| scan shift | 100 MHz | setup +95 ps at SS, hold met (sign-off, mode `shift`) | r11 |
| throughput at spreading factor 1 | 97.5% of one symbol per cycle | 1.0 symbols per cycle (100%) | r11, bench `workload` |
| throughput at spreading factor 5 | 1.95 copies per cycle | 2.0 | r11, bench `sf5` |
| accumulate latency | at most 7 cycles | 6, held by assertions in `dmap_combiner` | bench `forward` |
| utilization of the L | 52% | 52.1% after routing (miss) | r11 |
| cells | about 50,000 (limit 100,000) | 113,842 routed, 106,570 synthesised | r11 |
| SLVT share | at most 35% of cells | 7.1% | r11 |
| hold buffers | under 10% of cell area | 2.7% (6,031 cells) | r11 |
| clock insertion, port registers and SRAMs | 350 ps | 435.9 ps at SS, 304.7 ps at FF (SRAM pins estimated) | r11 |
| clock skew, same set | 80 ps | 124.6 ps at SS, 97.3 ps at FF | r11 |
| testbench | 16 items | 16 of 16 pass on the RTL, 24 of 24 gate-level runs on the synthesised and routed netlists | r11 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r11 |
| routing | no overflow, no DRC | no overflow; 8 M4 spacing violations at SRAM pins after detailed routing | r11 |
| static IR drop | 3% per rail | VDD 1.79% (estimate); VSS not computed, its grid is cut off | r11 |
| DRC, LVS | clean | DRC clean on the windows that sign-off sampled; LVS one open (VSS, bottom row) | r11 |

Closed: the specification and interface, the review table, the Murphi models
of the combine buffer (`make model`), the reference model and the bench,
coverage and the mutant bars, `LLR_LANES` (1, from the first synthesis, run
r01), the constraints for `func` and `shift`, the RTL (frozen), and the flow
from RTL to GDS (`make final`). On the routed block sign-off's lock, design,
bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, parasitics, corners, sdc, constrained, exceptions and power checks
pass (run r11), and so do the project's own reset and scan checks
(the scan check after a fix to its trace, commit 9ab2c45). The whole
sign-off run took 62 minutes on 10 cores.

Open, each with its figure in `signoff/pending` where sign-off or a project
script judges it:

* The rails of the bottom row and of the row under the notch lay on the
  die's edge and got no vias, so 300 VSS pins are cut off in the routed
  block. That fails sign-off's grid check, its LVS (one open on VSS) and its
  drop analysis on VSS (run r11). The floorplan now keeps the rows 1.08 um
  from those edges, and the grid check passes on the new placement (run
  r12), which has not been routed.
* Detailed routing leaves 8 M4 spacing violations, all at the read-data pin
  `rd_out[0]` of banks 4 to 11, which lies on the edge that abuts the next
  bank (run r11). The floorplan now leaves 1.08 um between those banks, not
  yet routed.
* `test_mode` has no buffer tree. The functional SDC holds it at 0, so no
  repair buffered it, and one INVx1 drives 184 gates at a slew of 2.5 ns at
  SS, which fails sign-off's electrical check in both modes (run r11). The
  clock stage now buffers it as it buffers `scan_en`. On the r12 placement
  that clock stage left -21.9 ps of setup and stopped hold repair at
  -66.4 ps on scan inputs, which must be understood before the next route
  (run r12).
* Setup misses by 0.13 ps at SS on one endpoint (run r11).
* The clock tree misses the insertion and skew targets (run r11). The
  committed clock stage removes the tree builder's latency padding, lifts
  the clock gates of port registers by one level and upsizes the upper tree,
  which took insertion at SS from 478.9 to 378.3 ps on one placement (run
  r12). Skew is still about 120 ps at SS.
* The block has about twice the planned 50,000 cells. Every unit's
  arithmetic came out above its budget in the architecture plan (run r01),
  the LLR lane most of all.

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
| `make check-scan` | scan shift through every chain of a netlist (`NETLIST=`, default the routed one) |
| `make check-targets` | clock insertion and skew over every flop and SRAM, hold buffers and SLVT share of a database (`DB=`) at SS and FF, its utilization for information, and the clock-path slew in both modes |
| `make clock-report` | clock arrival at the SRAMs and port registers at SS and FF, written to `doc/clock_arrival.rst` |
| `make timing-notes` | the accumulate loop at the far banks (SS) and SRAM input hold (FF), written to `doc/timing_notes.rst` |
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
