r23: the head flow through global routing
=========================================

The head flow after runs r21 and r22: the slew step at 55 ps as a stage of
its own, and global routing's repair with a fanout limit of 48. It ran on
r21's clock database (the clock stage's inputs are unchanged) with 8
threads, on a machine shared with the CI's own run.

The slew step made the same changes as in run r21: 11 drivers BUFx24, 13
twins and one load moved. Global routing's repair split 115 nets of more
than 48 loads with 130 buffers, and ended at +19.10 ps of setup and
+18.01 ps of hold on its own estimate, with no overflow. The block has
122,514 standard cells. ``make check-targets`` with the global routes, in
both modes at SS and in ``func`` at FF. Its last session, the ``shift``
mode's slew at FF, stopped without a result, because its checkout was
removed while it ran::

   Error: check_targets.tcl, 130 couldn't open "constraints/dmap_shift.sdc": no such file or directory

.. list-table::
   :header-rows: 1

   * - figure
     - r21, SS
     - r23, SS
     - r21, FF
     - r23, FF
   * - insertion (ps)
     - 392.0
     - 392.0
     - 267.1
     - 267.1
   * - skew (ps)
     - 77.5
     - 77.5
     - 55.9
     - 55.9
   * - ``core_clk`` pins over 60 ps
     - 0
     - 0, worst 59.0 ps at ``clock_twin_5/A``
     - 0
     - 0, worst 55.1 ps
   * - hold buffers, share of cell area
     - 5.95%
     - 5.95%
     - same
     - same

The fanout repair left the clock figures as they were in r21. Only the
insertion at SS is missed, by 42 ps on global routes. Run r20's routed
database read 20 ps less insertion than its global routes did.

Not done here: the database was not routed, so the gap between global
routes and extraction that run r20 showed (up to 21% on some clock nets) is
not measured on this tree. The clock gate of carrier 6's position counter
drives its one buffer at 55.6 ps on global routes, and the step leaves clock
gates as they are.
