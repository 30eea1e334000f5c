r11: head RTL, global and detailed routing
==========================================

The r10 clock-tree database of the head RTL (RTL of 3272251) went through
global routing, detailed routing and the final stage on 8 threads, with the
flow of commit ec71b95.

Global routing
--------------

Detailed routing of r08 had left 38,860 violations after its first pass,
60% of them on M2 (end-of-line keep-out and spacing), while global routing
had used M6 and M7 to 11% and 1%. Global routing now leaves less room on the
lower layers (adjustments of 0.5 on M2, 0.4 on M3, 0.25 on M4 and 0.15 on
M5 to M7, in ``flow/route_pre.tcl``), which moved a fifth of the M2 and M3
demand up. It routed with no overflow after three extra rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              715037        326143           45.61%             0 /  0 /  0
   M3             1127859        520940           46.19%             0 /  0 /  0
   M4             1131481        283513           25.06%             0 /  0 /  0
   M5             1349003        276346           20.49%             0 /  0 /  0
   M6              992112        104310           10.51%             0 /  0 /  0
   M7             1067268         21977            2.06%             0 /  0 /  0
   Total          6382760       1533229           24.02%             0 /  0 /  0

Repair on the global-routing parasitics met setup at SS and hold at FF,
in 25 minutes for the whole stage::

   [INFO RSZ-0094] Found 186 endpoints with setup violations.
   final | ... |    0.022 | ... |      0 | u_ingest.ds_pick_i\[14\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 292 hold buffers.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (RTL da8d760, 0.25 on every layer)
     - r11
   * - violations after the first pass (DRT-0199)
     - 38,860 (41.5 minutes)
     - 31,368 (35.5 minutes)
   * - violations after the first round
     - 7,344 (41.9 minutes)
     - 5,184 (40.4 minutes)
   * - wire on M2, M3 after the first pass
     - 214,337 um, 372,987 um
     - 175,706 um, 312,361 um
   * - wire on M5, M6, M7 after the first pass
     - 109,773 um, 52,306 um, 8,158 um
     - 157,007 um, 59,378 um, 12,487 um

   * - violations after the second and third rounds
     - not reached
     - 3,490, then 131
   * - violations at the end (64 rounds)
     - not reached
     - 8, all on M4
   * - time, pin access and 64 rounds
     - stopped after 105 minutes
     - 3 hours 3 minutes, peak 39 GB

The violations fell to 8 by the sixth round and stayed there for the other
58 rounds, each round on the remaining ones taking 10 seconds to 3 minutes.
All eight are the same fault, at the read-data pin ``rd_out[0]`` of the
eight inner banks (4 to 11)::

   violation type: Metal Spacing
     srcs: inst:u_combiner.gen_bank\[0\].u_bank.u_ram net:u_combiner.gen_bank\[4\].u_bank.read_data\[0\]
     bbox = (16.6960, 225.8400) - (16.7200, 225.8880) on Layer M4

That pin lies on the bank's edge that abuts the bank beside it in its column,
so a wire that reaches it on M4 stands too close to the other bank's M4
obstruction. The later rounds did not mend it, so the floorplan now leaves
1.08 um between the two banks of a column (committed after run r12's clock
runs, not yet routed). The routed database of this run keeps the eight
violations. Antenna repair found no violation.

Final stage and GDS
-------------------

The stock final report stopped on its first try: it deletes every routing
obstruction before writing the DEF, and odb refuses to delete the ones that
it makes outside the L's outline (ODB-1111). A hook of the final stage
(``flow/final_pre.tcl``) skips those, and the stage then wrote the final
database, DEF, netlist and GDS in 7 minutes. The routed picture is
``runs/dmap_routed.png``.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran sign-off on the
routed block in both modes (``func``, ``shift``) at SS, TT and FF, in 62
minutes (mutants and rtl took longest), then the project's own checks. It
wrote the first ``runs/signoff.csv``. Verdict::

   SIGNOFF FAIL dmap (not signed off): 21 passed; failed: routing, ir, lvs,
   clocks, electrical; open: grid, slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - grid (open)
     - 300 VSS pins and shapes cut off
     - rails on the die's edge, see r12
   * - lvs
     - one open, VSS, at the bottom row's rail
     - same
   * - ir
     - VDD 1.79% (limit 3%); VSS not computed, since it is not in one piece
     - same
   * - routing
     - 8 M4 spacing violations at ``rd_out[0]`` of banks 4 to 11
     - abutted banks, see above
   * - electrical
     - 191 to 209 pins over the slew limit, worst 2.544 ns at SS
     - ``test_mode`` has no buffer tree: the SDC holds it at 0, so no repair
       buffered it, and one INVx1 drives 184 gates
   * - slack (open)
     - setup -0.13 ps at SS on one endpoint
       (``u_config.activation_index[0]`` to ``u_release.pointer[15]``);
       hold +0.14 ps at FF; ``shift`` met
     - the flow's repair read +22 ps on its own parasitics
   * - clocks
     - every item passed (port skew 49.1 ps at SS, limit 50), but the
       pending row ``dmap:clocks:*`` no longer matched a failure
     - the row was removed
   * - drc
     - 0 violations on 146 of the die's 729 windows (sampled by sign-off);
       65,017 markers in 16 rules that stock blocks break too
     -
   * - power
     - 131.8 mW at TT on the workload run, 94.1 mW of it the SRAMs'
       3 mW each (an estimate)
     -

Everything else passed: lock, design, bench (16 of 16), coverage, mutants
(27 of 30 and 17 of 20 in control), gatesim (24 of 24 on the synthesised
and routed netlists), size, equiv, rtl, structure, crossings, placement,
macros, parasitics, corners, sdc, constrained, exceptions and goals
(``sf1_output_share`` 1.0, ``bench_sf5_copies_per_cycle`` 2.0). Antenna was
not judged, since the kit has no antenna rules.

The project's own checks after it: the reset check passed. The scan check
traced all eight chains (16,006 flops) but failed, because its trace wanted
``scan_en`` itself on every SE pin and stopped at the scan-enable buffer
tree that the clock stage builds. The shift itself passed (every chain
flushed with no mismatch). With the trace corrected to follow that tree
(commit 9ab2c45), ``make check-scan`` passes on the routed netlist. The
targets check, on the final stage's one-corner SPEF, missed three targets::

   Clock insertion at slow, port registers and SRAMs (SRAMs estimated): 435.9 ps, limit 350 ps, FAIL
   Clock skew at slow, port registers and SRAMs (SRAMs estimated): 124.6 ps, limit 80 ps, FAIL
   Clock insertion at fast, port registers and SRAMs (SRAMs estimated): 304.7 ps, limit 350 ps, PASS
   Clock skew at fast, port registers and SRAMs (SRAMs estimated): 97.3 ps, limit 80 ps, FAIL
   Hold buffers: 2.67% of standard-cell area (6031 cells, 443.0 um2), limit 10%, PASS
   SLVT share: 7.1% of standard cells (8124), 7.3% of their area, limit 35% of cells, PASS
   Utilization of the L: 52.1% (28010 of 53804 um2), limit 52%, FAIL

The block has 113,842 standard cells (16,579 um2) after routing. Global
routing's 292 hold buffers took the L from 51.9% after the clock tree to
52.1%.

``make views`` then wrote the Liberty views at SS, TT and FF (one corner a
session, from sign-off's extracted parasitics) and the LEF abstract shaped
as the L, in about 6 minutes. They are not committed, since the block is
not signed off. No ECO was run on this database: its faults need the new
floorplan and clock stage of run r12.
