r14: a clock tree designed around the clock gates
=================================================

The head clock stage of r12 stopped hold repair at -66.4 ps, and its tree
missed both clock targets. This run found the cause of both on the r12
placement of the head RTL (RTL of 3272251) and reworked the clock stage.
Every figure below is at SS, from a tree before repair, with placement
parasitics and clock wires at M5's resistance, over all 15,152 ``core_clk``
sinks (15,136 flops and 16 SRAM clock pins, the SRAMs being estimates). The
experiments ran the tree builder and the clock stage's steps in one
OpenROAD session on a copy of the placed database, so each took about eight
minutes. Their scripts were kept outside the repository; the committed
clock stage holds the steps that were kept, and f-runs are that stage itself
run the same way.

Cause
-----

Of the 15,136 ``core_clk`` flops, 13,937 sit behind one of 224 clock gates.
The tree builder hangs each gate on a leaf net like a flop, at 231 to 287 ps,
and the gate's own subtree then adds 29 ps for the gate and 35 to 115 ps for
two or three buffer levels. The 1,199 ungated flops arrive at 244 to 338 ps,
the gated ones at 309 to 411 ps::

   e0 gated:   min 309.0 p5 334.2 med 360.8 p95 402.1 max 410.7
   e0 ungated: min 244.2 p5 246.7 med 252.3 p95 326.5 max 337.7
   e0 ALL:     min 244.2 max 410.7 skew 166.4

The 166 ps of skew between ungated launch and gated capture is what hold
repair met in r12: 3,372 endpoints violated hold by up to 120 ps at FF. The
repair's table restarts its buffer count at each pass (at iterations 380 and
3,450), so "Inserted 501 hold buffers" counts the last pass only. The area
grew by 1.1%, as with the 4,468 buffers of the tree before it. The repair
then sat for 460 iterations on ``u_config.gen_set[0].timeout[3]/SI`` at
-66.4 ps (launch from the ungated ``u_rotation.octant_fold[1]`` at 216.6 ps at
FF, capture under the deepest gate subtree at 346.1 ps) and gave up. The
earlier tree had stalled the same way on ``config_set[531]/SI`` for 630
iterations before it got through. We didn't find why the repair could not
add delay on that path; the fix removes the skew behind it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - ungated median
     - gated range
     - insertion
     - skew
   * - e0
     - the r12 clock stage (stock tree without padding, port gates lifted)
     - 252.3
     - 309.0 to 410.7
     - 410.7
     - 166.4
   * - e1
     - two repeaters from the pin to the root buffer
     - 252.5
     - 309.4 to 411.3
     - 411.3
     - 166.6
   * - e3
     - sink clusters of 12 within 25 um
     - 258.5
     - 308.2 to 415.3
     - 415.3
     - 179.6
   * - e4
     - ``-balance_levels``
     - 252.3
     - 309.0 to 410.7
     - 410.7
     - 166.4
   * - e7
     - the builder's latency padding
     - 357.5
     - 286.4 to 406.5
     - 429.4
     - 143.0
   * - e2
     - each gate on an earlier ancestor net by its lateness
     - 376.6
     - 260.5 to 535.7
     - 535.7
     - 275.3
   * - e8
     - a trunk of the gates' own from the pin (root, three branches, 15
       regions)
     - 256.1
     - 275.6 to 403.2
     - 403.2
     - 156.7
   * - e18
     - e8 with delay buffers at early gates and a pad at the register root
     - 343.8
     - 355.1 to 398.2
     - 445.4
     - 110.4
   * - e24
     - taps beside upper register tree nets, lines to gate groups,
       calibration of gates, leaves and SRAMs
     - 322.7
     - 327.9 to 387.6
     - 388.4
     - 75.9
   * - e27
     - e24 with each gate moved to its flops' median before the tree, and
       one more pad at the ungated leaves
     - 337.7
     - 327.8 to 389.3
     - 389.3
     - 65.3
   * - f5
     - the committed clock stage (e27 without moving the gates to their
       flops' median before the tree)
     - 337.5
     - 328.1 to 387.7
     - 388.5
     - 74.6

Settings of the tree builder changed nothing that mattered (e1, e3, e4).
The builder's own padding delays the ungated flops past the gated ones
(e7). Hanging the 224 gates on earlier nets of the register tree loads
those nets with long wires and slows the whole tree (e2), and a trunk of the
gates' own from the pin had branch inputs at 164 to 270 ps of slew, since
its wires ran 90 to 170 um without repeaters (e8). Both lessons went into
the design that worked: each group of about eight gates gets a tap buffer
right beside the driver of an upper register tree net, so that net sees one
more pin and a short stub, and a line of BUFx16f, one every 50 um, from
there to the group. Groups with the deepest subtrees choose first, from the
earliest nets, and no net takes more than three taps. Calibration then
delays what comes early: gates to the 70th percentile of the gates' mean
arrival, then every ungated leaf and each SRAM.

The SRAM buffers moved too. Beside the driver of their feed net (as tried in
r12), they left 128 to 240 ps of slew on the SRAM pins, so each now sits
beside its pin, with a repeater halfway when the feed is more than 50 um
away.

The SDC's new 60 ps limit on clock slew found two more faults in f5 (91
pins over at SS, worst 151.3 ps). Last-level nets of the register tree ran
60 um and more from their driver to nine leaf buffers, and the root buffer
sat 137 um from the pin. The tree builder's ``repair_clock_nets`` buffered
the whole tree and made the ungated flops about 100 ps later (f6, f7, the
latest gate mean 469.2 ps and more). A buffer of their own for the slow
loads of a net, twice over, left 27 pins over (worst 131.2 ps at the root
buffer) but made the latest gates 20 ps later when it split the gates'
subtrees too (f8). The committed stage splits register tree nets only and
puts repeaters from the pin to the root buffer (f9). Its calibration target,
the 70th percentile of the gates' means, then stood 68 ps below the latest
gate, and skew came to 110.9 ps, so the target is now 45 ps below the
latest gate's mean. That last version was not run before the flow's clock
stage.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - insertion
     - skew
     - pins over 60 ps of clock slew
   * - f5
     - as committed first
     - 388.5
     - 74.6
     - 91 (worst 151.3 ps)
   * - f8
     - slow loads split on every clock net
     - 409.2
     - 104.0
     - 27 (worst 131.2 ps)
   * - f9
     - slow loads split on register tree nets, root repeaters
     - 395.2
     - 110.9
     - not read

Two variants of the committed stage did worse and were dropped: splitting
the groups to ten gates at most (the gates' latest mean rose from 380.6 to
382.3 ps and the target with it), and padding each ungated leaf by its own
mean, which moved the far flops of long leaves past the target (ungated
339.5 to 418.0 ps, skew 90.3 ps).

What is still open
------------------

The insertion target is missed by about 40 ps at SS before routing. The
latest sinks are the 29 output queue gates near the south edge, whose taps
are 150 um of line away from any upper net (380.6 ps on average before
calibration), the far flops of long ungated leaves, and one SRAM. A tap at
the clock pin for those gates made it worse (the deepest groups took it,
and the latest gate mean rose to 395.8 ps). On the committed stage (latest
gate mean 385.4 ps before calibration) neither lines of BUFx24 every 80 um
(383.7 ps) nor five taps a net (387.1 ps), nor letting the groups with
the latest best case choose first (386.7 ps), moved the latest gate, so the
lines, the taps' load and their order are not what holds it. Those gates
(the output queue's, at the south edge) see their clock at 293 to 303 ps at
SS and add 29 ps for the gate and 52 to 55 ps for the subtree; the
subtrees were not looked at further. Skew meets 80 ps only before
repair and routing, and FF has not been read for these trees.
