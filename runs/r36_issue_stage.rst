r36: entries behind a waiting head
==================================

At SF 5 with five carriers at fixed skews the input fell to 1.43 to 1.88
copies per cycle for some skew sets, 1.667 at skews 38, 0, 26, 18 and 2.
Each stream issued only its queue head. When both heads needed one bank, or
a head's bank had a write scheduled, the stream that waited lost an issue
slot that it could not make up while a copy arrived on it in every cycle, so
its queue filled and ``copy_ready`` fell. At those skews the copies of
carriers 3 and 4 are 16 indices apart and meet on one bank in every step.

The issue queues now hold the two entries behind the head in registers and
can give up any of the first three (commit a01484d). A head that waits for
its bank, for the other head or for a release read of its slot lets the
first entry behind it that is admitted on another free bank issue in its
place. When only one lane carries a head, that head's stream issues such an
entry on the idle lane. An entry never passes one on its own bank. An entry
on the head's index issues with it as one operation, and a queue two or more
entries longer than the other issues two while the other head waits.

A sweep of random skew sets on that commit found a fault in it. With two
heads joined on one index and waiting, lane 0 carried the entry behind
stream 0's head but still loaded stream 1's head as its second operand, so
that copy was added to an unrelated symbol. Commit c048b6e loads the second
operand only when lane 0 carries its own head.

Bench
-----

The ``sf5`` run gained six phases of 2,600 symbols at fixed skews, each
measured over 4,000 cycles once the copies of 600 symbols are in and held to
1.95 copies per cycle (commits a01484d, c048b6e and d11a352). Verilator,
``+test=sf5 +seed=1``:

.. list-table::
   :header-rows: 1

   * - skews
     - RTL of 983cbf9
     - RTL of a01484d
     - RTL of c048b6e
   * - 38, 0, 26, 18, 2
     - 1.6665, fails
     - 2.0000
     - 2.0000
   * - 7, 0, 38, 7, 33
     - 1.6665, fails
     - wrong LLRs from index 10601, fails
     - 2.0000
   * - 0, 34, 17, 38, 1
     - 1.8750, fails
     - not reached
     - 2.0000

The last three sets (15, 33, 17, 38, 0, then 0, 38, 7, 22, 37, then 7, 38,
0, 21, 23) were added for mutants of the new logic and read 2.0000 on the
RTL of c048b6e. ``make test`` at commit d11a352 passed (bench 16 of 16, 36.9
s of simulation beside other runs). ``make mutants`` at d11a352 passed at
the bar: 27 of 30 (90%) and 14 of 20 in control (70%, at least 70). Five
control mutants in the new logic survive:

* ``'!slot_pending' stuck at 0`` in ``choice_admit`` (one of the behind
  entries never admitted),
* ``'!shrink' stuck at 1`` in the queue's ``steady`` (a full flag one cycle
  late when a full queue shrinks),
* ``'!same_bank' inverted`` in ``yield``,
* ``take_ok[0] stuck at 0`` and ``own_go[0] stuck at 1`` in ``take_ok``.

Scratch copies of the first three, and of ``take_ok`` with one of its two
bits stuck at 0 (for either entry of stream 0, and for the third entry of
stream 1), were built by hand and run on 1,800 random skew sets (seeds 100
to 199 of ``model/skew_sweep.py``). None missed 1.95 copies per cycle, and
neither did the first three on 16 runs of shared-stream and back-to-back
traffic. With both bits of ``take_ok[0]`` stuck, three of 707 sets missed,
and one of them (15, 33, 17, 38, 0) is in the bench now. So one entry
behind a head can stand in for the other in every set tried, and no test
was found that catches these five.

Sweep
-----

``model/skew_sweep.py`` writes 18 bursts of 2,600 symbols at random skews
(one of 0 and one of 38), each judged as above. On the RTL of c048b6e,
seeds 100 to 299 (3,600 bursts, each started once the last had left) and
seeds 300 to 307 (144 bursts back to back) all read 2.0000 copies per
cycle, and every output matched the model. This is a sample of the skew
sets, not all of them. The shared-stream traffic of the ``sf5`` run, in
six bursts at SF 5 and six at SF 2 for each of 8 seeds, was written by a
scratch variant of the same generator, not kept in the repository, and
read 2.0000 in all 96 windows on the RTL of c048b6e.

Layout
------

The repair adds 765 um2 of cells after the scan swap (16,303 against 15,538
in run r35), so the floorplan's sizing at 50% would give a 272.16 um square,
past the locked outline. The floorplan now keeps the locked 267.84 um
square (commit 929893d), and the L is 51.2% full of cells and SRAMs at
sizing.

Run r36 (RTL of c048b6e, flow of 929893d, clean checkout, empty build
folder, 8 threads, ``make grt``) ran synthesis, floorplan and placement. Before placement's
timing repair the issue stage misses setup by far more than run r35 did::

   r35:    0* | ... |  -65.438 |   -82013.6 |    -6532.7 |    291 | u_ingest.ds_weight\[2\]$_DFF_P_/D
   r36:    0* | ... | -462.384 |  -230915.5 |  -286881.1 |   1305 | u_combiner.bank_address\[60\]$_DF

Placement's repair (40 minutes) took the worst slack only to -334.6 ps,
with 1,182 endpoints still missing::

   final |  12 | 1549 |  51 |  6 |  79 | +0.0% | -334.559 | -208330.5 | -116289.0 | 1182 | u_combiner.u_release.newest\[3\]$

The run was stopped at the start of the clock stage. The worst path, read with OpenSTA on ``3_5_place_dp.odb`` at SS with
placement parasitics and ideal clocks, starts at a queue's ``not_empty``,
runs through the choice of head or incoming copy, the compare of an entry
behind one head with the other head's bank, the head and behind-entry
decision and the lane's operation select, and ends at a bank address, with
1,364.7 ps of arrival and -423.1 ps of slack. The other endpoints that miss
are all behind the same decision: bank enable and write (-360 ps), the
queues' registers (-286 ps) and the release's newest index, stream fronts,
entry state and forced mask (-272 to -419 ps). In run r35 the decision ended
about 400 ps earlier.

So the repair holds the throughput but, as written, slows the clock, which
the repair must not do. The decision has to be restructured before the
layout can go on.

A scratch restructure, not committed, wrote each entry's issue as an AND of
its case (only the first head issues, only the second, neither) and terms
ready before the heads' decision, drove the bank address and enable by
AND-OR selects from those terms instead of the lane's operation
multiplexer, and compared with the other head for both of its choices,
picked late. Its per-cycle issue, pops and bank controls equalled those of
c048b6e on eleven runs. Synthesised and placed the same way, it read
-524.5 ps before placement's repair, against -462.4 ps here, so that
rewrite alone does not shorten the path. The release's inputs (the newest
index, stream fronts and entry state) still follow the lane's operation
multiplexer in both, and the decision itself waits for the heads' checks.
The next attempt should move work off that cycle, for instance by choosing
the entries behind each head a cycle ahead, and must keep the accumulate
latency of 6 cycles.

The reset check (Icarus) did not compile the RTL of c048b6e, since two
selects used a variable index into the arrays of entries. Commit 0d5f928
writes them with constant indices. Its per-cycle issue, pops and bank
controls equal those of c048b6e on the ``sf5``, ``forward``, ``workload``
and ``windows`` runs, so the figures above hold for it.

Not run
-------

Clock tree, global and detailed routing, sign-off and the hand-off views
were not run on this RTL. The SRAM figures are estimates.
