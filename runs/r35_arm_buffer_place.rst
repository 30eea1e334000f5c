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

Not run
-------

Sign-off, the ECO stage with its extraction, ``make check-targets`` on
sign-off's SPEF, the slew check in ``shift``, the reset and scan checks and
``make handoff`` were not run on this block, for lack of time in the
session. The next step is ``make signoff SIGNOFF_ARGS=--record`` from the
final database, whose stage keys a checkout of this flow finds unchanged. Whether the two V1.S.2 markers of run r34, or
others like them, appear on this layout is therefore not known. The SRAM
figures are estimates.
