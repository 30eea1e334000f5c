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
block (run r17, the ECO's database, both modes at SS, TT and FF) ended in
SIGNOFF FAIL with 28 checks passed and one failed: `clocks`, on six register
clock pins at 64.0 ps of slew at TT against the SDC's 60 ps limit. Its
figures come from the RTL of 3272251 and the flow of commit 72b0d15, and
each figure below names the run that made it (`runs/`). The head flow (commit
1326874 and later) has a reworked clock stage and clock layers (runs r18 and
r19); it has been run through global routing, not routed or signed off.

**RTL freeze.** The RTL is frozen at commit 3272251. Later RTL changes need a
reason from a report, a review finding or a failing test. The die is an L in
a 267.84 um square, whose northeast quarter (133.92 um a side) is left to the
decoder's input buffer, so the L covers 53,804 um2. The frozen netlist filled
49.4% of it as placed (run r09), against the 52% target, and the outline is
now a locked limit.

| target | limit | measured | run |
|---|---|---|---|
| clock, `core_clk` | 1.0 GHz | setup +21.2 ps at SS, +203.5 ps at TT, +248.6 ps at FF (sign-off, after 3 VT swaps in the ECO) | r17 |
| hold | 0 | +6.34 ps at FF, worst of both modes (sign-off) | r17 |
| scan shift | 100 MHz | setup +114 ps at SS, hold met (sign-off, mode `shift`) | r17 |
| throughput at spreading factor 1 | 97.5% of one symbol per cycle | 1.0 symbols per cycle (100%) | r17, bench `workload` |
| throughput at spreading factor 5 | 1.95 copies per cycle | 2.0 | r17, bench `sf5` |
| accumulate latency | at most 7 cycles | 6, held by assertions in `dmap_combiner` | r17, bench `forward` |
| utilization of the L at RTL freeze | 52% | 49.4% as placed; 53.5% routed (r17), for information | r09 |
| cells | about 50,000 estimated; about 107,000 planned with one lane | 123,071 routed, 106,570 synthesised | r17 |
| SLVT share | at most 35% of cells | 8.0% | r17 |
| hold buffers | under 10% of cell area | 5.8% | r17 |
| clock insertion, every `core_clk` flop and SRAM | 350 ps | 398.3 ps at SS, 281.2 ps at FF (routed); 398.0 and 282.5 ps after global routing of the head flow | r17, r19 |
| clock skew, same set | 80 ps | 107.4 ps at SS, 86.6 ps at FF (routed); 81.0 and 70.5 ps after global routing of the head flow | r17, r19 |
| clock slew | 60 ps | 91 tree pins over at SS, worst 91.3 ps (routed); 65 after global routing of the head flow | r17, r19 |
| testbench | 16 items | 16 of 16 pass on the RTL, 24 of 24 gate-level runs on the synthesised and routed netlists | r17 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | r17 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r17 |
| routing | no overflow, no DRC | no overflow, no router violation, no DRC violation in sign-off | r16, r17 |
| static IR drop | 3% per rail | 1.87% on the worst rail (estimate) | r17 |
| LVS | clean | clean | r17 |

Clock figures over every flop and SRAM and the clock slew come from `make
check-targets`, on the routed block with sign-off's SPEF of each corner and
after global routing with its estimate; the SRAM pins in them are estimates.

Closed: the specification and interface, the review tables (the closure
findings C1 to C8 included), the Murphi models of the combine buffer (`make
model`), the reference model and the bench, coverage and the mutant bars,
`LLR_LANES` (1, from the first synthesis, run r01), the constraints for
`func` and `shift`, the RTL (frozen), the utilization target (at RTL
freeze), the clock stage's hold repair (its pass limit, runs r16 and r18),
and the flow from RTL to GDS with its ECO stage (`make signoff`).
On the routed block of r17 every sign-off check but `clocks` passes: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, slack, electrical, SDC, constrained, exceptions and
goals. So do the project's own reset and scan checks. The whole sign-off
run took 45 minutes on 10 jobs. The ECO met setup by three VT swaps and no
wire changed (frozen check). On the same database `make clock-report` and
`make timing-notes` wrote `doc/clock_arrival.rst` and `doc/timing_notes.rst`,
`make views` wrote the hand-off views, and `make check-views` passed with its
trial top of four channels.

Open, each with its figure in `signoff/pending` where sign-off or a project
script judges it:

* Clock insertion (398.3 ps at SS) and skew (107.4 ps at SS, 86.6 ps at FF)
  over every flop and SRAM on the routed block (run r17). Three trees have
  missed them (runs r11, r12, r14 and r17). The clock stage calibrates on
  the placement estimate, and global routing added 29 ps at the latest
  sinks, whose clock wires went round the banks on M4. The head flow's tree
  without dummy loads, with the clock on M4 to M7 and each ungated leaf
  calibrated by itself, reads 398.0 ps and 81.0 ps at SS and 282.5 ps and
  70.5 ps at FF after global routing (runs r18 and r19).
* Clock slew: 91 tree pins over 60 ps at SS on our check and six register
  clock pins at TT on sign-off's (run r17), from the tree builder's dummy
  loads and the subtrees under some clock gates. The head flow leaves 65 at
  SS after global routing (run r19).
* The block has about twice the requirements' 50,000 cells. Every unit's
  arithmetic came out above its budget (run r01); the planned size is
  corrected to the one-lane synthesis.
* Release 1.0 (`make signoff` from a clean checkout) has not been run.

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
