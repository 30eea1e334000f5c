r17: the head flow routed, its ECO and sign-off
===============================================

r16's global-route database (RTL of 3272251, flow of commit 7f9aad3) was
routed in detail, given its final stage and ECO, and signed off as a whole
with ``make signoff SIGNOFF_ARGS=--record`` (flow of commit 72b0d15, which
differs from 7f9aad3 in the final stage and in the project's own scripts).

Detailed routing
----------------

Detailed routing ran 2 hours 1 minute on 8 threads, with a peak of 39.7 GB.
The violations fell from 31,291 after the first pass to 27 after the
seventh and eighth and none after the ninth. The 30 in the router's report
after its sixth pass (iteration 5) were M4 and V3 spacing, shorts and end-of-line rules between the west
edge's input pins (``sym_index[13]``, ``sym_i[19]``) and VSS, not at the SRAM
pins::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 904623 um.
   Total number of vias = 1255526.

The M4 spacing at ``rd_out[0]`` of banks 4 to 11, which 58 rounds did not
clear on r11, did not occur, since the banks of a column now stand 1.08 um
apart.

Parasitics
----------

The ECO stage starts with sign-off's extraction of the final database, and
that failed at every corner::

   FAIL  parasitics   0 of 3 items passed, 756 s
         fail SS: 1120 of 123121 loaded nets have no or partial parasitics (unrouted or open?): gate_tap_1_4, gate_tap_1_3, gate_tap_1_2, gate_tap_1_1, gate_tap_0_3 and 1115 more

The SPEF held those nets (``gate_tap_1_4``'s network runs from its driver
to its load). The clock stage names each buffer of its chains
and the net that it drives alike (``gate_tap_1_4``), and Verilog keeps nets
and instances in one name space. Read back, a node of such a net
(``gate_tap_1_4:8``) is taken for a pin of the buffer::

   [WARNING STA-1652] .../SS.spef line 975583, pin gate_tap_1_5:62 not found.

The final stage now renames every net that is named like an instance
(1,167 nets, ``_net`` added), and the extraction of the final database
passed 3 of 3 in 683 s.

ECO
---

On sign-off's parasitics, one session a corner, the final database had one
setup miss at SS and no hold miss at FF. Three VT swaps met setup, and no
wire changed::

   dmap eco: slow corner, before
   worst slack max -3.5177
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   worst slack max 21.2023
   dmap eco: 3 masters swapped, 0 nets with changed wires
   dmap eco: fast corner, before
   worst slack min 6.3399

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` judged the ECO's database under
``signoff/dmap_eco.toml`` on 10 jobs in 45 minutes, then ran the project's
own checks::

   SIGNOFF FAIL dmap-eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 1374 s
         fail slew/func/TT: 63.961 ps (at most 60), u_ingest.gen_carrier[7].u_carrier.state_y[15]$_SDFF_PP1_/CLK; 6 of 16006 pins over

Every class that failed on r11 now passes: the grid (7 of 7), LVS (7 of 7),
IR (1.87% on the worst rail, 13.1 mV, the SRAMs at 3 mW each being an
estimate), routing
(6 of 6, no router violation), DRC (no violation beyond the kit's 65,026
stock markers), electrical (13 of 13, the ``test_mode`` tree included) and
slack (36 of 36). The frozen check read 3 cells resized and nothing added,
removed, moved or rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r17
   * - setup slack, worst of both modes (ps)
     - -0.13 at SS
     - +21.20 at SS
   * - hold slack, worst of both modes (ps)
     - +0.14 at FF
     - +6.34 at FF
   * - checks passed
     - 21
     - 28
   * - IR drop, worst rail
     - VDD 1.79%, VSS not computed
     - 1.87%
   * - wire length (um)
     - 890,630
     - 904,624
   * - power at the bench's workload (mW, estimate)
     - not read
     - 135.9, of which 94.1 in the SRAMs

The own checks: reset and scan pass (8 chains shifted and flushed).
``make check-targets`` reads sign-off's SPEF of each corner, and misses the
clock targets:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion, every ``core_clk`` flop and SRAM (ps)
     - 398.3
     - 281.2
   * - skew, same set (ps)
     - 107.4
     - 86.6
   * - clock tree pins over 60 ps, ``func``
     - 91, worst 91.3 ps at ``clkload11/A``
     - 38
   * - hold buffers, share of cell area
     - 5.80% (13,736)
     - same
   * - SLVT share of cells
     - 8.0%
     - same

Sign-off's extraction reads the tree faster than the global-route estimate
of r16 (416.2 ps and 111.5 ps at SS). Sign-off's own clock check judges the
16,006 register clock pins and failed at TT only, on six of them. Ours
judges every pin of the tree at SS and FF, dummy loads included. The clock targets and both slew
counts are open (runs r14, r18).

The hand-off scripts ran on this database and its sign-off parasitics:
``make clock-report`` wrote the clock arrival report and failed on the
targets above, ``make timing-notes`` wrote the timing notes, ``make views``
wrote the views, and ``make check-views`` passed (LEF pins, port timing
within 10 ps, clock insertion), with the trial top of four channels at
+137.5 ps setup at SS and +17.7 ps hold at FF. The layout picture in ``runs/`` is
this database.
