r02: first placement at one lane
================================

The flow took the one-lane netlist (106,556 cells) through floorplan, scan
swap, global placement and detailed placement on the L-shaped die. The die
script sized the bounding box to 267.84 um from the cell area with scan flops
(15,509 um2) and the SRAMs (11,236 um2) at 50% of the L::

   Die: cells 15509 um2, SRAM 11236 um2, L 53490 um2 at 50%, side 267.84 um
   [INFO IFP-0005] Added 6 die polygon vertices to the list.

Timing of the placed database was read at the slow corner with placement
parasitics and ideal clocks, before any timing repair:

.. list-table::
   :header-rows: 1

   * - endpoints in
     - failing
     - worst (ps)
     - total (ns)
   * - ``u_config``
     - 3,679
     - -112
     - -163
   * - ``u_output``
     - 1,958
     - -106
     - -136
   * - ``gen_lane[0]``
     - 3,739
     - -105
     - -132
   * - ``u_combiner``
     - 762
     - -108
     - -34
   * - ``u_apb``
     - 754
     - -106
     - -29
   * - ``u_ingest``
     - 505
     - -398
     - -14
   * - whole block
     - 11,398
     - -398
     - -507

Three causes stand behind these figures.

* 10,500 of the failing endpoints start at ``scan_en``. The flow read the
  functional constraints with the test pins left free, so the scan enable
  tree, with half a period of input delay and a fanout of about 26,000 scan
  flops, was timed at 1 GHz. We now hold ``scan_en`` and ``test_mode`` by case
  analysis in the flow too, as sign-off does in ``func``.
* The ingest's weight select starts at the skid buffer's count and runs
  through the skid mux, the carrier and SNR index selects, the set select and
  the 64-entry weight table in one cycle (1,331 ps against 933 ps)::

     u_ingest.skid_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   80.6
     ...                                                       1331.2 ^ u_ingest.ds_weight[4]$_DFF_P_/D
                             -398.4   slack (VIOLATED)

  The fix puts the copy's input register behind the skid buffer, so DS starts
  from a clean register. The 7-cycle accumulate bound counts from that
  register, so it costs nothing against it.
* The combiner's issue decision, from a queue's ``not_empty`` flag through the
  window check and arbitration to the bank address flops, misses by 108 ps on
  526 endpoints. The fix decodes the queue heads' banks and window classes one
  cycle early.

Not read here: hold, the shift mode and congestion, since clocks and routing
come later.
