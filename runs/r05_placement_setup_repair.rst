r05: setup repair after detailed placement
==========================================

Run r04 left 71 endpoints short of 1 GHz after detailed placement, the worst
by 87 ps, because the flow repaired setup only after the clock tree. We added
the flow's post-placement repair step (``do-3_6_place_repair_timing``) to
``make place`` and ran it on the r04 database (RTL of da8d760). The repaired
database replaces ``3_place.odb``, so the checks and every later step read it.

The step took 3 minutes 49 seconds on 8 threads::

   [INFO RSZ-0099] Repairing 71 out of 71 (100.00%) violating endpoints...
          0* |  ... |  -87.434 |   -82217.8 |    -2776.2 |     71 | u_ingest.ds_pick_i\[14\]$_DFF_P_/
       final |  ... |    0.977 |   -80500.0 |        0.0 |      0 | u_ingest.ds_pick_i\[0\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 48 instances: 10 up, 0 up match, 0 down, 38 VT
   [INFO RSZ-0046] Found 81 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.

Read again as in r02 to r04 (slow corner only, placement parasitics, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - worst setup slack
     - -87.4 ps
     - -2.0 ps
   * - total negative slack
     - -2,776 ps
     - -3.9 ps
   * - failing endpoints
     - 71
     - 3 (all ``u_ingest.ds_pick_i``)
   * - worst hold slack, ideal clocks
     - +10.6 ps
     - +11.2 ps
   * - placed cells (no taps, no SRAMs)
     - 103,771
     - 103,855
   * - SLVT share
     - 5.3%
     - 5.3%
   * - utilization of the L
     - 49.4%
     - 49.5%

The repair itself reads both corners and ended at +1.0 ps. Our slow-corner
reading gives -2.0 ps on three ingest endpoints, well inside the target of
-50 ps at placement. The 81 hold buffers sit on SRAM address inputs, whose
50 ps hold the fast corner needs even with ideal clocks. The floorplan check
passed on the repaired database.

Not run: the clock tree, so the hold figures and the port budgets against the
tree's mean arrival are not final. CI's own run of the new ``make place``
recipe from an empty build was not finished in this session.
