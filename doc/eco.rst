ECO stage
=========

The last misses of a routed block (setup, hold, slew and capacitance, and a
few detailed-routing markers) are fixed by an ECO on the routed database
rather than by another pass through the flow. The ECO is a script on the
flow's final database, and the flow's RTL, scripts and results stay as they
are, so ``make`` still rebuilds the database that the ECO starts from.

Where it sits
-------------

``make eco`` runs after the final stage. It reads ``6_final.odb`` of the
flow's variant ``base`` and writes the variant ``eco``, from which the final
report, the netlist, the DEF and the GDS are made again by the flow's own
final-report and GDS steps. Sign-off judges the variant ``eco``, so the GDS
and every check see the changed database.

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - writes
   * - sign-off's extraction of the flow's database
     - ``base/6_final.odb``
     - ``build/signoff/dmap.parasitics/parasitics/{SS,TT,FF}.spef``
   * - ``flow/eco.tcl``
     - ``base/6_final.odb``, the SS and FF parasitics
     - ``eco/6_1_fill.odb``
   * - final report and GDS
     - ``eco/6_1_fill.odb``
     - ``eco/6_final.{odb,def,v,spef,gds}``

The extraction is sign-off's own parasitics check, run alone on the
configuration of the flow (``signoff run signoff/dmap.toml --only
parasitics``) with an output folder of its own. It writes the same SPEF that
a whole sign-off run writes (the body of ``SS.spef`` was equal to run r11's),
and took 17 minutes on the routed block, since the check also times every
corner.

The script
----------

``flow/eco.tcl`` loads the Liberty of both corners as the flow does
(``CORNERS = slow fast``), the database, the layer settings of the flow's
global route and the functional SDC against the built tree. Sign-off's
``SS.spef`` is read for the slow corner and ``FF.spef`` for the fast one.
It then runs, with global routing in incremental mode:

#. ``repair_design``, with ``scan_en`` and ``test_mode`` freed from their
   case analysis as in the clock stage, so that their nets get buffer trees
#. ``repair_timing -setup`` with the setup margin, without buffer removal,
   since a removed buffer is a start cell that is gone
#. ``repair_timing -hold`` with the hold margin

Every start cell that was not resized is then ``LOCKED``, fillers are taken
out, and ``detailed_placement`` places only the new and the resized cells. A
resized cell that still fits keeps its place. The wires of every net on a
new or resized cell are destroyed, together with the nets given in
``ECO_REROUTE_NETS``, global routing ends its incremental mode with new
guides for them, and ``detailed_route`` routes them. Fillers are put back
last. With nothing to change, no filler is removed and the database is
written back as it was read.

Settings
--------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``ECO_SETUP_MARGIN``
     - 10
     - setup margin of the repair, ps
   * - ``ECO_HOLD_MARGIN``
     - 20
     - hold margin of the repair, ps
   * - ``ECO_REROUTE_NETS``
     - ``read_data[0]`` of banks 4 to 11
     - nets whose wires are routed again although no cell on them changed
   * - ``ECO_ROUTE_FREE_GB``
     - not set
     - free memory, in GB, that the router waits for on a shared machine

The margins cover the gap between the repair's view and sign-off's. The
repair times new and changed nets on wire-load estimates (EST-0027), and
loads both corners in one session, while sign-off extracts the new wires and
times one corner at a time. The defaults stand until the gap is measured on
a routed ECO.

Note that the hold margin sets the size of the ECO. On the r11 block the
two-corner session read hold at -11.2 ps on scan inputs that sign-off reads
as met at FF, and 8,907 endpoints lay under 20 ps, which took 8,542 hold
buffers (run r13).

The route is the weak step. After the incremental global route every net
has a guide, and ``detailed_route`` takes up the whole block: with 116
changed nets its first pass used as much time and memory (21 GB at 10%, on
4 threads) as with 16,737. Until the router is given only the changed nets,
an ECO route on this block costs about as much as the flow's own detailed
route, which peaked at 38 GB on 8 threads. ``ECO_REROUTE_NETS`` takes net names as the router's checker
prints them, and the Makefile sets it to the nets at the M4 spacing markers
of run r11.

Sign-off of the ECO
-------------------

``signoff/dmap_eco.toml`` includes the same locked limits and the same
design settings (``signoff/dmap.design.toml``) as ``signoff/dmap.toml``. It
names the variant ``eco`` under ``[files]`` and is called ``dmap-eco``, so
that the locked limits and the pending list of ``dmap`` apply to it. Its
``[frozen]`` table names ``base/6_final.odb`` as the start and keeps:

.. list-table::
   :header-rows: 1

   * - kept
     - meaning
   * - ``placement``
     - no start cell moved or removed
   * - ``ports``, ``pins``
     - the block's ports and their shapes
   * - ``outline``
     - die and core
   * - layers ``M8``, ``V8``, ``M9``
     - the supply straps and their vias, which carry no signal

``make signoff`` runs ``make eco`` first, then sign-off on
``dmap_eco.toml`` into ``build/signoff/dmap-eco``, then the project's own
checks on the ECO's database and netlist. ``make views`` and ``make
picture-routed`` also use the ECO's database.
