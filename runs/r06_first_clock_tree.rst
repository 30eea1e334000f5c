r06: first clock tree
=====================

The first clock tree on the r05 database (RTL of da8d760), with the flow as
first written: SRAM clock pins taken off the root before the tree and joined
to the leaf net of the nearest flop after it, then the SDC read again against
the tree and the flow's setup and hold repair. The stage took 27 minutes on 8
threads, 23 of them in repair. Figures from the flow's log and from our own
reading of ``4_cts.odb`` (placement parasitics, clock wires at M5's
resistance), setup at SS and hold at FF::

   [INFO RSZ-0046] Found 11058 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11693 hold buffers.

   worst slack min -77.98        (FF, after repair)
   violating endpoints: 1106     (about 1,000 of them scan inputs)

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - target
   * - worst setup slack, SS
     - -30.2 ps (17 endpoints, clock-gate enables and ingest)
     - 0
   * - worst hold slack, FF
     - -78.0 ps (1,106 endpoints)
     - 0
   * - hold buffers
     - 11,693, 5.2% of cell area
     - under 10%
   * - clock insertion, port registers and SRAMs, SS / FF
     - 458.8 / 326.6 ps
     - 350 ps
   * - clock skew, same set, SS / FF
     - 148.6 / 124.5 ps
     - 80 ps
   * - utilization of the L
     - 52.4%
     - 52%

Two causes stood out in the paths. First, the chains had been stitched by
location before the tree, so neighbours in a chain often sat on different
leaves, up to 100 ps apart at FF. Almost all hold misses were scan inputs.
Second, two leaves carried two SRAM clock pins each (25 fF a pin, up to 25 um
away). One such leaf had 72 ps of delay and 66 ps of slew at FF where others
have about 20 ps, which made its flops and SRAMs the latest sinks.

Fixes, both in the clock stage (run r07): the chains are stitched again in
the order of their clock leaves before repair, and each SRAM gets its own
clock buffer fed from the net that feeds its neighbour flop's leaf buffer.
We did not route this database.
