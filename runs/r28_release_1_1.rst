r28: release 1.1
================

Release 1.1 is ``make signoff SIGNOFF_ARGS=--record`` from clean checkouts
into an empty build folder, with 8 threads throughout. It ran in two parts,
on the same build folder:

* A clean checkout of commit 3baa0a6 ran ``make slew`` and ``make grt``.
  Its detailed routing was stopped after 27 minutes by the kernel's
  out-of-memory killer when run r27's sign-off started beside it, and left
  no route stamp.
* A clean checkout of commit d5cc091, with ``build`` linked to the same
  folder, ran ``make signoff SIGNOFF_ARGS=--record`` on a machine that ran
  nothing else heavy apart from a CI run during the first 43 minutes of
  routing.

Between the two commits the RTL, the constraints and every flow file are
the same, and the Makefile only gained the ``handoff`` target. Make
recomputed every stage key from the second checkout's files, found them equal
to the first part's, and started at detailed routing, as ``make -n``
had listed before the run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 8 min
     - netlist equal to run r26's, byte for byte
   * - floorplan and placement
     - 22 min
     - ``3_place.odb`` equal to run r26's
   * - clock stage
     - 34 min
     - ``4_1_cts.odb`` equal to run r26's
   * - slew step
     - 23 min
     - ``4_cts.odb`` equal to run r26's
   * - global routing
     - 27 min
     - ``5_1_grt.odb`` and the route guide equal to run r26's
   * - detailed routing (second part)
     - 2 h 8 min (router 2 h 7 min, 39.7 GB peak)
     - ``5_route.odb`` equal to run r27's
   * - final stage
     - 5 min
     - ``6_final.odb`` and ``6_final.v`` equal to run r27's
   * - sign-off's extraction and the ECO
     - 17 min
     - no change
   * - sign-off
     - 49 min
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 12 min
     - reset and scan pass, targets miss insertion at SS

The stages add up to 5 hours 25 minutes, without the stopped attempt. The
second part took 3 hours 29 minutes. The final GDS differs from r27's only
in the dates of its library and structure records (1 and 175 records), so
its geometry is the same.

Sign-off
--------

Every check passed, with the same figures as r27's second run, and
``runs/signoff.csv`` came out equal to r27's, byte for byte::

   dmap eco: slow corner, before
   worst slack max 26.8561
   dmap eco: fast corner, before
   worst slack min 9.8807
   dmap eco: 0 masters swapped, 0 nets with changed wires
   PASS  electrical   13 of 13 items passed, 741 s
   PASS  drc          3 of 3 items passed, 2911 s
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``frozen`` did not apply, because the ECO changed nothing, so make judged
the flow's own database under ``signoff/dmap.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (release 1.0)
     - r28 (release 1.1)
   * - verdict
     - SIGNOFF FAIL (``electrical``)
     - SIGNOFF PASS
   * - signal slew at SS
     - 509 pins over 320 ps, worst 455.1 ps
     - no pin over, worst 264.7 ps
   * - setup at SS, TT, FF (ps)
     - +14.90, +208.1, +254.7
     - +26.86, +208.0, +254.4
   * - hold at FF (ps)
     - +8.97
     - +9.88
   * - ``shift`` setup at SS (ps)
     - +120.2
     - +119.9
   * - IR drop, VDD and VSS (estimate)
     - 1.87%, 1.60%
     - 1.87%, 1.60%
   * - clock insertion and skew at SS (ps)
     - 372.7, 75.6
     - 373.0, 75.4
   * - standard cells
     - 122,514
     - 122,626
   * - time
     - 5 h 52 min in one run
     - 5 h 25 min in two parts

Own checks
----------

The reset check and the scan shift through every chain passed. The
netlist holds 16,006 scan flops in eight chains:

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5
     - 2,162
     - same
   * - 3, 6
     - 2,163
     - inverted
   * - 7 (``apb_clk``)
     - 870
     - same

``make check-targets`` with sign-off's SPEF failed on the listed insertion
at SS alone::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 373.0 ps, limit 350 ps, FAIL
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 75.4 ps, limit 80 ps, PASS
   Clock insertion at fast, every flop and SRAM (SRAMs estimated): 253.1 ps, limit 350 ps, PASS
   Clock skew at fast, every flop and SRAM (SRAMs estimated): 52.2 ps, limit 80 ps, PASS

No clock pin is over 60 ps in either mode (worst 56.1 ps at SS), hold
buffers are 5.94% of cell area and SLVT 7.7% of cells. So ``make signoff``
exits with an error, and the block is not signed off.

Hand-off
--------

``make handoff RUN=r28`` ran after the sign-off in the same checkout (16
minutes), on the parasitics and latency test of this run's sign-off folder.

* ``make clock-report`` rewrote *Clock arrival at the SRAMs and port
  registers* and failed on the insertion at SS (373.0 ps), as it should.
* ``make timing-notes`` gave a worst read-cycle slack of 406.5 ps at SS
  (bank 13) and a worst SRAM input hold slack of 10.7 ps at FF (address of
  bank 4).
* ``make views`` wrote every view. The LEF, the six Liberty files, the
  netlist and the SDC equal r27's byte for byte, and the SPEF files differ
  only in their date line.
* ``make check-views`` passed at its 10 ps tolerance. The trial top met
  setup by 142.7 ps at SS (``scan_out[6]``) and hold by 19.2 ps at FF
  (``apb_paddr[1]``).
* ``make picture-routed`` wrote a picture equal to r27's, byte for byte.

Both generated documents differ from r27's only in the run they name and in
the parasitics folder, which is now the one that ``make signoff`` writes.

After the hand-off, ``make check-views`` gained a second output load of
20 fF (``VIEW_LOADS``) and ran again on the release's views. It passed at
5 fF, with the figures above, and failed at 20 fF on 28 comparisons of
``llr_data`` outputs, up to 37.4 ps at FF. The path of ``llr_data[10]``
showed its port buffer about 125 um from the pin, and the models left out
that wire's resistance.

``flow/views.tcl`` then took each output's delay and transition tables
from the flat block, timed at the nine loads of the tables' axes. Its three
corner sessions ran side by side on the release's database and sign-off
parasitics (about 13 minutes each), into a separate folder. The abstract
came out equal to the first one, byte for byte. ``make check-views`` on
those views passed at both loads, every output within 0.7 ps of the flat
block, and the trial top on them gave the same figures as before.
``make views`` itself was not run again, so that folder holds no copies of
the GDS, netlist, SPEF and SDC. Those copies do not depend on the script.

.. list-table::
   :header-rows: 1

   * - largest output difference, SS and FF
     - first views
     - rebuilt views
   * - 5 fF
     - 8.3 ps (``llr_data[7]``, setup at SS)
     - 0.1 ps
   * - 20 fF
     - 37.4 ps (``llr_data[10]``, hold at FF)
     - 0.7 ps (``apb_prdata[20]``)

Not run on the release: ``ECO_BUFFERS=1``, since the ECO found nothing to
repair, and a whole run in one session, since the first routing was
stopped.
