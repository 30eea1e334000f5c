r33: trunk at three times the width, to global routing
======================================================

Run r32 failed sign-off's ``drc`` because the trunk rule's double width on
M6 and M7 is an even multiple of the minimum width (M6.W.3, M7.W.3), and
eight branch buffers under one arm of the southeast quarter read 63.9 ps of
clock slew on the routed block. This run tried the next rule on release
1.2's RTL (commit 3272251) with the flow of commit df48c9b, from a clean
checkout into an empty build folder, through global routing, with 8
threads:

* the trunk rule has three times the width on M6 and M7 (an odd multiple)
  and keeps twice the spacing;
* an arm under more than four branch buffers gets a second arm buffer
  beside the first, each driving half of them (three arms here).

Synthesis, floorplan and placement ran again from the same inputs as run
r32. The clock stage's hold repair ended as in run r32, at -19.47 ps within
its 22 ps margin (RSZ-0064, 384 hold buffers). The slew step made 29 twins
in its first pass and 1 in its second (32 and 1 in run r32). Global routing
ended with no overflow, +12.49 ps of setup and +18.04 ps of hold on its own
estimate.

The tree misses the clock slew
------------------------------

``scripts/check_targets.tcl`` on the global-routed database, with its global
routes, at SS and FF in ``func``::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 312.1 ps, limit 350 ps, PASS
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 50.2 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at slow in func: 18852 pins, worst 74.8 ps at clock_node_southwest_east/A, limit 60 ps, 4 over, FAIL
   Clock insertion at fast, every flop and SRAM (SRAMs estimated): 226.8 ps, limit 350 ps, PASS
   Clock skew at fast, every flop and SRAM (SRAMs estimated): 44.4 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at fast in func: 18852 pins, worst 76.1 ps at clock_node_southwest_east/A, limit 60 ps, 4 over, FAIL

The four pins over the limit are the inputs of the western node buffers,
which the root drives. ``scripts/clock_stages.tcl`` showed the root's west
wire, 67 um long, on M4 instead of M6::

   root                1 buffers, 91.7 to 91.7 ps, guides (um) M1 3, M2 3, M3 3, M4 71, M5 6, M6 7, M7 66

In run r31 the same net lay on M6 (72 um). The global router's log names the
cause. Its first pass left overflow at one cell west of a bank in the
northwest quarter, where the quarter's arm buffers stand stacked after the
clock stage moved them out of the bank's keep-out (x = 46.3 um, y = 200.9
to 202.5 um), and the extra passes dropped the rule from two trunk nets
there::

   violation type: Vertical congestion
           srcs: net:clock_node_northwest_east_net
           comment: capacity:20 usage:200 overflow:180
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_northwest_1_0_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_node_northwest_east_net

While clearing that overflow the router moved the root's west wire to M4,
whose resistance per micron is 1.7 times that of M6 in the platform's
estimate.

Two plain global routes of this run's clock-stage database (no pin access,
no repair, 3 threads each), one with each rule, compared the spacing:

.. list-table::
   :header-rows: 1

   * - trunk rule on M6 and M7
     - rules dropped (GRT-0273)
     - root's nets on M6 and M7 (um)
     - trunk on M4 and M5 (um)
   * - three times the width, twice the spacing
     - 2
     - 70 and 68
     - 54 and 65
   * - three times the width, default spacing
     - 0
     - 70 and 68
     - 154 and 321

With the default spacing no rule was dropped, so the trunk rule now keeps
the default spacing (commit 88013a8). In both plain routes the root stayed
on M6, so the move to M4 came with the extra passes of the stage's own
routing. With the default spacing more of the trunk's lower levels took M4
and M5 in the plain route, which the stage's run has to show for itself.

Not run: detailed routing and sign-off, since the tree misses the clock
slew on global routes. The new rule runs first on the repaired RTL (run
r34). The SRAM figures are estimates.
