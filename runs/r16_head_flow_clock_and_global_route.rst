r16: the head flow through the clock tree and global routing
============================================================

The head RTL (RTL of 3272251) ran through the committed flow of commit
7f9aad3 from the floorplan: the clock-path slew limit in both SDCs, the
reworked clock stage of r14, and the repair margins of r13 (35 ps setup and
22 ps hold in the clock stage, 19 and 18 ps in global routing). Placement is
r12's, run again because the SDC changed. The figures are the flow's own
(both corners in one session, placement or global-route parasitics) unless
a line names ``make check-targets``, which reads one corner a session.

Clock stage
-----------

The stage ran 42 minutes on 8 threads. Setup repair ended at +24.5 ps
against its 35 ps margin. Hold repair found 12,276 endpoints under its
22 ps margin and stopped again on a scan input::

   [INFO RSZ-0046] Found 12276 endpoints with hold violations.
   final |  0 | 2940 |  0 | +3.4% | -32.429 | -879.137 | u_combiner.u_release.erased_count[0]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Read at FF alone, 75 endpoints were below 0 (worst -32.35 ps): 36 scan
inputs and 39 input port registers (``u_ingest.incoming``, -10.7 ps at
worst), which take the input budget against the mean clock arrival and are
clocked later than the mean. The stalled path launches at
``u_config.gen_set[0].timeout[8]``, under the deepest gate, at 194.8 ps and
captures at an ungated flop of the release. Setup does not block it: the
hold buffer already on that net drives the scan input and one gate of
``u_config.idle_timeout[8]``, with 824.7 and 720.2 ps of setup slack at SS.
Global routing's repair fixed every one of them.

The stall's cause was found afterwards on the cached clock-stage database,
replayed in a session of its own (placement estimate, both corners, 4
threads). The repair did not stall: it made one sweep over the endpoints and
stopped. The resizer's hold loop counts one "pass" per endpoint that it
repairs and compares the count with ``-max_passes`` only between sweeps.
The stage does not set that option, so the default of 10,000 applies, and
the stage starts with 12,276 endpoints. One sweep gives each endpoint one
BUFx2 per violating driver (11 to 18 ps at FF), and the scan input needed
about 65 ps. With debug output on, the replay from the stage's starting
point (the 12,783 ``hold*`` buffers taken out, worst hold -62.83 ps as in the
stage) shows it::

   [DEBUG RSZ-repair_hold] pass 1 hold slack -62.826 setup slack 23.935
   [DEBUG RSZ-repair_hold] inserted 12773
       final |       0 |   12773 |            0 |    +3.4% | -32.515 | -880.928 | u_combiner.u_release.erased_count[0]$_SDFF_PP0_/SI

A second sweep starts at pass 750 in a call with 749 endpoints, so the count
is per endpoint. The same replay with ``-max_passes 30000`` and nothing else
changed:

.. list-table::
   :header-rows: 1

   * - replay from the stage's start
     - sweeps
     - hold buffers
     - worst hold (ps)
     - the scan input (ps)
     - worst setup (ps)
   * - the stage's call
     - 1
     - 12,773
     - -32.52
     - -32.51
     - +24.67
   * - ``-max_passes 30000``
     - 4
     - 13,929
     - +22.00
     - +29.43
     - +25.05

The fix for the next clock-stage run is ``-max_passes 100000`` on the
stage's repair call. The RSZ-0032 line "Inserted 2940 hold buffers" of the
stage's log also counts only part of them: the database holds 12,783. Not
checked: the whole stage run again with the limit, and its effect after
routing.

Global routing
--------------

No overflow (1,121,406 um of wire, 24.4% of the resource). Repair found 115
setup endpoints under its 19 ps margin and 496 hold endpoints under 18 ps,
inserted 39 setup and 505 hold buffers, and met both margins. After its
incremental routing, one corner a session on the global-route estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack (ps)
     - +19.06
     - +227.74
   * - worst hold slack (ps)
     - +31.20
     - +17.44
   * - insertion, every ``core_clk`` flop and SRAM (ps, ``make check-targets``)
     - 416.2
     - 295.0
   * - skew, same set (ps)
     - 111.5
     - 88.6
   * - clock tree pins over 60 ps of slew
     - 129, worst 105.6 ps
     - 61, worst 103.2 ps
   * - hold buffers, share of cell area
     - 5.80% (13,736 cells)
     - same
   * - SLVT share of cells
     - 8.0%
     - same
   * - utilization of the L, for information
     - 53.5%
     - same

Against r11 routed on the same set of sinks (444.7 ps of insertion and
149.2 ps of skew at SS), the tree is better but still misses both targets
at SS and skew at FF. Before repair the reworked stage read 74.6 ps of skew
at SS (r14, f5). Repair and legalisation moved cells, and global routing
read the clock wires longer than the placement estimate, so the spread
grew by 37 ps. Of the 129 slew misses at SS, 94 are leaf buffer inputs
under clock gates, on nets that the clock stage leaves as the tree builder
made them.

The hold buffers doubled against r11 (13,736 cells against 6,031), mostly
from the 22 ps hold margin of the clock stage; they are 5.8% of the cell
area against the 10% limit.

Detailed routing of this database started on 8 threads after global
routing. Its first pass took 34 minutes and left 31,291 violations,
against 31,368 for r11, with a peak of 37.9 GB. The second left 4,857
(r11: 5,184). The run did not finish within this record, and its result is
not part of it.
