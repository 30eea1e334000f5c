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

The SRAM figures are estimates.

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
