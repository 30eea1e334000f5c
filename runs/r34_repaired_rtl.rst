r34: first layout of the repaired RTL
=====================================

This is the first layout of the RTL with the eight repairs (commit 4c8376e),
with the flow of commit 88013a8, whose trunk rule on M6 and M7 has three
times the minimum width and the default spacing (run r33). It was built from
a clean checkout into an empty build folder on 8 threads, stage by stage,
in two sessions. The first built synthesis, floorplan, placement, the clock
stage and the slew step. Its global routing was stopped at the session's
end, and the second session built global routing again from the slew
step's database. Later commits of that checkout change only documents and
run records, so every stage's key stayed the same.

Synthesis gave 25,368 um2 of cells (25,125 in run r33, on the earlier
RTL). Placement repair ended at +0.064 ps of setup. The clock stage's hold
repair met its 22 ps margin, and the slew step made 18 twins in its first
pass and 3 in its second.

Global routing
--------------

The router's first pass left overflow, and its extra passes cleared it
without dropping a rule::

   Total          6373321       1566775           24.58%             0 /  0 /  0
   worst slack max 19.02
   worst slack min 18.04

No GRT-0273 warning is in the stage's log, and the root's wires stay on M6
and M7 (``scripts/clock_stages.tcl`` at SS)::

   root                1 buffers, 93.0 to 93.0 ps, guides (um) M1 3, M2 3, M3 3, M4 3, M5 3, M6 78, M7 70
   nodes               6 buffers, 132.2 to 134.0 ps, guides (um) M1 10, M2 10, M3 10, M4 10, M5 148, M6 229, M7 142
   taps              255 buffers, 230.1 to 264.5 ps, guides (um) M1 759, M2 759, M3 759, M4 959, M5 1082, M6 2804, M7 2093

``scripts/check_targets.tcl`` on the global-routed database, with global
routes, in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - r33 at SS
     - r34 at SS
     - r34 at FF
   * - clock insertion, every flop and SRAM (ps)
     - 312.1
     - 310.0
     - 217.9
   * - clock skew, same set (ps)
     - 50.2
     - 54.4
     - 38.6
   * - worst clock-path slew of ``core_clk`` (ps)
     - 74.8 (4 pins over 60)
     - 56.3
     - 54.4
   * - hold buffers, share of cell area
     - not read
     - 5.46%
     - 5.46%
   * - SLVT share of cells
     - not read
     - 7.1%
     - 7.1%

Every target of the check passes at both corners, so detailed routing
started from this database.

Detailed routing
----------------

``make signoff SIGNOFF_ARGS=--record`` then ran detailed routing, the final
stage, the ECO and sign-off from that database. Detailed routing took
2 hours 39 minutes (41.2 GB peak) and ended clean after 8 passes::

   [INFO DRT-0199]   Number of violations = 33476.
   [INFO DRT-0199]   Number of violations = 4861.
   [INFO DRT-0199]   Number of violations = 3415.
   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER M6 = 59784 um.
   Total wire length on LAYER M7 = 13705 um.

The first two passes took 48 and 50 minutes and the third 26. Run r32's
clean second part took 1 hour 30 minutes in all, from 34,403 violations.

Sign-off
--------

The ECO stage found nothing to change on sign-off's parasitics (setup
+22.40 ps at SS, hold +4.96 ps at FF), so sign-off judged the final
database under ``signoff/dmap.toml``. It failed on ``drc`` alone::

   FAIL  drc          3 of 4 items passed, 3103 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (150.29, 106.55) in dmap, (8.10, 174.79) in dmap; stock blocks have none
   SIGNOFF FAIL dmap (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The detailed router reported no violation, so the two V1 pairs are a rule
that its own checks do not see. A listing of the cells at the two markers
on the final database shows an ``ICGx8DC`` at each, beside a cell in the
next row: at (150.29, 106.55) the gate
``u_config.gen_table[0].gen_slot[8].u_gate.u_icg`` under an ``AND2x2`` that
starts at x = 150.282 um, and at (8.10, 174.79) the corner between the
gates of ``gen_entry[0]`` and ``gen_entry[5]`` of stream 0's issue queue in
two rows. Which nets own the two cuts has not been read.

The project's reset and scan checks passed on the routed netlist (8 chains
shifted and flushed). ``make check-targets`` with sign-off's SPEF failed on
clock slew alone::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 327.2 ps, limit 350 ps, PASS
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 52.5 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at slow in func: 19239 pins, worst 62.9 ps at clock_northwest_2_4/A, limit 60 ps, 6 over, FAIL
   Clock insertion at fast, every flop and SRAM (SRAMs estimated): 246.3 ps, limit 350 ps, PASS
   Clock skew at fast, every flop and SRAM (SRAMs estimated): 49.1 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at fast in func: 19239 pins, worst 65.3 ps at clock_northwest_2_4/A, limit 60 ps, 6 over, FAIL

The six pins are the inputs of the four branch buffers
``clock_northwest_2_4`` to ``clock_northwest_2_7`` and of the two northwest
arm buffers, the same in ``shift``. On global routes the worst clock pin
read 56.3 ps at SS. How the routed wires of these nets differ from their
global routes (length or layer) has not been read. A listing of the nets
on the final database shows that they are long. The northwest
arm buffers stand stacked at x = 46.3 um, where the clock stage moved them
out of a bank's keep-out (as in run r33), and the second arm buffer of arm
2 was placed four rows above them, at (46.3, 202.5) um, and not beside the
four branch buffers that it drives at (100.4, 168.5 to 169.3) um. Its net
therefore runs about 54 um east and 34 um south to four BUFx24 inputs.
The arm buffers' own input net runs from the node buffer at
(67.0, 133.7) um about 67 um north and 21 um west. Both nets carry the
trunk rule. The next change to the clock stage is to place a second arm
buffer at the centre of the branch buffers that it drives, and to read the
stacked arm buffers' place again with it.

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (earlier RTL)
     - r34
   * - setup, worst corner (ps)
     - +19.75
     - +22.40 at SS
   * - hold, worst corner (ps)
     - +2.82
     - +4.96 at FF
   * - insertion at SS / FF (ps)
     - 323.0 / 240.2
     - 327.2 / 246.3
   * - skew at SS / FF (ps)
     - 59.7 / 49.9
     - 52.5 / 49.1
   * - clock pins over 60 ps
     - 8 (63.9 ps at SS)
     - 6 (62.9 ps at SS, 65.3 ps at FF)
   * - standard cells, cell area
     - 120,537, 17,357 um2
     - 122,521, 17,632 um2
   * - power (sign-off)
     - 136.5 mW
     - 137.3 mW
   * - sign-off
     - SIGNOFF FAIL on drc (97 markers)
     - SIGNOFF FAIL on drc (2 markers)

Every other check of sign-off passed on this block, bench (16 of 16),
gatesim (24 of 24), coverage, mutants, equivalence, crossings, slack,
electrical, routing, IR drop (1.87%, an estimate) and LVS included. The
mutant check caught 27 of 30 and 18 of 20, with the survivors of commit
e89e019 (1, 24, 26, 94 and 106).

Not run: ``make handoff`` (views, clock report, timing notes, views check
and trial top), since the block is not signed off. Next: read the nets
that own the two V1 cuts and reroute them by a scripted ECO on the routed
database, change the clock stage's placement of the second arm buffers,
and sign off again. The SRAM figures are estimates.
