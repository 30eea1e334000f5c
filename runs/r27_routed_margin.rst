r27: routing with the 25% sizing margin
=======================================

Run r26 gave the second sizing pass at global routing 25% of slew margin
and left no signal pin over 240 ps at SS on global routes. Run r27 routes
that database and signs it off. It is ``make signoff SIGNOFF_ARGS=--record``
in a checkout of commit 3baa0a6, whose build folder was a copy of r26's, so
make ran detailed routing and every stage after it (3 hours 28 minutes).

Routing and ECO
---------------

Detailed routing took 2 hours 4 minutes (39.5 GB peak) and ended with no
violation after 13 passes. The first pass left 31,197 violations, against
31,352 in r25. On sign-off's parasitics the ECO read +26.86 ps of setup at
SS and +9.88 ps of hold at FF, and it found no pin over a slew or
capacitance limit at SS, so it changed nothing::

   dmap eco: slow corner, before
   worst slack max 26.8561
   [INFO RSZ-0098] No setup violations found
   dmap eco: 0 cells added, 0 masters swapped in place

Sign-off
--------

The first sign-off run took 52 minutes on 8 jobs. Every check passed except
one item of ``electrical``, which asks for the pending row of run r25 to be
removed::

   FAIL  electrical   13 of 14 items passed, 795 s
           fail pending/slew/*: nothing fails under the pending row dmap*:electrical:slew/*: remove the row
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed (commit a9e45ba) and sign-off ran again on the same
database, in a checkout of that commit. It took 52 minutes and passed, with
the same figures as the first run::

   PASS  electrical   13 of 13 items passed, 776 s
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks gave the same figures as the first run's.

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (10% margin)
     - r27 (25% margin)
   * - signal slew, pins over 320 ps at SS
     - 47, worst 343.3 ps
     - 0, worst 264.7 ps (``place16299/A``)
   * - worst signal slew at TT and FF
     - 261.3 ps at TT
     - 248.3 ps and 247.3 ps (``_123939_/B1``)
   * - setup at SS, TT, FF (ps)
     - +28.86, +208.0, +255.0
     - +26.86, +208.0, +254.4
   * - hold at FF (ps)
     - +9.66
     - +9.88
   * - ``shift`` setup at SS (ps)
     - +121.4
     - +119.9
   * - IR drop, VDD and VSS
     - 1.87%, 1.60%
     - 1.87%, 1.60%
   * - standard cells
     - 122,568
     - 122,626

The worst pin at SS, 264.7 ps, is 1.10 times the worst pin on r26's global
routes (239.7 ps, at another pin), and 55.3 ps below the limit.
Setup at SS is 2.0 ps below r25's, whose pass inserted 50 buffers where
r26's inserted 105.

Worst paths
-----------

Sign-off's worst paths, at the corner that binds each check:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, ``func``, SS
     - +26.86 ps
     - ``u_combiner.gen_acc[0].acc_source_reg[4]`` to ``sum_word_reg[22]``
       of the same accumulator (arrival 1,219.6 ps, required 1,246.5 ps)
   * - output setup, ``func``, SS
     - +130.6 ps
     - ``u_combiner.bank_address[58]`` to ``scan_out[6]``
   * - hold, both modes, FF
     - +9.88 ps
     - ``gen_lane[0].u_lane.distance_q[5]`` to the scan input of
       ``gen_stage[12].index_reg[9]``
   * - setup, ``shift``, SS
     - +119.9 ps
     - ``core_rst_n`` to ``u_core_reset_sync.meta``

The layout picture of the README (``runs/dmap_routed.png``) is this run's
routed database.

Clock targets and own checks
----------------------------

``make check-targets`` with sign-off's SPEF: insertion 373.0 ps and skew
75.4 ps at SS, 253.1 ps and 52.2 ps at FF, no clock pin over 60 ps in
either mode (worst 56.1 ps at SS), hold buffers 5.94% of cell area and SLVT
7.7% of cells. The check fails on the insertion at SS alone, which stays in
the pending list. The reset check and the scan shift through all eight
chains passed.

Hand-off on r27
---------------

``make handoff RUN=r27`` ran beside the second sign-off run. It read the
parasitics and the latency test of the first run, from a copy of that run's
folder (``SIGNED_RUN=build/signoff/dmap-first``), since the second run
empties its own folder when it starts. ``make clock-report`` rewrote *Clock
arrival at the SRAMs and port registers* and failed on the insertion at SS
(373.0 ps), as it should. ``make timing-notes`` gave a worst read-cycle
slack of 406.5 ps at SS (bank 13) and a worst SRAM input hold slack of
10.7 ps at FF (address of bank 4), against 14.9 ps in r25. ``make views``
ran, and ``make check-views`` passed at its 10 ps tolerance, with the trial
top at +142.7 ps of setup at SS and +19.2 ps of hold at FF. The picture is
from this run.

Not run on r27: ``ECO_BUFFERS=1``, since the ECO found nothing to repair.
