r10: head RTL through the clock tree
====================================

The r09 placement of the head RTL went through the clock stage of this
commit (SRAM clock buffers, scan reorder with the resizer removing dead
buffers, scan enable tree, repair) on 4 threads, 23 minutes. Two first
attempts stopped in the new dead-buffer removal: destroying the buffers in
the database crashed ``repair_design`` (signal 11), and the resizer's own
removal then needed the parasitics estimated first (EST-0104). Both are
fixed in ``flow/scan_reorder.tcl``.

From the flow's log::

   [INFO RSZ-0094] Found 222 endpoints with setup violations.
      0* | ... | -128.686 | ... |    222 | u_ingest.ds_pick_i\[18\]$_DFF_P_/D
   final | ... |    0.047 | ... |      0 | u_ingest.copy_product_q\[19\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3206 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3695 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL da8d760 (r07)
     - head RTL (r10)
   * - setup after the tree and repair (flow's reading)
     - -26.4 ps, 8 issue-queue clock-gate enables
     - +0.05 ps, none failing
   * - hold buffers after the tree
     - 4,452
     - 3,695
   * - hold-buffer area (make check-targets, all hold cells)
     - 2.1%
     - 2.4%
   * - clock insertion, port registers and SRAMs, SS / FF
     - 457.7 / 331.4 ps
     - 469.4 / 331.8 ps
   * - clock skew, same set, SS / FF
     - 140.7 / 125.5 ps
     - 145.6 / 121.3 ps
   * - utilization of the L
     - 51.9%
     - 51.9%
   * - SLVT share of cells
     - 7.6%
     - 7.1%

With the entry gates enabled from the write pointer, no issue-queue gate is
among the failing endpoints before repair, and repair met setup. The tree
itself is unchanged in kind, so insertion and skew still miss their
targets. Global and detailed routing of this database were not run.
