r18: clock slew without dummy loads
====================================

After global routing, r16's tree had 129 clock pins over the SDC's 60 ps
clock-path limit at SS, and its clock stage's hold repair stopped after one
sweep. This run changed the clock stage on r16's placement (RTL of
3272251, the same ``3_place.odb``) and ran the stage and global routing
again. The experiments ran the tree builder and the clock stage's steps up
to scan reordering in one OpenROAD session on a copy of the placed
database, before repair, with placement parasitics at SS over all 15,152
``core_clk`` sinks (SRAM pins estimated). ``make check-targets`` read each
tree. Their scripts were kept outside the repository.

Cause
-----

Of the misses, 94 were leaf buffer inputs under clock gates, and the worst
pin was one of the tree builder's dummy loads, ``clkload11`` (105.6 ps
after global routing). The builder hangs 1,110 of them (CKINVDCx16 and
CKINVDCx20, the largest inputs of the kit) on tree nets to balance its own
levels. The clock stage balances the tree afterwards with delay buffers of
its own, so the dummy loads only slow the nets that they sit on. The gated
subtrees that stay slow (``u_config.gen_set[0]`` and ``[1]``, and
``gen_lane[0].u_lane.gen_stage[19]``) have one buffer driving 9 to 14
BUFx12f leaf buffers over about 45 by 25 um.

Steps
-----

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - insertion (ps)
     - skew (ps)
     - clock pins over 60 ps
   * - g0
     - the clock stage of r16
     - 395.2
     - 96.4
     - 69, worst 94.5 at ``clkload11``
   * - g1
     - no dummy loads (``-dont_use_dummy_load``)
     - 390.8
     - 81.9
     - 51, worst 80.6
   * - g2
     - g1, then a BUFx24 for the driver of every clock net that a load
       sees at more than 50 ps, at the end of the stage (17 buffers)
     - 394.7
     - 85.9
     - 21, worst 78.4
   * - g3
     - as g2 at 40 ps (72 buffers)
     - 394.7
     - 85.9
     - 21
   * - g4
     - as g2, before calibration (19 buffers)
     - 394.7
     - 85.9
     - 21
   * - g5
     - as g4 at 45 ps, twice (37 buffers)
     - 394.7
     - 85.9
     - 21
   * - g6
     - g4, then nets still over 52 ps split by a buffer at their slow
       loads (9 nets)
     - 400.0
     - 95.0
     - 1, 64.9 ps

Without dummy loads, skew fell by 14.5 ps and 18 misses went. The larger
drivers took 30 more, but their inputs slow the nets above them, and the
latest ungated flop (``u_combiner.u_release.read_return[5]``) came 3.9 ps
later. The threshold and the place of the step made no difference. The
remaining pins are leaf inputs of the same gated subtrees (60 to 68 ps) and
two SRAM repeaters (75 and 78 ps), on wires rather than loads. Splitting
those nets (g6) clears them but adds a level, and it caught register tree
nets as well: the ungated flops' 95th percentile rose from 381.4 to 392.9
ps and skew came back to 95 ps. g4 went into the
clock stage, with ``-max_passes 100000`` on its repair (run r16).

Clock stage and global routing
------------------------------

The committed stage (commit 4a56add) ran 34 minutes on 8 threads. Setup
repair ended at +20.6 ps against its 35 ps margin. Hold repair found 12,076
endpoints, swept them four times and met its margin::

   [INFO RSZ-0046] Found 12076 endpoints with hold violations.
       final |       0 |    4039 |            0 |    +3.6% |  22.000 |   0.000 | gen_lane[0].u_lane.gen_winner[20].lonely_reg[1]$_DFF_P_/D

Global routing took 20 minutes with no overflow (1,121,418 um, 24.4% of the
resource). Its repair found 92 setup and 91 hold endpoints under its margins
and ended at +17.45 ps setup and +18.09 ps hold on its own estimate (r16:
115 and 496 endpoints). ``make check-targets``, one corner a session, on
the global-route estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r18
   * - insertion at SS / FF (ps)
     - 416.2 / 295.0
     - 424.0 / 299.9
   * - skew at SS / FF (ps)
     - 111.5 / 88.6
     - 103.8 / 88.0
   * - clock pins over 60 ps at SS / FF
     - 129 / 61, worst 105.6 ps
     - 69 / 43, worst 90.6 ps
   * - hold buffers, share of cell area
     - 5.80% (13,736)
     - 5.95% (13,985)
   * - SLVT share of cells
     - 8.0%
     - 7.6%

The same stage read 394.7 ps, 85.8 ps and 21 slew misses at SS on its own
database with placement parasitics, so global routing added 29 ps of
insertion, 18 ps of skew and 48 slew misses (r16: 21 ps, 15 ps and 60).
Read sink by sink on the same global-route database, the global routes
put 12.4 ps on the placement estimate on average, with a spread of 2.6 ps,
but 29 ps on the latest sinks::

   424.0 (place 394.7) u_combiner.u_release.read_return[5]$_SDFF_PP0_/CLK
   423.3 (place 394.2) u_combiner.bank_address[5]$_DFF_P_/CLK
   422.3 (place 393.0) u_combiner.u_release.front[0]$_DFFE_PP_/CLK

These are combiner registers that sit among the banks. The clock stage
calibrates on the placement estimate of M5 wires, while global routing
keeps the clock on M4 and M5. The SRAM abstract blocks M1 to M4, so a
horizontal clock wire that crosses a bank has to go round it. Global routing of the same clock-stage database again, without repair,
with the clock on M4 and M5 and then on M4 to M7, read with the check at SS:

.. list-table::
   :header-rows: 1

   * - clock layers
     - insertion (ps)
     - skew (ps)
     - clock pins over 60 ps
   * - M4 and M5
     - 420.3
     - 105.5
     - 54, worst 98.0 ps
   * - M4 to M7
     - 405.0
     - 87.7
     - 48, worst 87.7 ps

Neither run overflowed. Global routing now gives the clock M4 to M7 (commit
ebc8392). The clock stage still estimates clock wires at M5's resistance,
and its comment still names M4 and M5, since a change there would run the
clock stage again; the next attempt calibrates on the tree's global routes. The worst pin after global
routing is the input of ``clock_split_1_1``, a buffer that the stage adds on
a register tree net. Not run: detailed routing and sign-off of this tree.

Global routing with the clock on M4 to M7
-----------------------------------------

The flow's global routing stage then ran again on the same clock-stage
database (commit ebc8392, 22 minutes). No overflow; its repair met its
margins at +19.04 ps setup and +18.08 ps hold on its own estimate, with 73
hold buffers. ``make check-targets``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion (ps)
     - 404.8
     - 281.7
   * - skew (ps)
     - 90.2
     - 71.4
   * - clock pins over 60 ps
     - 62, worst 85.4 ps at ``sram_clock_repeater_5_1/A``
     - 35
   * - hold buffers, share of cell area
     - 5.94% (13,969 cells)
     - same

Skew now meets its target at FF, and at SS it is 21.3 ps better than
r16's. Insertion at SS and the clock slew still miss. This database has not
been routed.
