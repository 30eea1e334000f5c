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

The design is **not signed off**. This is the trial netlist: the whole RTL at
full size with its specification, models and testbench, taken through
detailed placement and setup repair. Clock tree, routing, GDS and a whole `signoff` run have
not been done. The RTL has not changed since commit da8d760, from which the
placement figures come (runs r04 and r05). The bench and mutant figures are from this
commit's bench on that RTL. Each figure names the run that made it
(`runs/`).

| target | limit | measured | run |
|---|---|---|---|
| clock, `core_clk` | 1.0 GHz | WNS -2.0 ps, TNS -3.9 ps after placement and setup repair, ideal clocks | r05 |
| placed setup slack at SS | at least -50 ps | -2.0 ps (before repair -87 ps, r04) | r05 |
| throughput at spreading factor 1 | 97.5% of one symbol per cycle | 1.0 symbols per cycle (100%) | bench `workload` |
| throughput at spreading factor 5 | 1.95 copies per cycle | 2.0 | bench `sf5` |
| accumulate latency | at most 7 cycles | 6, held by assertions in `dmap_combiner` | bench `forward` |
| utilization of the L | 52% | 49.5% | r05 |
| cells | about 50,000 (limit 100,000) | 106,830 synthesised, 103,855 placed | r05 |
| SLVT share | at most 35% of cells | 5.3% | r05 |
| testbench | 12 runs pass | 12 of 12 pass on the RTL | `make test` |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 15 of 20 | `make mutants` |
| skew, insertion delay | 80 ps, 350 ps | not run (no clock tree yet) | |
| hold buffers | under 10% of cell area | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Closed: the specification and interface, the review table, the Murphi models
of the combine buffer (`make model`), the reference model and the bench,
`LLR_LANES` (1, from the first synthesis, run r01), the constraints for
`func` and `shift`, the flow through detailed placement with scan chains, and
CI. `signoff run signoff/dmap.toml --only lock,design,bench` passes, and so
does the early run on a placed database.

Open, each with its figure in `signoff/pending` where sign-off or a project
script judges it:

* The block has about twice the planned 50,000 cells. Every unit's
  arithmetic came out above its budget in the architecture plan (run r01),
  the LLR lane most of all.
* The bench catches 25 of 30 mutants of the all draw, one short of the bar.
  Two survivors sit in the lane's carry logic, where no case reaches a ring
  boundary or a small gain yet, and the rest are out of reach of the ports.
* Clock tree, routing, GDS, hand-off views and the whole sign-off run.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and, for `make model`, Debian's `rumur`. Only a run of
`signoff` that ends in SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: everything below but `model` |
| `make test` | the SRAM model's bench, then sign-off's lock, design and bench checks on the RTL |
| `make mutants` | sign-off's mutant check of the bench |
| `make place` | synthesis, floorplan, global placement with scan stitching, detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | sign-off's early run (constraints and taps) on the placed database |
| `make picture` | the layout picture |
| `make global-place` | synthesis, floorplan and global placement alone |
| `make model` | the Murphi models of the combine buffer (about 5 minutes) |

`build/` holds every result. It can be a link to a cache folder, and each
stage runs again only when the content of its inputs changes.
