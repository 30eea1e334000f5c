r22: a lower slew limit on global routes, and a fanout limit
=============================================================

Run r20 routed r19's tree and found two things that global routes had
hidden. Sign-off's extraction read the leaf net of the configuration
table's slot 8 point registers at 81.5 ps at SS where global routes gave
67.3 ps, 21% more. And a BUFx10 on 72 loads read 326 ps at FF against
Liberty's 320 ps, where global routes gave 44 ps. This run tried three
changes on r21's clock database:

* the slew step's limit lowered from 55 to 48 ps, so that a net 21% slower
  after extraction still meets 60 ps;
* the slew step as a stage of its own (``make slew``), which reads the
  clock stage's ``4_1_cts.odb`` and writes the ``4_cts.odb`` that global
  routing reads, so that a change to the step no longer reruns the clock
  stage;
* ``set_max_fanout 48`` in global routing's hook, so that its repair splits
  such nets.

The clock stage's database of r21 was used as it was, since the clock
stage's inputs are the same under the new stage.

Results
-------

The step found 44 nets over 48 ps in its first pass and made 29 drivers
BUFx24, added 13 twins and moved one load. Its second pass still found 22,
made 8 more BUFx24 and 13 more twins. Global routing's repair split 115
nets with 130 buffers and ended at +19.01 ps of setup and +18.02 ps of hold
on its own estimate, with no overflow. ``make check-targets`` with the global
routes:

.. list-table::
   :header-rows: 1

   * - figure
     - r21, SS
     - r22, SS
     - r21, FF
     - r22, FF
   * - insertion (ps)
     - 392.0
     - 401.6
     - 267.1
     - 290.6
   * - skew (ps)
     - 77.5
     - 82.1
     - 55.9
     - 75.0
   * - ``core_clk`` pins over 60 ps
     - 0
     - 5, worst 110.8 ps at ``clock_twin_23/A``
     - 0
     - 3, worst 113.2 ps

The lower limit made things worse. ``clock_split_1_1``, a BUFx16f that was
the single load of ``clkbuf_4_14_0_core_clk``, was moved halfway to its
driver and made a BUFx24 in the first pass. In the second pass its own loads
were slow, so it got a twin on the same input, placed among the far loads
about 50 um from the driver. Their common input net then ran to both, and read
110.8 ps at the twin and 99.6 ps at ``clock_split_1_1``. The many new BUFx24
inputs also moved the tree's arrivals, and skew went over its target at SS.

The step goes back to 55 ps (run r23). The stage of its own and the fanout
limit stay. A twin that stretches its input net, and the gap between global
routes and extraction, are not solved: with 55 ps, a net 21% slower after
extraction than on global routes reads 67 ps routed.
