r09: head RTL through placement
===============================

The RTL changes merged after run r08's database was built were taken
through synthesis, floorplan, placement with setup repair, the floorplan
check and the early sign-off run, on 4 threads (about 30 minutes), and
through the bench, coverage, mutants and the reset check. Sign-off's logic
checks ran with the placed database standing in for the final one. The
changes:

* constant tables and lane arrays in forms that Icarus reads (the four-state
  reset check stopped at the parse before);
* the core takes no new commit or snapshot request while ``apb_rst_n`` is
  low, which closes the false commit at power-up that sign-off's gatesim
  found (run ``apb`` from random start states) and the reset check showed as
  an unknown ``COMMIT_BUSY``;
* the issue queues' entry clock gates are enabled by the write-pointer
  decode alone, not by the late ``push``;
* the lane's distance, margin and weight arrays are packed, so that
  synthesis and sign-off's reading of the RTL name their bits alike (sign-off's
  rtl check had paired registers of equal names but different bits).

.. list-table::
   :header-rows: 1

   * - figure
     - RTL da8d760 (r05)
     - head RTL (r09)
   * - synthesised cells
     - 106,830
     - 106,586
   * - setup after placement repair (flow's own reading, both corners)
     - +0.98 ps
     - +0.81 ps
   * - utilization of the L
     - 49.5%
     - 49.4%
   * - chains
     - 7 of 2,159 to 2,160 and one of 870
     - 7 of 2,162 to 2,163 and one of 870
   * - floorplan check, early sign-off
     - pass
     - pass
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - reset check (Icarus)
     - fails at the parse
     - pass
   * - sign-off size, structure and crossings on the placed netlist
     - pass (structure after the unread write-data bits were listed)
     - pass
   * - sign-off gatesim, synthesised and placed netlists
     - 22 of 24 (run ``apb`` fails from random starts, clock-tree netlist)
     - 24 of 24
   * - sign-off rtl (final netlist against the RTL)
     - 381 of 16,195 registers differ (clock-tree netlist)
     - pass, 9 of 49,399 points on 20,000 random cycles
   * - sign-off equiv
     - pass
     - pass

Not run on the head RTL: the clock tree, routing and the timing checks, so
the issue-queue gates' setup after the tree is not yet known.
