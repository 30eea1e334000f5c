r15: ECO stage on the routed r11 block
======================================

The ECO stage (``flow/eco.tcl``, ``make eco``) ran on a copy of the r11
final database (RTL of 3272251), with sign-off's r11 parasitics, on 4
threads. The sessions of the stage were run by hand through the flow's
``run`` target, since the build folder held only the r11 results and no
stamps. Sign-off's r11 figures are the start: setup -0.13 ps at SS on one
endpoint (``pointer[15]``), hold +0.14 ps at FF, and 209 pins over the slew
limit at SS (191 at FF), nearly all of them loads of ``test_mode``.

First attempt
-------------

The stage as first written loaded both corners in one session, resized
freely, added buffers and routed the changed nets again. It failed in three
ways:

* Setup repair resized 31 cells, and two of them (``_145733_``,
  ``clone18681``) no longer fitted where they stood, so the legalizer moved
  them and the frozen check failed (6 of 7 items).
* Hold read -11.2 ps at ``point_x[9]/SI`` where sign-off reads +0.14 ps, and
  a 20 ps hold margin took 8,542 hold buffers.
* With 116 changed nets, detailed routing took up the whole block (track
  assignment over 535,014 vertical and 381,199 horizontal wires, 20.9 GB at
  10% of the first pass after 5 minutes 52 seconds). It was stopped there,
  as was an earlier route of 16,737 nets at 31.5 GB.

Cause of the hold reading
-------------------------

A one-corner session at FF still read -10.5 ps on the same path, so the
second corner was not the cause. The SDC picks the reference pin of the
mean clock arrival when it is read, and the script read the SDC before the
SPEF. The input delay of ``scan_in[4]`` then counted from
``gen_lane[0].u_lane.distance_i[14]`` (193.97 ps) instead of the register
that sign-off picks. With the SPEF read first, the session reads +0.1367 ps,
as sign-off does. ``flow/eco.tcl`` now reads the SPEF first.

Footprint-keeping repair
------------------------

The stage now repairs setup at slow alone, with VT swaps only, and checks
the routing geometry of every swapped master. With size-ups allowed
(``vt_swap sizeup`` and ``-match_cell_footprint``) the check stopped the
stage, since the kit's Liberty has no footprints::

   [INFO RSZ-0051] Resized 41 instances: 2 up, 0 up match, 0 down, 39 VT
   dmap eco: 2 masters of other routing geometry:
   _122311_ (AO21x1_ASAP7_75t_SL to AO21x2_ASAP7_75t_SL)
   _145733_ (AND2x2_ASAP7_75t_SL to AND2x4_ASAP7_75t_SL)

With ``vt_swap`` alone (the default)::

   dmap eco: slow corner, before
   worst slack max -0.1256
   [INFO RSZ-0051] Resized 32 instances: 0 up, 0 up match, 0 down, 32 VT
   dmap eco: 0 cells added, 32 masters swapped in place
   dmap eco: slow corner, after
   worst slack max 10.2843
   dmap eco: 32 masters swapped, 0 nets with changed wires
   dmap eco: fast corner, before
   worst slack min 0.1367
   dmap eco: 0 hold misses left, since buffers need ECO_BUFFERS=1
   dmap eco: 0 cells added, 0 masters swapped in place
   dmap eco: 0 masters swapped, 0 nets with changed wires

The repair sessions took 3 minutes 10 seconds at 3.4 GB (slow) and 3
minutes 8 seconds at 3.1 GB (fast), and each swap session 14 seconds at
0.6 GB. No cell was added or moved, so no placement or routing ran.

Wires lost by the global router
-------------------------------

Without an incremental global route, the first VT swap crashed OpenROAD
(``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``). With
one opened before the repair and closed after it, the frozen check passed
the database (7 of 7 items) but counted 91 rerouted nets, and its DEF had
109 nets without routing where the start has 18. Leaving the session open
did not help. The wire comparison, then at the end of the repair session,
stopped the stage::

   dmap eco: 0 cells added, 32 masters swapped in place
   dmap eco: 91 nets with changed wires
   Error: eco.tcl, 219 dmap eco: wires changed without new cells: _000519_ ...

A timing readout with the start's SPEF can't see lost wires, since the SPEF
still holds them. A plain session that read the start and called
``swapMaster`` for the same 32 cells changed none of the 93 nets on them,
with or without the flow's layer settings. The repair session now writes
only its list of swaps, and ``flow/eco_apply.tcl`` makes them on a fresh
copy of the start and compares every wire. Given a list with a wider
master, it stopped as it should::

   dmap eco: 1 masters of other routing geometry:
   _145733_ (AND2x2_ASAP7_75t_SL to AND2x4_ASAP7_75t_SL)
   Error: eco_apply.tcl, 45 dmap eco: a swap would change the geometry of start cells

Timing after, on the same parasitics
------------------------------------

Since no wire changed, sign-off's r11 SPEF still describes the ECO
database. ``scripts/report_eco_timing.tcl`` read the ECO database with it,
one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (sign-off's SPEF)
     - after the ECO (same SPEF)
   * - setup WNS, SS
     - -0.1256 ps
     - +10.2843 ps
   * - setup TNS, SS
     - -0.1256 ps
     - 0
   * - setup violators, SS
     - 1
     - 0
   * - hold WNS, FF
     - +0.1367 ps (``scan_in[4]`` to ``point_x[9]/SI``)
     - +0.1367 ps (same path)
   * - pins over the slew limit, SS and FF
     - 209 and 191
     - 209 and 191
   * - cells changed
     - none
     - 32 masters swapped, none added or moved

Frozen check
------------

The ECO database (the last swap session's ``6_1_fill.odb``, copied to
``eco/6_final.odb``) against ``base/6_final.odb``, with ``signoff run
signoff/dmap_eco.toml --only frozen``::

   PASS  frozen       7 of 7 items passed, 316 s
   cells_added 0, cells_removed 0, cells_resized 32, cells_moved 0, nets_rerouted 0

A database equal to the start is refused by the check (``frozen.start is
the final layout itself``, 19 s), which is why ``make signoff`` judges an
unchanged ECO under ``signoff/dmap.toml``.

Dry run of make signoff
-----------------------

On a scratch build folder whose stamps all match, ``make -n signoff`` lists
the hashing of the eight keys and then only the sign-off recipe::

   status=0; \
   if [ -e .../eco/unchanged ]; then config=dmap name=dmap; else config=dmap_eco name=dmap-eco; fi; \
   signoff run signoff/$config.toml -j 8  --out .../signoff/$name || status=1; \
   for check in check-reset check-scan check-targets; do \
   ...

With ``ECO_SETUP_MARGIN=5`` it lists the ECO stage and then sign-off,
and no earlier stage. Before the change, the sign-off recipe, whose line
named ``$(MAKE)``, was run for real by ``make -n``.

Not run
-------

* The final report and GDS of the ECO variant, a new extraction and a whole
  sign-off of it. The frozen check and the timing readout on r11's SPEF are
  all that was run on it.
* ``make eco`` and ``make signoff`` themselves, since the build folder had
  no stamps. The Makefile's lines were checked only by ``make -n``.
* The slew misses on ``test_mode`` stay. They need a buffer tree, hence a
  route, and the committed clock stage already gives ``test_mode`` one.
* ``ECO_BUFFERS=1`` was not run again, since its route can't be limited to
  the changed nets and costs a whole detailed route of the block.
* The M4 spacing markers at ``rd_out[0]`` of banks 4 to 11 stay, since their
  nets are routed again only with ``ECO_BUFFERS=1``.
