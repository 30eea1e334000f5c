# Gijon-DMAP

`dmap` is the DVB-S2X superframe and VL-SNR soft demapper of one demod channel
of the satellite gateway demodulator. It takes two received copies of a symbol
per cycle, descrambles them, weights each by its carrier's pilot SNR, adds the
copies of every symbol in a banked SRAM buffer of 4,096 symbols, and hands
each finished symbol to the LDPC decoder as five 6-bit max-log LLRs. The block
is flat in ASAP7 at 1.0 GHz, with 16 `fakeram_256x64` macros on an L-shaped
die, and the chip places it four times.

![Placed dmap](runs/dmap_placed.png)

The specification is `doc/plan.rst`, the ports and collisions are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`.

## Status

The design is **not signed off**, and the RTL is not frozen. The clock-tree
and routing figures below come from RTL da8d760 with the flow of commit
b84d826 and its global-routing fix in 237ac98 (runs r06 to r08). The head
commit's RTL adds four fixes (run r09): constant tables and lane arrays that
Icarus and sign-off's rtl check read alike, no commit taken while
`apb_rst_n` is low (a false commit at power-up), and issue-queue clock gates
enabled from the write pointer. The head RTL has been through the bench,
coverage, mutants, the reset check, placement, the floorplan check, the
early run and sign-off's gatesim, rtl, equiv, size, structure and crossings
checks on its placed netlist, and through the clock tree (run r10), but not
yet through routing. Each figure names the run that made it (`runs/`).

| target | limit | measured | run |
|---|---|---|---|
| clock, `core_clk` | 1.0 GHz | WNS -19.7 ps after global routing and repair (SS), 8 clock-gate enables, RTL da8d760; +0.05 ps after the clock tree on the head RTL (flow's reading) | r08, r10 |
| hold | 0 | +10.1 ps at FF after the clock tree | r07 |
| throughput at spreading factor 1 | 97.5% of one symbol per cycle | 1.0 symbols per cycle (100%) | bench `workload` |
| throughput at spreading factor 5 | 1.95 copies per cycle | 2.0 | bench `sf5` |
| accumulate latency | at most 7 cycles | 6, held by assertions in `dmap_combiner` | bench `forward` |
| utilization of the L | 52% | 51.9% after the clock tree | r07 |
| cells | about 50,000 (limit 100,000) | 106,830 synthesised, 112,511 after the clock tree | r07 |
| SLVT share | at most 35% of cells | 7.6% | r07 |
| hold buffers | under 10% of cell area | 2.1% (4,452 buffers) | r07 |
| clock insertion, port registers and SRAMs | 350 ps | 457.7 ps at SS, 331.4 ps at FF (SRAM pins estimated) | r07 |
| clock skew, same set | 80 ps | 140.7 ps at SS, 125.5 ps at FF | r07 |
| testbench | 12 runs pass | 12 of 12 pass on the RTL | `make test` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | `make coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make mutants` |
| routing | no overflow, no DRC | no overflow after global routing; detailed routing not finished (7,344 violations after its first round) | r08 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and interface, the review table, the Murphi models
of the combine buffer (`make model`), the reference model and the bench,
coverage and the mutant bars, `LLR_LANES` (1, from the first synthesis, run
r01), the constraints for `func` and `shift`, the crossings (sign-off's
crossings check passes on the clock-tree netlist and on the head RTL's
placed netlist), the four-state reset check and sign-off's gatesim, rtl and
equiv checks on the head RTL (run r09), the flow through global routing,
and CI. `signoff run signoff/dmap.toml --only
lock,design,bench,coverage` passes, and so does the early run on a placed
database.

Open, each with its figure in `signoff/pending` where sign-off or a project
script judges it:

* The clock tree misses the insertion and skew targets. Its sinks spread over
  155 ps at SS, and the latest are 458 ps from the port (run r07).
* Eight issue-queue clock-gate enables miss setup by up to 19.7 ps after
  global routing and repair (run r08). The head commit's RTL enables those
  gates from the write pointer alone, and after its own clock tree the
  flow's repair met setup with no gate among the misses (run r10).
* The block has about twice the planned 50,000 cells. Every unit's
  arithmetic came out above its budget in the architecture plan (run r01),
  the LLR lane most of all.
* Sign-off's grid check on the globally routed database found the supply
  rails of the bottom row and of the row along the notch's south-facing edge
  cut off from the grid (104 pins), since those rails lie on the die's edge
  and got no vias. It also found 12,276 late cells not yet tied to the
  supply, which the final stage's global_connect is meant to tie (not yet
  seen, since no final database was built).
* Detailed routing, GDS, hand-off views and the whole sign-off run
  (detailed routing ran out of session time, so no whole run took place, run r08).

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and, for `make model`, Debian's `rumur`. Only a run of
`signoff` that ends in SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: `test`, `coverage`, `mutants`, `place`, `check`, `early` |
| `make test` | the SRAM model's bench, then sign-off's lock, design and bench checks on the RTL |
| `make mutants` | sign-off's mutant check of the bench |
| `make place` | synthesis, floorplan, global placement with scan stitching, detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make coverage` | sign-off's line and branch coverage of the RTL by the bench |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing, final database and GDS |
| `make signoff` | everything to GDS, the whole `signoff` run, then the project's own checks |
| `make check-reset` | four-state reset check of the RTL with Icarus (`checks/`) |
| `make check-scan` | scan shift through every chain of a netlist (`NETLIST=`, default the routed one) |
| `make check-targets` | clock insertion and skew, hold buffers, SLVT share and utilization of a database (`DB=`) at SS and FF |
| `make early` | sign-off's early run (constraints and taps) on the placed database |
| `make picture` | the layout picture |
| `make global-place` | synthesis, floorplan and global placement alone |
| `make model` | the Murphi models of the combine buffer (about 5 minutes) |

`build/` holds every result. It can be a link to a cache folder, and each
stage runs again only when the content of its inputs changes.
