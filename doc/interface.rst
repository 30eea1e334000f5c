Gijon-DMAP interface
====================

This document gives what is seen at the ports and registers of ``dmap``,
fully enough to verify the block from them. The arithmetic and the register
map are in *Gijon-DMAP specification*. ``OUT`` is ``min(2, LLR_LANES)``, which
is 1, and ``CHAINS`` is 8.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sym_valid``
     - in
     - 2
     - core_clk
     - bit k: copy k is present
   * - ``sym_ready``
     - out
     - 1
     - core_clk
     - both copies are taken at this edge
   * - ``sym_i``, ``sym_q``
     - in
     - 2 x 12
     - core_clk
     - received sample of copy k at bits 12k+11:12k, signed
   * - ``sym_carrier``
     - in
     - 2 x 3
     - core_clk
     - carrier of copy k at bits 3k+2:3k
   * - ``sym_index``
     - in
     - 2 x 16
     - core_clk
     - symbol index of copy k at bits 16k+15:16k
   * - ``sym_frame_start``
     - in
     - 2
     - core_clk
     - copy k starts a frame on its carrier
   * - ``llr_valid``
     - out
     - OUT
     - core_clk
     - bit k: lane k holds a symbol
   * - ``llr_ready``
     - in
     - 1
     - core_clk
     - the decoder takes every valid lane at this edge
   * - ``llr_data``
     - out
     - OUT x 30
     - core_clk
     - five LLRs of lane k at bits 30k+29:30k, LLR b at 6b+5:6b
   * - ``llr_index``
     - out
     - OUT x 16
     - core_clk
     - symbol index of lane k at bits 16k+15:16k
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_clk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - transfer end and error
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the synchronised resets inactive, 0 in use
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - CHAINS
     - chain's clock
     - chains 0 to 6 on core_clk, chain 7 on apb_clk

Every port is registered at the edge, with no logic between a pin and its
flop. ``sym_ready``, ``llr_valid`` and ``apb_pready`` come from flops. In the
routed block the flow adds a buffer on every port's net, and an output
whose flop became a QN-only scan flop gets an inverter as well.

Symbol input
------------

A copy k is taken at a rising edge of ``core_clk`` where ``sym_valid[k]`` and
``sym_ready`` are both high. Copy 0 of a cycle is older than copy 1. The two
copies may come from different carriers and may carry the same index. Inputs
of a lane whose ``sym_valid`` bit is low are ignored. The source may change or
withdraw a copy while ``sym_ready`` is low. ``sym_ready`` may fall in any cycle,
and two more beats after the one in which it falls are never needed, because
the input has a skid buffer of two beats behind its registered ready. The
copies of one index that a stream takes are issued in the order taken. Any
other two copies may be issued in either order.

At spreading factor 1 and without contention the block takes copies of
``OUT`` new symbols per cycle. At factor 5 it takes at least 1.95 copies per
cycle on average over 4,000 cycles, with ``llr_ready`` high, no pilots and two
copies offered in every cycle, for two kinds of traffic: the copies of each
symbol come from five carriers at fixed skews of up to 38 indices, or two
carriers share both streams, each carrier sends every copy of a symbol back
to back, each index goes to either carrier at random and neither carrier is
more than 8 indices ahead of the other. At factor 2 the same figure holds for
the second kind. Other traffic, such as carriers that drift further apart,
is not covered by these figures.

LLR output
----------

Lane k transfers its symbol at a rising edge where ``llr_valid[k]`` and
``llr_ready`` are both high. Symbols leave in index order, lane 0 before lane
1. When only one symbol is offered it is on lane 0, so ``llr_valid`` is
``00``, ``01`` or ``11``. While ``llr_ready`` is low the offered symbols and
their data stay unchanged. At spreading factor 1, with ``llr_ready`` high,
delivery reaches at least 97.5% of ``OUT`` symbols per cycle.

Every index from the first one admitted leaves exactly once, with no gap,
until the next core reset or reload of the release pointer. An erasure leaves
with ``llr_data`` all zero. Unused LLRs of a modulation (b >= B) are zero.

APB
---

The slave follows APB (AMBA 3). Every transfer has exactly one wait state:
``apb_pready`` is low in the first access cycle (``apb_psel`` and
``apb_penable`` high) and high in the second. ``apb_prdata`` and
``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high, and
``apb_prdata`` is 0 for writes. ``apb_pready`` is low outside transfers.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both copies of a cycle on one index
     - one operation with both copies (count + 2)
   * - both copies of a cycle on one bank, different words
     - both are added, order free, the second may wait a cycle
   * - a copy and a release read or clear on one slot
     - the release read or clear waits for the copy's write; a copy that
       meets an outstanding release read waits for its result
   * - a copy of a symbol that has left or been closed
     - dropped, LATE counts it
   * - a copy at distance 8,192 to 32,767
     - dropped, EARLY counts it; admitted and reloads the release pointer
       when nothing is in flight
   * - copies of one symbol on several carriers, at any skew inside the
       window
     - each added with the weight of its own carrier until the symbol is
       closed
   * - a commit under traffic
     - each symbol is combined and demapped wholly under the set that
       applies to its index (see *Configuration* in the specification)
   * - a second commit before the first has taken effect
     - refused, ``STATUS.COMMIT_REFUSED`` set, nothing changes
   * - an APB write to a shadow register while ``COMMIT_BUSY``
     - ignored, ``apb_pslverr`` high; reads are served
   * - an APB read of a counter
     - a snapshot at most 16 ``apb_clk`` cycles old
   * - ``core_rst_n`` low in mid-traffic
     - ``sym_ready`` and ``llr_valid`` are low from the fourth rising edge
       after ``core_rst_n`` falls. Copies and symbols in the block are lost.
       ``sym_ready`` rises at the earliest 256 cycles after the reset ends
   * - ``core_rst_n`` low in a commit
     - if the register side has not yet seen the acknowledge, the request is
       still high after the reset, and the core takes it as new and loads
       exactly the committed values. A commit whose handshake had ended is
       lost with the rest of the core's configuration, which returns to the
       defaults. A mix of the two never occurs
   * - ``apb_rst_n`` low in mid-transfer
     - the transfer is abandoned. The reset acts through the slave's
       synchroniser, so a response that was already under way may still
       raise ``apb_pready`` once in the first three cycles after
       ``apb_rst_n`` falls, and never later. A commit in flight completes with
       the committed values. If the core had not yet taken its request, it
       takes it a few ``core_clk`` cycles after ``apb_rst_n`` rises
   * - ``core_rst_n`` and ``apb_rst_n`` low together
     - the core takes no commit or snapshot request until ``apb_rst_n`` has
       risen, so a request held by the register side's flops before its own
       reset acts is never taken. A commit written before both resets ends
       with the committed values or with the defaults, never a mix. Each
       reset must be held for its minimum length
   * - ``apb_rst_n`` alone in mid-traffic
     - the symbol stream goes on undisturbed
   * - the first cycle after a reset ends
     - the port behind it accepts nothing in that cycle. ``sym_ready`` stays
       low through the 256-cycle clear. An APB transfer that is in its access
       phase then is served, with up to three wait states, because its
       setup phase can fall inside the reset synchroniser's delay

A copy offered in the first cycle in which ``sym_ready`` is high after a
reset is taken normally.
