r13: ECO stage on the routed r11 block
======================================

The ECO stage (``flow/eco.tcl``, ``make eco``) ran on a copy of the r11
final database (RTL of 3272251), with sign-off's r11 parasitics, on 4
threads. The stage's recipe was run by hand step by step, since the build
folder held only the r11 results and no stamps.

Parasitics
----------

``signoff run signoff/dmap.toml --only parasitics`` on the r11 database
passed (3 of 3 items) in 1003 s at a peak of 2.9 GB, and wrote
``SS.spef``, ``TT.spef`` and ``FF.spef``. The body of ``SS.spef`` equals
that of the whole r11 run. The flow's own ``6_final.spef`` of r11 has the
same body too, so the final report's extraction of the ECO's database is
the same parasitics source as sign-off's.

Timing before
-------------

``scripts/report_eco_timing.tcl`` on the r11 database with sign-off's SPEF,
one corner a session, reads what sign-off read::

   worst slack max -0.1256
   tns max -0.1256
   setup violators: 1
   Endpoint: u_combiner.u_release.pointer[15]$_SDFF_PP0_
   worst slack min 0.1367        (FF)

and 209 pins over the slew limit at SS (191 at FF), nearly all of them
loads of ``test_mode``.

Repair with the default margins
-------------------------------

With both corners in one session, the ECO read the same setup slack but a
hold slack of -11.2 ps, on scan inputs (``.../point_x[9]$_DFF_P_/SI``),
which sign-off at FF alone reads as met. This is the trap of several
corners in one session that the flow's clock stage also meets. The repair
then ran as follows::

   repair_design          8 buffers in 3 nets, 1 cell resized
   repair_timing -setup   31 cells resized (4 up, 27 Vt), 15 pin swaps,
                          WNS -0.126 to +10.284 ps (10 ps margin), 0 buffers
   repair_timing -hold    8,907 endpoints under the 20 ps margin,
                          8,542 hold buffers (+2.2% area)

Detailed placement moved only the 8,581 new and resized cells (largest move
18.4 um), and 16,737 nets were taken up for routing. The incremental
detailed route had finished pin access (73,000 groups, 26 minutes) and 10%
of its first pass, with no violations, when its memory passed 30 GB. It was
stopped there, at 31.5 GB, after 48 minutes for the whole stage. The full
route of r11 peaked at 38 GB on 8 threads, so a route that touches 16,737
nets across the block costs nearly as much memory as a fresh one. The 20 ps
hold margin can't be afforded on this machine until the gap between the
two-corner session and sign-off is understood.

Repair without a hold margin
----------------------------

With ``ECO_HOLD_MARGIN=0`` and everything else as before, the repair was
small::

   repair_design          8 buffers in 3 nets, 1 cell resized
   repair_timing -setup   31 cells resized, 15 pin swaps, WNS +10.284 ps
   repair_timing -hold    1 endpoint (-11.2 ps, the scan input above),
                          2 hold buffers
   dmap eco: 10 cells added, 31 resized
   dmap eco: 116 nets to route again

Detailed placement moved the 41 new and resized cells by 0.9 um at most.
The 116 nets include the eight ``read_data[0]`` nets at the M4 markers.

The route did not become smaller with the change. Track assignment again
took the whole block (535,014 vertical and 381,199 horizontal wires), and
the first pass reached 10% in 5 minutes 52 seconds at 20.9 GB, as it had
with 16,737 nets. The router evidently re-examines every net that has a
guide in the database, and after the incremental global route every net has
one. The run was stopped at 10% of that pass (22.6 GB, 33 minutes into the
stage), since the pass alone would have taken about an hour. No ECO
database was written, so the final report, the timing after the ECO and the
DRC count after it were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - after repair (repair's view)
     - after route
   * - setup, SS, ``pointer[15]``
     - -0.126 ps (sign-off's SPEF)
     - met; block WNS +10.284 ps
     - not run
   * - hold, FF alone
     - +0.137 ps
     - not read
     - not run
   * - pins over the slew limit, SS
     - 209
     - 3 nets repaired
     - not run
   * - router violations
     - 8 (M4, ``rd_out[0]``)
     - not applicable
     - not run

The repair's view has sign-off's parasitics on unchanged nets and wire-load
estimates on the changed ones (EST-0027), so the setup figure after repair
is an estimate until the routed database is extracted.

Frozen check
------------

The check refuses a start that equals the final layout, so it was run on a
second ECO database: the same script and settings with the detailed route
left out (a run-time copy of the script), written as the variant's
``6_final.odb``. ``signoff run signoff/dmap_eco.toml --only frozen`` took
283 s and failed 6 of 7 items::

   FAIL placement  2 changes: _145733_ (was 101.52 112.05 MX, is 101.304 112.05 MX),
                   clone18681 (was 52.65 158.22 R0, is 52.866 157.95 MX)
   pass ports, pins, outline, layer/M8, layer/V8, layer/M9
   cells_added 10, cells_removed 0, cells_resized 31, cells_moved 2

Both moved cells were resized by the setup repair and no longer fitted where
they stood, so the legalizer moved them. Fillers were taken out and put back
without a change that the check counts. The script must keep a resized
start cell in place, by allowing only sizes that fit or by undoing a resize
that would move.

Open
----

* A resized start cell must not move (frozen check above).
* The router must see only the changed nets. Either the guides of every
  other net are cleared before ``detailed_route``, or the other nets are held
  as special nets in a scratch session from the DEF, and the new wiring is
  spliced back. Neither was tried.
* The hold reading of the two-corner session (-11.2 ps on scan inputs)
  differs from sign-off's at FF alone (+0.137 ps). Hold repair should run
  with the fast corner alone.
* The hold margin of 20 ps gave 8,542 buffers. It must come from a
  measurement of the gap on a routed ECO.
