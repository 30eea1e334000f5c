r03: placement after the ingest, combiner and lane rework
=========================================================

The second placement ran on the RTL of commit 28846c0, with the test pins now
held by case analysis in the flow as well. Synthesis gave 100,330 cells and
24,210 um2 (13,202 um2 without the SRAMs). The die script made the box
261.36 um square::

   Die: cells 14252 um2, SRAM 11236 um2, L 50976 um2 at 50%, side 261.36 um

The floorplan check passed on the placed database::

   Utilization of the L: 51.2% (at most 52%)
   Chain 0: core_clk, 1932 flops
   ...
   Chain 7: apb_clk, 870 flops
   FLOORPLAN CHECK PASS

Timing read as in r02 (slow corner, placement parasitics, ideal clocks, no
timing repair):

.. list-table::
   :header-rows: 1

   * - endpoints in
     - r02 failing
     - r02 worst (ps)
     - r03 failing
     - r03 worst (ps)
   * - ``u_combiner``
     - 762
     - -108
     - 495
     - -161
   * - ``gen_lane[0]``
     - 3,739
     - -105
     - 222
     - -264
   * - ``u_ingest``
     - 505
     - -398
     - 217
     - -192
   * - ``u_config``
     - 3,679
     - -112
     - 5
     - -45
   * - whole block
     - 11,398
     - -398
     - 939
     - -264 (TNS -84.2 ns)

Hold with ideal clocks is +10.6 ps. The scan enable tree no longer shows, and
the ingest's weight select improved by 206 ps. What is left are arithmetic
stages that passed a wire-less check with 60 to 180 ps to spare, and placement
costs them 250 to 350 ps:

* the lane's gain product (``weighed_top`` from ``gain``, -264 ps) and its
  distance and minimum stages (``runner``, 125 endpoints)
* the combiner's window check, from the release pointer through a 12-bit
  compare and the issue decision to the bank address flops (470 endpoints,
  -161 ps)
* the ingest's frame-start path into the weight select (-192 ps), the SNR
  divider step and the pilot sums

Each of these stages is being split once more, with a placement margin of
about 300 ps in the wire-less check.
