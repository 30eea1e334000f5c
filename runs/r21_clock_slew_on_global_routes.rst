r21: clock slew on global routes
================================

After r19's clock stage, global routing left 65 ``core_clk`` pins over the
SDC's 60 ps clock-path limit at SS and 38 at FF. The worst were the input of
a split buffer (90.7 ps), the SRAM repeaters (82 to 85 ps), carrier 7's
position-gate leaf net (80.3 ps at eight flops) and the leaf inputs under the
configuration sets' gates (60 to 79 ps). The clock stage sizes the tree on
the placement estimate, where the same nets read under 50 ps.

This run adds a step after the clock stage that sizes the tree on global
routes, and tries once more to shorten the gated flops' path. Both were first
judged on r19's own clock database (RTL of 3272251, placement of r16).

Gate outputs, tried and dropped
-------------------------------

Under each clock gate the tree builder puts one buffer, which drives the
gate's leaf buffers. On the latest gated flops the ICGx1 and that buffer
take about 52 ps at SS. In the harness of r18 (tree builder, clock stage up
to the scan order, no repair, placement estimate at SS), every gate whose
buffer drove at most eight leaf buffers lost the buffer, and the gate became
an ICGx5 in SLVT (222 of 224 gates):

.. list-table::
   :header-rows: 1

   * - tree
     - gated flops (ps)
     - ungated flops (ps)
     - insertion (ps)
     - skew (ps)
     - clock pins over 60 ps
   * - h1 (r19's stage)
     - 320.6 to 386.8
     - 329.8 to 370.7
     - 386.8
     - 77.9
     - not read
   * - f1, gates drive their leaves
     - 308.7 to 385.6
     - 320.0 to 355.9
     - 385.6
     - 78.6
     - 369

The gated median came 12 ps earlier, but the latest flop only 1.2 ps, since
the gates at the far end of the L still come at the end of a tap line of
three to five buffers. An ICGx5 that drives eight leaf buffers over a
cluster is slow, so 369 pins went over the slew limit. The step was not
kept.

Slew on global routes
---------------------

The new step (``flow/clock_slew.tcl``) runs after the clock stage in a
session of its own on ``4_cts.odb``. It routes the block globally, and every
buffer that drives a clock pin over 55 ps at SS becomes a BUFx24. A driver
that is a BUFx24 already gets a twin on the same input, which takes the half
of its loads farther from it, so no sink moves a level deeper. A single
buffer load moves halfway to its driver. It runs twice, and the global route
stage then routes from the start.

Its first form ran inside the global route stage's hook. The stage's own
repair then stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

because cells changed after ``estimate_parasitics`` leave the estimator's
list of nets to update non-empty, which ``repair_design`` refuses. A
separate session has no such list.

Its second form routed without pin access and found carrier 7's leaf net at
49 ps, where the stage's routes give 80 ps, so it left that net alone. The
same database read both figures::

   NOPA slew 49.061310 49.106567
   PA slew 80.314133 80.276680

The committed form runs ``pin_access`` before each global route. On r19's
clock database with 6 threads it made 11 drivers BUFx24, added 13 twins and
moved one load, and after the global route stage ``make check-targets``
read, with the global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r19's tree with the step, SS
     - r19's tree with the step, FF
   * - insertion (ps)
     - 398.0 (SS)
     - 392.0
     - 267.1
   * - skew (ps)
     - 81.0 (SS)
     - 77.5
     - 55.9
   * - ``core_clk`` pins over 60 ps
     - 65 (SS), 38 (FF)
     - 0, worst 59.0 ps at ``clock_twin_5/A``
     - 0, worst 55.1 ps
   * - ``apb_clk`` pins over 60 ps
     - 7 (SS)
     - 0
     - 0
   * - hold buffers, share of cell area
     - 5.96%
     - 5.95%
     - same

The step took 22 minutes, most of it in two rounds of pin access. Only the
insertion delay at SS is still missed, by 42 ps.

The head flow
-------------

The committed flow (commit 8d15200, where the step still ran at the end of
the clock stage with a limit of 55 ps) ran the clock stage, the step and
global routing from r16's placement on 8 threads. The clock stage's log
equals r19's but for the names of the chains' nets, which now end in
``_net``. The step made the same changes as in the harness, and
``make check-targets`` read the same figures: 392.0 ps and 77.5 ps at SS,
267.1 ps and 55.9 ps at FF, no clock pin over 60 ps in either mode, and
hold buffers at 5.95% of cell area. Global routing's repair ended at
+19.25 ps of setup and +18.01 ps of hold on its own estimate, with no
overflow. The clock stage took 45 minutes, the step 28 and global routing
26, on a machine shared with other runs.

Not done here: the database was not routed. Run r20 then showed that
sign-off's extraction reads some clock nets up to 21% slower than global
routes, so run r22 lowers the step's limit before any routing.
