r25: sizing the fanout buffers
==============================

Release 1.0 (run r24) failed sign-off's ``electrical`` check on 509 pins at
SS over Liberty's 320 ps of slew. Every input pin among them that a probe
traced hangs on one of 13 BUFx2 buffers that global routing's repair
inserts to split nets of more than 48 loads. The repair does not size its
own buffers again, so those nets kept the weakest buffer::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0035] Found 112 fanout violations.
   [INFO RSZ-0038] Inserted 130 buffers in 115 nets.

Fix
---

The global route stage now ends with a second sizing pass
(``flow/route_post.tcl``): ``repair_design`` once more on the global routes,
with 10% margin on slew and capacitance, then setup and hold repair with the
stage's margins, each followed by detailed placement and an incremental
global route. The margin is there because sign-off read 7 pins over the
limit in r24 that the global routes did not trace to these buffers.

Run r25 is ``make signoff SIGNOFF_ARGS=--record`` in a checkout of commit
0962cf7, whose build folder held release 1.0's stages. Their inputs up to the
slew step are unchanged, so their keys matched and make ran global routing
and every stage after it. The stages before it equal a clean run's, as
release 1.0 showed byte for byte.

Global routes
-------------

The second pass found 28 nets over the limit less the margin::

   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 50 buffers in 28 nets.

The setup and hold repair after it found 3 setup endpoints and no hold
violation, and the stage closed at +18.45 ps of setup and +18.00 ps of hold
on its own estimate. It took 28 minutes, against 23.5 in r24. A probe of the
global-route database with the SS Liberty alone read:

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - worst signal slew at SS
     - 470.9 ps (``fanout33279``)
     - 287.7 ps (``_156849_/A2``)
   * - fanout buffers over 320 ps
     - 13
     - 0
   * - input pins over 288 ps
     - not read
     - 0
   * - BUFx2 (LVT) among the 120 fanout buffers
     - 83
     - 76

Routing and ECO
---------------

Detailed routing took 2 hours 7 minutes (router 1 h 54 min, 38.9 GB peak)
and ended with no violation after 17 passes, where r24 needed 7. The
violation counts of the first passes were close to r24's (31,352 after the
first, against 31,076). On sign-off's parasitics the ECO read +28.86 ps of
setup at SS and +9.65 ps of hold at FF, so it changed nothing, and sign-off
judged the flow's own database under ``signoff/dmap.toml``::

   dmap eco: slow corner, before
   worst slack max 28.8576
   dmap eco: 0 cells added, 0 masters swapped in place

Sign-off
--------

The whole run took 56 minutes on 8 jobs::

   FAIL  electrical   11 of 13 items passed, 806 s
         fail slew/func/SS: 47 pins over; worst _156849_/A2 0.3433 ns (at most 0.32), ...
         fail slew/shift/SS: 47 pins over; worst _156849_/A2 0.3433 ns (at most 0.32), ...
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (release 1.0)
     - r25
   * - signal slew, pins over 320 ps at SS
     - 509, worst 455.1 ps
     - 47, worst 343.3 ps
   * - signal slew, pins over 320 ps at TT
     - 31
     - 0, worst 261.3 ps
   * - setup at SS, TT, FF (ps)
     - +14.90 (after the ECO), +208.1, +254.7
     - +28.86, +208.0, +255.0
   * - hold at FF (ps)
     - +8.97
     - +9.66
   * - ``shift`` setup at SS (ps)
     - +120.2
     - +121.4
   * - IR drop, VDD and VSS
     - 1.87%, 1.60%
     - 1.87%, 1.60%
   * - standard cells
     - 122,514
     - 122,568

Every other check passed. ``frozen`` is not applicable, since the ECO
changed nothing. The pending row for ``electrical`` had been taken out on
the reading of the global routes, so the run ended in FAIL rather than
OPEN. The row is back, with this run's figure.

The 47 pins are the loads of two fanout buffers, ``fanout33234`` (36) and
``fanout33276`` (11), each a BUFx2 on 48 loads. A probe of the routed
database with sign-off's SS SPEF counted the same 47 pins. Global routes put
these loads at 287.7 ps and 284.6 ps, just under the pass's target of
288 ps, and extraction read them 19% and 15% higher. Over every input pin
that global routes put above 200 ps, extraction read up to 26% more (the
loads of ``place14446``), though the median was 3% less. So 10% margin was
too little, and the next run takes 25% (run r26).

Clock targets and own checks
----------------------------

``make check-targets`` with sign-off's SPEF: insertion 373.0 ps and skew
75.1 ps at SS, 252.7 ps and 51.7 ps at FF, no clock pin over 60 ps in either mode
(worst 55.5 ps at SS), hold buffers 5.94% of cell area and SLVT 7.7% of
cells. The reset check and the scan shift through all eight chains passed.

Hand-off on r25
---------------

``make clock-report RUN=r25`` rewrote *Clock arrival at the SRAMs and port
registers* and failed on the insertion at SS (373.0 ps), as it should.
``make timing-notes RUN=r25`` gave a worst read-cycle slack of 406.4 ps at
SS (bank 13). ``make views`` ran, and ``make check-views`` passed at its
10 ps tolerance, with the trial top at +142.9 ps of setup at SS and
+18.7 ps of hold at FF. The picture is from this run.

These steps ran beside the sign-off run from a script outside the
repository. The script waited for the ECO's stamp, which the copied build
folder already held from release 1.0, so it started ``make picture-routed``
at 15:41 while the main run was still in its ECO. That make found the ECO's
inputs changed and ran the stage a second time: both extracted the final
database, and the second emptied and wrote the ECO's folder again from 15:52
to 15:57, while sign-off was reading it. Both ECOs changed nothing, and the ECO's files
equal the flow's final files byte for byte after it. Every check that read
them passed except ``electrical``, whose 47 pins the probe counted again on
the flow's own files, and the clock report's insertion and skew equal those
of ``make check-targets``, which ran after sign-off. So we take the verdict
as it stands, and note that sign-off did not run alone.

Not run: detailed routing with the 25% margin.
