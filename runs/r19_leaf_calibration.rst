r19: ungated leaves calibrated one by one
==========================================

After r18's changes the latest sinks after global routing were still
ungated combiner registers among the banks (404.6 to 405.0 ps at SS), 18 ps
after the latest gated flop. The clock stage delayed every ungated leaf
buffer by the same count of BUFx4f, worked out from the ungated flops'
median, so a leaf that was already late stayed late. This run delays each
leaf by its own flops' mean arrival against the calibration target, capped
so that the leaf's latest flop stays below the latest gated flop. r14 had
tried a leaf's own mean without the cap, which moved far flops past the
target.

The harness of r18 on r16's placement, before repair, with placement
parasitics at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - ungated flops (ps)
     - gated flops (ps)
     - SRAM pins (ps)
     - insertion (ps)
     - skew (ps)
   * - g4 (r18's stage)
     - 311.1 to 394.7
     - 320.6 to 386.8
     - 308.9 to 373.7
     - 394.7
     - 85.9
   * - h1, each leaf by itself
     - 329.8 to 370.7
     - 320.6 to 386.8
     - 308.9 to 373.7
     - 386.8
     - 77.9

The 116 ungated leaves took 494 delay buffers (r18: 464). The earliest sink
is now an SRAM clock pin (bank 9), whose delay rounds down.

Clock stage and global routing
------------------------------

The committed stage (commit 1326874) ran 33 minutes on 8 threads from the
same placement. Setup repair ended at +25.3 ps against its 35 ps margin.
Hold repair swept 12,071 endpoints and stopped 1.7 ps short of its 22 ps
margin, with no endpoint below zero::

       final |       0 |      22 |            0 |    +3.6% |  20.292 |   0.000 | u_ingest.copy_index[8]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing (the clock on M4 to M7) took 19 minutes with no overflow.
Its repair found 74 setup and 77 hold endpoints under its margins and
ended at +19.07 ps setup and +18.03 ps hold on its own estimate.
``make check-targets``, one corner a session (the shift mode's slew was
not read):

.. list-table::
   :header-rows: 1

   * - figure
     - clock stage, placement estimate, SS
     - global routes, SS
     - global routes, FF
   * - insertion (ps)
     - 387.0
     - 398.0
     - 282.5
   * - skew (ps)
     - 78.0
     - 81.0
     - 70.5
   * - clock pins over 60 ps
     - 21
     - 65, worst 90.7 ps at ``clock_split_1_1/A``
     - 38
   * - hold buffers, share of cell area
     - 5.93%
     - 5.96% (14,016 cells)
     - same

Against r18 after global routing, skew at SS fell from 90.2 to 81.0 ps and
insertion from 404.8 to 398.0 ps. Skew at SS is 1 ps over its target and
insertion 48 ps over; skew and insertion at FF meet theirs. The slew misses
are r18's: the input of a split buffer on a register tree net, SRAM
repeaters and gated leaf inputs. This database has not been routed.
