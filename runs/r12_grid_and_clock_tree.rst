r12: core inset from the die edges, and a clock tree without padding
====================================================================

Two faults of r08 and r10 were taken up on a new placement of the head RTL
(RTL of 3272251), beside the r11 routing run: the cut-off rails on the die's
edge, and the clock tree's insertion and skew. The database of this run was
not routed.

Grid
----

The core had the die's outline, so the rails of the bottom row (y = 0) and
of the row under the notch's south-facing edge (y = 133.92 um) lay on the
die's edge. pdngen put no via on a rail there, and sign-off's grid check found
them cut off. The core is now inset by 1.08 um (four rows) from the north-
and south-facing die edges, and the SRAM groups sit flush with the core
rather than the die. The die outline is unchanged (an L in a 267.84 um
square), and pins stay on the die's edge. The west and east edges need no
inset, since the rails run east-west and their vias sit on the straps.

Sign-off's grid check on the placed database (``--only grid``)::

   before  fail connected/VSS: 49 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_1311/VSS, ...
   after   pass connected/VSS: 0 pins and shapes are cut off

Both runs also fail the pins item on about 11,000 cells that placement
repair added, which the clock stage's ``global_connect`` ties. The
floorplan check passes on the new placement (49.5% of the L, eight balanced
chains).

Clock tree
----------

An analysis of the r10 tree at SS found three causes. The tree builder puts
the 224 clock gates on a tree of their own and pads it with delay buffers to
the register tree's latency. Those 84 buffers added up to 172 ps to a sink
and overshot, so that the padded gates ended later than the ungated flops.
Port registers under clock gates (``u_ingest.u_port_gate``,
``u_output.u_data_gate`` and six more) come a gate and two or three buffer
levels after the ungated ones. The ungated tree's last level is a BUFx8
driving up to 13 leaf buffers over 150 um, at a slew of up to 100 ps.

We changed the clock stage in three steps, each on the same placement, and
read the result with ``make check-targets`` (placement parasitics, clock
wires at M5's resistance):

* no latency padding (``-no_insertion_delay`` in ``CTS_ARGS``);
* the clock gates that clock port registers take their clock from the net
  above their leaf buffer, one level earlier, and the ungated tree's BUFx8
  above the leaf buffers become BUFx16f (30 cells), in ``flow/clock.tcl``;
* a third variant also placed each SRAM clock buffer next to the driver of
  its feed net. The SRAMs then came later (bank 4 at 390.0 ps at SS, against
  342.5), because the BUFx12f drives 40 to 150 um of wire to the SRAM, so
  that step was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - padded (stock)
     - no padding
     - no padding, port gates lifted, upsized
   * - insertion, port registers and SRAMs, SS
     - 478.9 ps
     - 411.4 ps
     - 378.3 ps
   * - skew, same set, SS
     - 130.6 ps
     - 121.1 ps
     - 120.6 ps
   * - insertion, FF
     - 341.1 ps
     - 274.1 ps
     - 263.8 ps
   * - skew, FF
     - 117.5 ps
     - 85.2 ps
     - 86.7 ps
   * - setup after repair, SS (flow's reading)
     - +0.046 ps
     - -26 ps (one endpoint)
     - +0.078 ps
   * - hold cells (make check-targets), share of cell area
     - 4,464, 2.0%
     - 4,430, 2.0%
     - 4,570, 2.0%
   * - utilization of the L
     - 51.8%
     - 51.8%
     - 51.8%

The last column is the committed clock stage. Insertion at FF now meets the
350 ps target, and insertion at SS and skew at both corners still miss.
At SS the set runs from ``u_ingest.sym_ready`` (257.7 ps, ungated, on a
short leaf) to ``gen_lane[0].u_lane.runner[89]`` (378.3 ps, ungated, at the
far end of a 150 um last-level net). Shorter last-level nets are the next
step (sink clustering with a smaller diameter, or buffers along those
nets); it was not tried here.

Bank gap and global routing
---------------------------

After run r11 showed the abutted banks' pin fault, the floorplan was changed
again (1.08 um between the two banks of each column), and that placement
went through the committed clock stage and global routing. The floorplan
check passes on it (49.5% of the L, eight balanced chains), and so does
sign-off's early run (taps, sdc, constrained, exceptions). Global
routing ended with no overflow (24.17% usage), setup -3.8 ps on four
endpoints after repair and hold met with 470 buffers (flow's reading).
Sign-off's grid check on this database finds no cut-off pin or shape; its
pins item still fails on 11,570 cells that repair added, which the final
stage ties. The clock targets were not read on this tree.

The clock stage was changed once more after that run: ``test_mode`` now
gets a buffer tree as ``scan_en`` does (sign-off's electrical check failed
r11 on it). The head's clock stage then ran on the same placement. Its
test-input step put 664 buffers on 9 nets. The targets check reads SS
insertion 370.8 ps and skew 123.8 ps, FF 270.0 and 99.8 ps, 51.8% of the L
and hold cells at 1.9% of cell area. But the flow's repair did not close
this tree::

   final | ... |  -21.881 | ... |      1 | u_combiner.early_count\[0\]$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3372 endpoints with hold violations.
   final | 3 | 501 | 0 | +1.1% | -66.365 | -962.439 | u_config.gen_set[0].timeout[3]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair stopped after 501 buffers with -66.4 ps left at FF on scan
inputs, where the earlier trees of this run took 4,300 to 4,500 buffers and
met hold. The cause was not looked into; it has to be found before this
tree is routed. Its database is in the build cache.

Not run on these placements: detailed routing and the whole sign-off. The
SRAM arrivals rest on the typical-only SRAM model and are estimates.
