r04: placement after the second timing round
=============================================

The third placement ran on the RTL of commit da8d760. The lane now builds its
arithmetic from prefix adders and carry-save rows, the ingest precomputes its
weight-switch flags in IN, and the combiner compares against the release
pointer as a tree. Synthesis gave 106,830 cells and 25,148 um2 (13,912 um2
without the SRAMs), and the die script made the box 267.84 um square::

   Die: cells 15305 um2, SRAM 11236 um2, L 53083 um2 at 50%, side 267.84 um
   Utilization of the L: 49.4% (at most 52%)
   FLOORPLAN CHECK PASS

The placed database holds 103,771 cells besides taps and SRAMs, 5.3% of them
SLVT. Timing read as in r02 and r03:

.. list-table::
   :header-rows: 1

   * - endpoints in
     - r03 failing
     - r03 worst (ps)
     - r04 failing
     - r04 worst (ps)
   * - ``gen_lane[0]``
     - 222
     - -264
     - 0
     - met
   * - ``u_combiner``
     - 495
     - -161
     - 32
     - -47
   * - ``u_ingest``
     - 217
     - -192
     - 38
     - -87
   * - ``u_config``
     - 5
     - -45
     - 1
     - -2
   * - whole block
     - 939
     - -264 (TNS -84.2 ns)
     - 71
     - -87 (TNS -2.8 ns)

Hold with ideal clocks is +10.6 ps. The worst path is the ingest's weight
select, now from a carrier's registered SNR index through the carrier select
(a buffer tree of fanout 69), the table select and the radix-4 digit decode
into ``ds_pick_i``::

   u_ingest.gen_carrier[2].u_carrier.index_current[0]$_DFFE_PP_/QN   98.3
   place14011/Y (BUFx24_ASAP7_75t_L)                               413.7
   u_ingest.ds_pick_i[14]$_DFF_P_/D                               1033.9
                             -87.4   slack (VIOLATED)

The combiner's 32 endpoints are the release's hand-off word, from the release
pointer through the reorder buffer select (-47 ps).

The target of -50 ps at placement is missed by 37 ps on 38 ingest endpoints.
The flow has no setup repair before the clock tree, so these figures are the
RTL's own. The next step is either to move the weight table lookup of each
carrier out of DS (a registered weight per carrier and set) or to let the flow
repair setup after detailed placement.

The layout picture in this folder (``dmap_placed.png``) is this run's placed
database. Setup repair in r05 moved only a few cells.
