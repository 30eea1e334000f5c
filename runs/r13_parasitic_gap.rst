r13: the flow's parasitics against sign-off's extraction
========================================================

The r11 routed database (head RTL, RTL of 3272251) failed sign-off's slack
check by one endpoint: -0.126 ps of setup at SS, from
``u_config.activation_index[0]`` to ``u_combiner.u_release.pointer[15]``.
Hold at FF passed with +0.137 ps. The flow's repair carries no setup margin
and 15 ps of hold margin, so we measured how far the flow's own view of
timing stands from sign-off's on the worst endpoints, to size both margins.

We timed the same 100 endpoints under four views, one corner a session, in
``func`` mode: the worst 100 setup endpoints at SS and the worst 100 hold
endpoints at FF as sign-off sees them. Both lists equal the first 100 of
sign-off's own endpoint slacks, and our session reads the same worst
figures as sign-off (-0.126 ps and +0.137 ps), so the reference view
matches it.

.. list-table::
   :header-rows: 1

   * - view
     - database
     - parasitics
     - libraries
   * - a (reference)
     - final
     - sign-off's extraction
     - sign-off's (RVT, LVT, SLVT, its own SEQ views, SRAM)
   * - b
     - after global routing and its repair
     - global-route estimate
     - the flow's (LVT, SLVT, SRAM)
   * - c
     - final
     - the final stage's extraction
     - the flow's
   * - d
     - after global routing and its repair
     - placement estimate, clock wires at M5
     - the flow's

The global-routing database and the final one hold the same 113,858
instances (113,842 standard cells and 16 SRAMs) once fill and taps are left
out, since antenna repair inserted no diode, and every endpoint and
startpoint of the lists is found in both. View d stands in for the clock
stage's repair: it uses that stage's estimate on the routed netlist,
because the clock-tree database lacks the 292 hold buffers and the setup
moves of global routing's repair. View a also turns on sign-off's timer
settings (recovery, removal and clock-gating checks).

Extraction and libraries
------------------------

The final stage's SPEF and sign-off's SS, TT and FF SPEFs are the same file
apart from the date line. Both run OpenRCX with the kit's
``rcx_patterns.rules``. Sign-off sets the cut resistances before it extracts
(0 on V0, 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8 and V9), and the final stage loads the platform's ``setRC.tcl``, whose
``set_layer_rc -via`` lines put the same values on V1 to V8 before
``extract_parasitics``. The cuts that only sign-off sets (V0 and V9) make no
difference to the SPEF. Via resistance is therefore not a source of the gap,
and neither are the libraries: view c equals view a exactly on all 200
paths, setup and hold. The gap lies entirely between the estimates and the
extraction.

Setup at SS
-----------

The flow's global-route estimate is slower than the extraction almost
everywhere, on both clock branches and on the data cells, because it loads
the nets more heavily. On the median endpoint it is 8.4 ps pessimistic. The
exceptions are the endpoints whose capture branch the estimate slows by
much more than the launch branch. Nine of the ten endpoints on which the
flow is optimistic by more than 1 ps are ``u_combiner.bank_address`` flops
(28 of the 100), and the largest gap, +16.4 ps on ``bank_address[18]``,
sits in one leaf feed of the register tree::

   net into clkbuf_leaf_45_core_clk_regs/A   extraction 39.11 ps   global-route estimate 52.80 ps
   capture clock of bank_address[18]         +34.4 ps               launch clock +9.2 ps

The placement estimate (view d) is optimistic on most endpoints, by 10.4 ps
on the median one and up to 71.8 ps. Its five largest gaps are
``bank_address[24]`` to ``[31]``, whose capture clock comes 62 ps late,
because the estimate puts 57.19 ps on the net from
``clkbuf_3_7__f_core_clk_regs`` to ``clkbuf_leaf_46_core_clk_regs/A``
(fanout 17, 74 fF), where the extraction has 8.23 ps.

On the worst endpoint itself the estimate's stages move by up to 6.6 ps
(the clock port's own delay), and they nearly cancel: the path reads
+0.62 ps in view b and -0.13 ps at sign-off.

Hold at FF
----------

Here the global-route estimate is optimistic on every one of the 100
endpoints, by 5.5 to 16.6 ps. It delays the launch clock more than the
capture clock (16.4 against 7.3 ps on the median endpoint), on clock
wires and buffers both, so data arrives later than at sign-off. The worst
endpoint, ``scan_in[4]`` to the SI pin of
``u_config.gen_table[0].gen_slot[5].point_x[9]``, gains 4.3 ps on the
scan-in buffer and 4.2 ps on the wire after it.

The placement estimate is optimistic on every hold endpoint as well, by
4.2 to 32.6 ps (13.8 ps on the median one). Its largest gap is the same
scan-in path, whose data arrives 25 ps later than at sign-off. The next
ones are address and write-enable pins of bank 0's SRAM at about 24 ps,
which rest on the typical-only SRAM model and are estimates. Twelve of the
100 hold endpoints are SRAM pins.

The flow's own readings
-----------------------

Global routing's repair of r11 ended at +0.022 ps of setup and 15.011 ps of
hold. The log's unit is ps (the hold column ends just above the 15 ps
margin), so the r11 record's "+22 ps" is +0.022 ps. The stage then
legalised the repaired cells (up to 8.6 um) and rerouted incrementally. On
the saved database the same estimate at one corner reads -2.225 ps of setup
at SS and 14.559 ps of hold at FF, so the stage itself loses up to 2.2 ps
of setup and 0.5 ps of hold after its repair.

.. list-table::
   :header-rows: 1

   * - view minus sign-off, on the 100 endpoints (ps)
     - median
     - 90th percentile
     - 95th percentile
     - worst
   * - setup slack, global-route estimate (b)
     - -8.43
     - +0.82
     - +1.79
     - +16.41
   * - setup slack, placement estimate (d)
     - +10.39
     - +23.59
     - +34.13
     - +71.75
   * - setup slack, final extraction and flow libraries (c)
     - 0
     - 0
     - 0
     - 0
   * - hold slack, global-route estimate (b)
     - +11.24
     - +13.54
     - +14.27
     - +16.64
   * - hold slack, placement estimate (d)
     - +13.82
     - +20.16
     - +21.05
     - +32.60
   * - hold slack, final extraction and flow libraries (c)
     - 0
     - 0
     - 0
     - 0

A positive difference means that the flow sees more slack than sign-off.

Margins
-------

Global routing's repair is the last one before sign-off, so its margins
must cover the worst difference over the 100 endpoints, not a percentile.
One endpoint fails sign-off, and the large gaps are not scattered noise but
a few clock branches (the ``bank_address`` leaves for setup, the launch
side of the ``u_config`` tables and the scan-in port for hold), so a
percentile would leave exactly those endpoints uncovered. To the worst gap
we add what the stage loses after its own repair, and round up.

The clock stage's repair is followed by global routing's, which catches
what is left, so its margins need only keep that second repair small. For
it we take the 95th percentile of view d. Its worst gaps (71.8 ps of setup,
32.6 ps of hold) come from one misestimated clock net and one port path,
which global routing's repair then reads with its own, closer estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - setup margin
     - hold margin
     - from
   * - global routing
     - 19 ps
     - 18 ps
     - worst gap of view b (16.4 and 16.6 ps) plus the loss after repair
       (2.2 and 0.5 ps)
   * - clock tree
     - 35 ps
     - 22 ps
     - 95th percentile of view d (34.1 and 21.1 ps)

The worst hold endpoint of r11 reads 16.8 ps in view b, above the 15 ps
margin in use, and 0.137 ps at sign-off. The same variables
(``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``) reach both stages' repair,
so the clock stage would need its own values.

Tool lines
----------

::

   GAP_DESIGN=.../6_final.odb GAP_SPEF=.../parasitics/SS.spef GAP_SEQ_DIR=.../liberty/... \
     GAP_CORNER=SS GAP_SIDE=max GAP_OUT=a_SS \
     openroad -no_init -no_splash -threads 1 -exit scripts/parasitic_gap.tcl
   GAP_DESIGN=.../5_1_grt.odb GAP_ENDPOINTS=a_SS.ends GAP_CORNER=SS GAP_SIDE=max GAP_OUT=b_SS ...
   GAP_DESIGN=.../6_final.odb GAP_SPEF=.../6_final.spef GAP_ENDPOINTS=a_SS.ends ... GAP_OUT=c_SS ...
   GAP_DESIGN=.../5_1_grt.odb GAP_ESTIMATE=placement GAP_ENDPOINTS=a_SS.ends ... GAP_OUT=d_SS ...
   scripts/parasitic_gap.py setup a_SS b_SS c_SS d_SS
   scripts/parasitic_gap.py hold a_FF b_FF c_FF d_FF

Hold ran the same way at FF with ``GAP_SIDE=min``. Each session took 2 to
11 minutes on one thread and at most 2.2 GB. The first two sessions
crashed (signal 11) when the script read a path after the next path
search, which frees the paths of the one before. The script now reads each
path before it searches again.

Not checked
-----------

The margins were not tried: no flow run has repaired with them, so their
cost in area and run time and whether sign-off then passes are open. Only
the 100 worst endpoints of sign-off were compared, so an endpoint outside
them with a larger gap and a small sign-off slack would be missed. The
flow's repair reads both corners in one session and the SDC as written by
the stage, while these sessions read one corner and the project's SDC.
The ``shift`` mode and the TT corner were not measured. The figures of the
twelve SRAM hold endpoints rest on the typical-only ``fakeram_256x64``
model and are estimates. Why the placement estimate puts 57 ps on one
M4/M5 clock net was not looked into.
