r20: r19's tree routed, its ECO and sign-off
============================================

r19's global-route database (RTL of 3272251, flow of commit 859e47d) was
routed in detail, given its final stage and ECO, and signed off as a whole
with ``make signoff SIGNOFF_ARGS=--record``, the same commit throughout.

Detailed routing
----------------

Detailed routing ran 2 hours 7 minutes on 8 threads, with a peak of
40.1 GB. The violations fell from 30,771 after the first pass to 158 after
the fourth, 23 after the fifth and sixth and none after the seventh::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The final stage renamed the nets that the clock stage names like an
instance, and sign-off's extraction of the final database passed 3 of 3 in
632 seconds.

ECO
---

On sign-off's parasitics, one session a corner, the final database had no
setup miss at SS (+23.70 ps) and no hold miss at FF (+4.91 ps), so the ECO
changed nothing and sign-off judged the final database under
``signoff/dmap.toml``. The fast session listed twelve pins over Liberty's
slew limit, which the ECO does not repair without buffers::

   _133190_/B                            320.00  326.11   -6.11 (VIOLATED)

Sign-off
--------

The whole run took 50 minutes on 10 jobs::

   FAIL  electrical   11 of 13 items passed, 863 s
         fail slew/func/FF: 12 pins over; worst _133190_/B 0.3261 ns (at most 0.32), ...
   OPEN  clocks       14 of 16 items passed, 1660 s
         fail slew/func/TT: 76.61 ps (at most 60), u_config.gen_table[1].gen_slot[8].point_x[1]$_DFF_P_/CLK; 12 of 16006 pins over
   SIGNOFF FAIL dmap (not signed off): 26 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Grid, LVS, IR (1.87% on the worst rail), routing, DRC, slack, power,
mutants and the rest passed. ``clocks`` is open, since its slew item is in
the pending list.

The electrical failure is one net. ``place14389``, a BUFx10 from placement
repair, drives 72 loads within 31 um by 18 um of the configuration strip.
Its output slew is 17 to 21 ps, but the extracted net adds 104 ps of wire
delay and 326 ps of slew at its far loads at FF, against Liberty's 320 ps.
The global routes of the same net gave 44 ps, so the flow's repair never saw
it. Making the driver SLVT, the only repair that keeps every wire, brought
it to 323.6 ps, which is not enough. The flow now splits signal nets of more
than 48 loads at global routing (run r22). r19's global-route database has 112
such signal nets, this one among them.

Clock targets
-------------

The project's checks on the same database, with sign-off's SPEF of each
corner:

.. list-table::
   :header-rows: 1

   * - figure
     - r19, global routes, SS
     - r20 routed, SS
     - r20 routed, FF
   * - insertion (ps)
     - 398.0
     - 378.2
     - 267.5
   * - skew (ps)
     - 81.0
     - 76.4
     - 67.1
   * - ``core_clk`` pins over 60 ps, func and shift
     - 65
     - 34, worst 92.2 ps at ``clock_split_1_1/A``
     - 22, worst 91.1 ps
   * - ``apb_clk`` pins over 60 ps
     - 7
     - 0
     - 0

Skew now meets its target at both corners, and insertion at SS is 28 ps over.
The extraction reads most clock nets faster than the global routes did:
carrier 7's leaf net fell from 80.3 to 68.7 ps. Some read slower: the leaf
net of the configuration table's slot 8 point registers rose from 67.3 to
81.5 ps (21% more), and ``clock_split_1_1``'s input from 90.7 to 92.2 ps.
Run r22 lowered the slew step's limit to 48 ps to cover that gap, which
made the tree worse, and run r23 went back to 55 ps.

The reset check and the scan shift through all eight chains passed.

Hand-off on r20
---------------

``make clock-report RUN=r20`` wrote *Clock arrival at the SRAMs and port
registers* and failed on the insertion at SS, as it should. ``make
timing-notes RUN=r20`` gave a worst read-cycle slack of 412.7 ps at SS
(bank 13) and a worst SRAM input hold of 12.3 ps at FF (address of bank 3).
``make views`` ran, and ``make check-views`` passed at a tolerance of 10 ps,
with its trial top at +132.0 ps of setup at SS and +18.4 ps of hold at FF::

   VIEWS CHECK PASS: tolerance 10 ps
   TRIAL TOP PASS at SS
   TRIAL TOP PASS at FF
