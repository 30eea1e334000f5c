r08: global and detailed routing
================================

Routing of the r07 clock-tree database (RTL of da8d760) on 8 threads.

Global routing
--------------

The first two attempts did not finish. With the clock on M4 and M5 and the
tree's root nets at double spacing, about a hundred gcells stayed one track
over after 30 rounds, all of them horizontal and within 15 um of
(137, 118) um, where the 72 slot-clock roots of the configuration tables
cross the lane's candidate nets::

   violation type: Horizontal congestion
     srcs: ... net:clknet_0_u_config.gen_table\[1\].gen_slot\[21\].slot_clock ...
     comment: capacity:24 usage:31 overflow:7

The router then lifted the double-spacing rule from one clock net at a time
and routed everything again after each round (GRT-0273), a round every 7 to
10 minutes, 12 nets after three rounds. Stopping after ten rounds with the
overflow allowed did not help, since the rule lifting comes first. That
setting was dropped again afterwards, so that an overflow stops the flow
before detailed routing. The
third attempt lifts the rule from all 620 clock nets before routing
(``flow/route_pre.tcl``) and routed without overflow after two extra rounds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1079019        417587           38.70%             0 /  0 /  0
   M3             1471220        623462           42.38%             0 /  0 /  0
   M4             1131481        220988           19.53%             0 /  0 /  0
   M5             1197402        190565           15.91%             0 /  0 /  0
   M6              869882         91463           10.51%             0 /  0 /  0
   M7              930947         13090            1.41%             0 /  0 /  0
   Total          6679951       1557155           23.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1110894 um

Repair on the global-routing parasitics then took setup from -62.8 ps (122
endpoints) to -19.7 ps, all eight left on the issue queues' clock-gate
enables, and met hold at FF with 533 more buffers. The stage took 35
minutes::

   final | ... |  -19.711 | ... |      8 | u_combiner.gen_queue\[1\].u_queue.gen_entry\[2\].u_ga...
   [INFO RSZ-0032] Inserted 533 hold buffers.

Sign-off's layout checks on this database (standing in for the final one,
no GDS) found the grid's two faults named in the README: 104 supply pins of
the bottom row and of the row along the notch's south-facing edge cut off,
whose rails lie on the die's edge, and 12,276 late cells not yet tied to the
supply (the final stage's global_connect is meant to tie them). The macros, placement, size and structure
checks passed there.

Detailed routing
----------------

Detailed routing started from this database on 8 threads at a peak of
about 38 GB. The first pass (42 minutes) left 38,860 violations (DRT-0199) and the
first optimization round (42 minutes) 7,344. The second round was under way
(6,791 at 40%) when the session had to end, about 105 minutes after the
start, so detailed routing did not finish. There is no routed database, GDS
or extracted timing from this run, and the whole sign-off run of the routed
design did not take place. The next pass routes the head RTL's clock-tree
database (run r10) instead.
