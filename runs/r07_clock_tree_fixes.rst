r07: clock tree with SRAM buffers, scan reorder and the scan enable tree
=======================================================================

The clock stage of run r06 was changed in three ways and run again on the r05
placement (RTL of da8d760), 25 minutes on 8 threads:

* each SRAM clock pin gets a BUFx12f of its own, fed from the net that feeds
  the leaf buffer of its nearest flop, in place of a place on that leaf net;
* the scan chains are cut and stitched again in the order of their clock
  leaves before repair;
* the scan enable gets a buffer tree. The functional SDC holds ``scan_en`` at
  0, so no repair had ever buffered it, and one port buffer drove all 16,286
  scan and clock-gate enables (global routing warned of it, GRT-0281). The
  step lifts the case analysis for one ``repair_design``, which put 659
  buffers on 10 nets.

From the flow's log and ``make check-targets`` on ``4_cts.odb`` (placement
parasitics, clock wires at M5's resistance)::

   [INFO RSZ-0046] Found 2641 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4452 hold buffers.
   final | ... |  -26.361 | ... |      8 | u_combiner.gen_queue\[1\].u_queue.gen_entry...

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
     - target
   * - worst setup slack, SS
     - -30.2 ps (17 endpoints)
     - -26.4 ps (8 endpoints, all issue-queue clock-gate enables)
     - 0
   * - worst hold slack, FF
     - -78.0 ps (1,106 endpoints)
     - +10.1 ps
     - 0
   * - hold buffers
     - 11,693, 5.2% of cell area
     - 4,452, 2.1% of cell area
     - under 10%
   * - clock insertion, port registers and SRAMs, SS / FF
     - 458.8 / 326.6 ps
     - 457.7 / 331.4 ps
     - 350 ps
   * - clock skew, same set, SS / FF
     - 148.6 / 124.5 ps
     - 140.7 / 125.5 ps
     - 80 ps
   * - every flop and SRAM, SS: earliest to latest
     - 
     - 302.9 to 457.7 ps
     - 
   * - utilization of the L
     - 52.4%
     - 51.9%
     - 52%
   * - SLVT share of cells
     - 7.1%
     - 7.6%
     - 35%

The reorder took hold repair from 11,058 failing endpoints to 2,641 and met
hold. The hold figure of r07 was read before the scan enable tree was added,
on the same tree.

The tree itself is the open problem. Its sinks spread over 155 ps at SS,
against the 80 ps target, and the latest are 458 ps from the port. The
clock-gate enables of the combiner's issue queues lose about 80 ps because
the gate's clock pin sits a gated subtree's depth ahead of its flops, and the
enable (``push``) arrives late from the issue decision. Seven of the 16 SRAM
buffers hang on one level-3 net (``clknet_3_5__leaf_core_clk_regs``), which
may also have made that branch late. One trial of the tree builder with
``-balance_levels`` added (same database, 4 threads) gave exactly the same
tree: 457.7 ps and 140.5 ps at SS, 331.4 ps and 125.4 ps at FF. The tree
builder's other settings were not explored.
