r35: arm buffers halfway to their branch points
===============================================

Run r34's routed block missed the clock slew limit on six pins in the
northwest quarter (62.9 ps at SS, 65.3 ps at FF, against 60 ps). The centres
of both western quarters lie inside their bank groups, so the clock stage
had moved every arm buffer there 21 um west, out of the banks' keep-out.
That stretched each node net and the eastern arms' nets to about 88 um of
wire, where a stage of the H is 67 um, and the six slow pins were the loads
of such nets.

The clock stage now places an arm buffer at its quarter's centre only where
that point is free. Where a bank covers it, each arm buffer stands halfway
along the wire from its node to its branch point, going east or west first
(commit 2ca5f1c). In the western quarters the arms to the two sub-quarters
next to the band between the bank groups then carry 33 um of wire on each
side, and the arms to the outer sub-quarters 67 um. On the clock stage's
database no node or arm buffer of the trunk has a load farther than about
67 um away (read from the cells' corners). The southeastern quarter, whose centre is free, is unchanged.

Run r35 was built with the RTL of commit 4c8376e, as run r34, and the flow
of commit 2ca5f1c, from a clean checkout into an empty build folder on 8
threads (``make grt``, then ``make final``). Synthesis, floorplan and
placement took 28 minutes, the clock stage 34, the slew step 31 and global
routing 31. The clock stage's hold repair met its 22 ps margin with 12,488
buffers, and the slew step made 14 twins in its first pass and 4 in its
second (18 and 3 in run r34).

Global routing
--------------

The router ended with no overflow and no GRT-0273 warning::

   Total          6373330       1563566           24.53%             0 /  0 /  0
   worst slack max 19.11
   worst slack min 18.03

``scripts/clock_stages.tcl`` at SS shows the arm level as even as the
nodes, and the latest sink now in the southeastern quarter::

   nodes               6 buffers, 132.3 to 133.9 ps, guides (um) M1 12, M2 12, M3 12, M4 12, M5 12, M6 276, M7 147
   quarter centres    16 buffers, 164.8 to 166.7 ps, guides (um) M1 28, M2 28, M3 28, M4 28, M5 28, M6 283, M7 703
   branches           53 buffers, 196.9 to 203.4 ps, guides (um) M1 197, M2 197, M3 197, M4 414, M5 487, M6 1794, M7 1473
   taps              255 buffers, 226.7 to 249.8 ps, guides (um) M1 760, M2 760, M3 760, M4 926, M5 978, M6 2837, M7 2167

``make check-targets`` on the global-routed database, with global routes,
passed at both corners and in both modes::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 293.6 ps, limit 350 ps, PASS
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 39.7 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at slow in func: 19099 pins, worst 53.7 ps at gen_lane[0].u_lane.weighed_partial[28]$_DFF_P_/CLK, limit 60 ps, 0 over, PASS
   Clock insertion at fast, every flop and SRAM (SRAMs estimated): 203.8 ps, limit 350 ps, PASS
   Clock skew at fast, every flop and SRAM (SRAMs estimated): 26.4 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at fast in func: 19099 pins, worst 48.3 ps at clock_tap_2_6_0/A, limit 60 ps, 0 over, PASS

.. list-table::
   :header-rows: 1

   * - figure, global routes
     - r34 at SS
     - r35 at SS
     - r35 at FF
   * - clock insertion, every flop and SRAM (ps)
     - 310.0
     - 293.6
     - 203.8
   * - clock skew, same set (ps)
     - 54.4
     - 39.7
     - 26.4
   * - worst clock-path slew of ``core_clk`` (ps)
     - 56.3
     - 53.7
     - 48.3
   * - hold buffers, share of cell area
     - 5.46%
     - 5.28%
     - 5.28%
   * - SLVT share of cells
     - 7.1%
     - 7.0%
     - 7.0%

The worst clock pin on global routes is a flop's clock pin, not a trunk
buffer's. Insertion fell by 16.4 ps and skew by 14.7 ps. The latest sink
now lies in the southeastern quarter, whose trunk did not change, so why
insertion fell there has not been read. The arms to the inner sub-quarters
have half the wire of the others, and skew still fell. Every target of the
check passes at both corners, so detailed routing started from this
database.

Detailed routing
----------------

``make final`` then ran detailed routing and the final stage. Detailed
routing took 2 hours 34 minutes (40.8 GB peak) and ended clean::

   [INFO DRT-0199]   Number of violations = 33148.
   [INFO DRT-0199]   Number of violations = 4896.
   [INFO DRT-0199]   Number of violations = 3632.
   ...
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER M6 = 58725 um.
   Total wire length on LAYER M7 = 13709 um.

``scripts/check_targets.tcl`` on ``6_final.odb`` in ``func``, with the
final stage's own SPEF (one extraction, read at both corners), passed::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 308.5 ps, limit 350 ps, PASS
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 44.3 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at slow in func: 19099 pins, worst 57.3 ps at clock_tap_1_3_13/A, limit 60 ps, 0 over, PASS
   Clock insertion at fast, every flop and SRAM (SRAMs estimated): 225.2 ps, limit 350 ps, PASS
   Clock skew at fast, every flop and SRAM (SRAMs estimated): 36.6 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at fast in func: 19099 pins, worst 59.1 ps at clock_tap_1_3_13/A, limit 60 ps, 0 over, PASS

No trunk pin is among the worst now. The worst pin, a tap buffer's input,
is 0.9 ps under the limit at FF, so the margin is thin. These figures are
not sign-off's: ``make check-targets`` reads sign-off's SPEF of each
corner, which needs the ECO stage's extraction, and run r34's routed
block read 62.9 ps there against 56.3 ps on global routes.

Sign-off
--------

A later session ran ``make signoff SIGNOFF_ARGS=--record`` on the same
build folder from a checkout of commit 983cbf9, whose stage keys to the
final stage equal those of this run, on 8 threads. The ECO stage, sign-off
and the project's own checks took 1 hour 21 minutes. Sign-off ends in
SIGNOFF FAIL on ``electrical``, with ``drc`` open, and 25 checks pass::

   FAIL  electrical   11 of 13 items passed, 834 s
           fail slew/func/SS: 4 pins over; worst _161586_/A1 0.3207 ns (at most 0.32), _161024_/B2 0.3207 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst _161586_/A1 0.3207 ns (at most 0.32), _161024_/B2 0.3207 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed, 3279 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' at (93.63, 155.69) in dmap, (150.29, 106.55) in dmap
   SIGNOFF FAIL dmap (not signed off): 25 passed; failed: electrical; open: drc

Four signal pins read 320.7 ps of slew at SS against Liberty's 320 ps. Run
r34 had none over. Their nets have not been read. One of the two V1.S.2
markers lies at the same point as in run r34, (150.29, 106.55) um, so it
comes back with the same cells and is not a chance of the router. Setup
slack is +14.7 ps and hold slack +10.4 ps (sign-off figures, written to
``runs/signoff.csv``). The reset and scan checks pass, and ``make
check-targets`` on sign-off's SPEF of each corner passes in both modes with
the figures above (308.5 ps, 44.3 ps, 57.3 ps at SS and 225.2 ps, 36.6 ps,
59.1 ps at FF), so sign-off's extraction reads the clock slew as the final
stage's did. The SRAM figures are estimates.

This block carries the RTL of commit 4c8376e, which the issue-stage repair
of commit a01484d replaces, so it will not be handed off. Its two failures
are for the flow to meet on the next layout.

Not run
-------

``make handoff`` and the routed picture were not made, since this block
will not be handed off. The nets of the four pins over the slew limit and
the cells at the V1.S.2 markers have not been read.
