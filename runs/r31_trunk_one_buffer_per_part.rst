r31: one trunk buffer for each part of the tree, through global routing
=======================================================================

Run r30's tree with the two fixes that its slew misses called for (commit
6065d93): from the root down each trunk buffer drives one part of the tree
(six node buffers, one for each half of a quarter's H, and twelve centre
buffers, one for each arm), and the ``apb_clk`` pin buffer is held beside
its pin. Same placement as runs r29 and r30, 8 threads.

The slew step made 33 twins in its first pass and 2 in its second. Global
routing ended with no overflow, at +18.22 ps of setup and +18.06 ps of
hold on its own estimate. ``make check-targets`` on the global-routed
database, with its global routes, passed at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - r30, SS
     - r31, SS
     - r30, FF
     - r31, FF
   * - insertion (ps)
     - 333.3
     - 321.7
     - 237.9
     - 233.8
   * - skew (ps)
     - 68.8
     - 59.3
     - 52.4
     - 51.0
   * - clock pins over 60 ps, both clocks
     - 4, worst 75.6 ps
     - 0, worst 54.7 ps
     - 1, 72.4 ps
     - 0, worst 52.9 ps
   * - hold buffers, share of cell area
     - 5.31%
     - 5.22%
     - same
     - same
   * - SLVT share of cells
     - 6.9%
     - 7.0%
     - same
     - same
   * - standard cells
     - 119,798
     - 119,566
     - same
     - same

::

   Clock insertion at slow, every flop and SRAM (SRAMs estimated): 321.7 ps, limit 350 ps, PASS
   Clock skew at slow, every flop and SRAM (SRAMs estimated): 59.3 ps, limit 80 ps, PASS
   Clock-path slew of core_clk at slow in func: 18672 pins, worst 54.7 ps at clock_tap_6_1_6/A, limit 60 ps, 0 over, PASS
   TARGETS CHECK PASS at slow in func

The latest sink is now a gated flop of the release unit, 46.7 ps below its
tap (``make clock-stages``)::

   clock_pin_buffer            BUFx24_ASAP7_75t_SL     5.4   25.1    5.4
   clock_root                  BUFx24_ASAP7_75t_SL    68.1   29.9    4.6
   clock_node_northwest_east   BUFx24_ASAP7_75t_SL   108.0   31.9   10.0
   clock_northwest_arm_2       BUFx24_ASAP7_75t_SL   154.7   32.6   14.8
   clock_northwest_2_5         BUFx24_ASAP7_75t_SL   202.4   33.3   15.1
   clock_tap_2_5_2             BUFx24_ASAP7_75t_SL   242.9   32.1    7.1
   ..._u_icg_clock_tap_2_5_1   ICGx8DC_ASAP7_75t_SL  282.9   27.1    7.9
   ...stored_word_reg[34]                            321.7          11.6

Insertion at SS is 28.3 ps inside the target and skew 15.7 ps inside the
75 ps that the plan sets on global routes, so the tree passes the gate for
routing. The SRAM figures rest on the abstract model and are estimates.

Not run: detailed routing, sign-off, the scan check on this netlist (it
passed on r30's) and the views. The routed figures come with release 1.2.

Later readings of this database
-------------------------------

Two questions that the run left open were read later on the same
global-routed database at SS.

The trunk is meant to run on M6 and M7, but the global router takes one
layer range for every clock net (M4 to M7), and it put most of the trunk
on M4 and M5. ``make clock-stages`` now adds the guides of each level's
output nets by layer (the longer side of each guide's box, so the lower
layers' pin stubs are overstated)::

   pin repeater        1 buffers, 63.5 to 63.5 ps, guides (um) ..., M6 6, M7 66
   root                1 buffers, 98.0 to 98.0 ps, guides (um) ..., M6 72, M7 66
   nodes               6 buffers, 136.7 to 139.9 ps, guides (um) ..., M4 300, M5 311
   quarter centres    12 buffers, 172.3 to 187.3 ps, guides (um) ..., M4 450, M5 422
   branches           45 buffers, 204.6 to 237.5 ps, guides (um) ..., M4 1921, M5 1686, M6 17

Only the pin repeater's and the root's nets reached M6 and M7. The nodes,
quarter centres and branches, whose wires carry 10 to 15 ps a stage on the
latest path, lie on M4 and M5 at double width. Holding them to M6 and M7
needs a layer range for those nets alone, which the flow does not set, so
this stays open for a later tree.

The path from the ``sym_ready`` port register, on the west edge, to the
stall counter in the southeast kept 5.8 ps at placement and missed by
7.29 ps in run r29. Here it meets with 24.0 ps, through three BUFx12f
repeaters and a chain of 16 OR gates (``report_checks -from`` the register,
read by a script outside the repository). The path into the register
keeps 93.8 ps.

