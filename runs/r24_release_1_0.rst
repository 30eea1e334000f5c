r24: release 1.0
================

Release 1.0 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 17bb79d (RTL of 3272251), into an empty build folder, with 8
threads throughout. It ran 5 hours 52 minutes, with a peak of 39.7 GB, on a
machine that ran nothing else heavy.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 9 min
     - netlist equal to run r20's, byte for byte
   * - floorplan and placement
     - 21 min
     - ``3_place.odb`` equal to run r20's
   * - clock stage
     - 36 min
     - ``4_1_cts.odb`` equal to run r21's
   * - slew step
     - 26 min
     - ``4_cts.odb`` equal to run r23's
   * - global routing
     - 23 min
     - ``5_1_grt.odb`` equal to run r23's
   * - detailed routing
     - 2 h 22 min (router 2 h 6 min, 38.8 GB peak)
     - no violation after 7 passes
   * - final stage, ECO
     - 25 min
     - one fanout buffer made SLVT
   * - sign-off and own checks
     - 57 min and 12 min
     - SIGNOFF FAIL (``electrical``); reset and scan pass, targets miss insertion

So the flow repeats exactly at 8 threads. The clock database that runs r22
and r23 reused under a hand-written stamp is the one that the clock stage
builds, and r23's global routes are the release's.

Fanout buffers
--------------

On sign-off's parasitics the ECO's slow session read setup at -6.37 ps and
about 500 pins over Liberty's 320 ps slew limit at SS (sign-off counts 509),
and its fast session none at FF::

   dmap eco: slow corner, before
   worst slack max -6.3678
   _125804_/B2                           320.00  455.10 -135.10 (VIOLATED)
   fanout33279/Y                         320.00  427.72 -107.72 (VIOLATED)

The pins hang on the buffers that global routing's repair added for the
fanout limit of 48 (run r22). Of its 120 ``fanout`` buffers, 83 are
BUFx2 in LVT, and the ten worst drive 48 loads each. A probe of the ECO's
database with sign-off's SS SPEF found 502 input pins over 320 ps, all of
them loads of 13 of these buffers. The other 7 of sign-off's 509 pins were
not traced. The repair inserts them in
its last pass and does not size them again::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0035] Found 112 fanout violations.
   [INFO RSZ-0038] Inserted 130 buffers in 115 nets.

The global routes already showed 13 of these buffers over 320 ps at SS,
worst 470.9 ps at ``fanout33279``, and 455.1 ps after extraction. Run r23
read only the clock slew, so it did not see them. The ECO made
``fanout33202`` SLVT, which took setup to +14.90 ps at SS, and hold read
+8.97 ps at FF. It can't size the others up, since a larger buffer changes
its cell's geometry, and a BUFx2 in SLVT is not enough: ``fanout33202``
still drives 33 pins over the limit.

The fix is to size the new buffers in a second repair pass at global
routing, or to split a large net into fewer, stronger buffers. Neither has
been run.

Sign-off
--------

The whole run, on the ECO's database under ``signoff/dmap_eco.toml``, took
57 minutes on 8 jobs::

   FAIL  electrical   9 of 13 items passed, 876 s
         fail slew/func/SS: 509 pins over; worst _125804_/B2 0.4551 ns (at most 0.32), ...
         fail slew/func/TT: 31 pins over; worst _125804_/B2 0.3423 ns (at most 0.32), ...
   PASS  clocks       16 of 16 items passed, 1931 s
   SIGNOFF FAIL dmap-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, ``frozen`` among them. Setup is +14.90 ps at SS,
+208.1 ps at TT and +254.7 ps at FF, hold +8.97 ps at FF, and the
``shift`` mode's setup +120.2 ps at SS. IR drop is 1.87% on VDD and 1.60%
on VSS. The clock check passes with a worst clock pin of 51.8 ps at TT,
where run r20 had twelve pins at up to 76.6 ps.

``electrical`` failed rather than stood open: its pending row named the run
``dmap``, and an ECO that changes the database is judged as ``dmap-eco``.
The row now carries that name.

Clock targets
-------------

``make check-targets`` on the same database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - r20, SS
     - r24, SS
     - r20, FF
     - r24, FF
   * - insertion (ps)
     - 378.2
     - 372.7
     - 267.5
     - 252.9
   * - skew (ps)
     - 76.4
     - 75.6
     - 67.1
     - 51.8
   * - clock pins over 60 ps, func and shift
     - 34, worst 92.2 ps
     - 0, worst 55.5 ps
     - 22, worst 91.1 ps
     - 0, worst 50.6 ps
   * - hold buffers, share of cell area
     - 6.0%
     - 5.95%
     - same
     - same

The slew step on global routes held after extraction: no clock pin is over
60 ps at either corner or in either mode. The worst at SS is the input of
carrier 6's position-gate buffer, which the step leaves as it is. Skew
meets its target, and insertion at SS is 22.7 ps over it. The reset check
and the scan shift through all eight chains passed.

Hand-off on r24
---------------

``make clock-report RUN=r24`` wrote *Clock arrival at the SRAMs and port
registers* and failed on the insertion at SS. ``make timing-notes RUN=r24``
gave a worst read-cycle slack of 405.0 ps at SS (bank 13) and a worst SRAM
input hold of 14.6 ps at FF (address of bank 13). ``make views`` ran, and
``make check-views`` passed at a tolerance of 10 ps, with its trial top at +141.9 ps of setup at
SS and +19.4 ps of hold at FF. These ran beside the sign-off run, once its
extraction was written.

Not done here
-------------

The clock tree is SLVT throughout (BUFx4f to BUFx24, with ICGx1 gates in
LVT), so a VT swap on the routed database can't lower a clock pin's slew.
This was read on run r20's routed database at SS, TT and FF, not on r24's.
