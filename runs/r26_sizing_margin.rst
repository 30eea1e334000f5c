r26: margin of the sizing pass
==============================

Run r25's sign-off found 47 pins at SS over Liberty's 320 ps of slew, the
loads of two fanout buffers that the second sizing pass at global routing
had left just inside its 10% margin. To size that margin we compared, pin by
pin, the slew at SS on r25's global routes with the slew on its routed
database with sign-off's SS SPEF (a probe outside the repository, which
counts the same 47 pins as sign-off):

.. list-table::
   :header-rows: 1

   * - pins over 200 ps on global routes
     - routed against global routes
   * - 4,444
     - median 0.97, worst 1.26 (the loads of ``place14446``)
   * - loads of ``fanout33234``
     - 287.7 ps to 343.3 ps (1.19)
   * - loads of ``fanout33276``
     - 284.6 ps to 328.0 ps (1.15)

A margin of 25% puts every pin at 240 ps or less on global routes, and 240 ps
times the worst ratio is 303 ps. So the pass takes 25% (commit d8aba94).

Run r26 is ``make grt`` with that margin, from r25's build folder, so it
reran global routing alone. The pass found 94 nets over 240 ps and fixed
them::

   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0039] Resized 51 instances.
   [INFO RSZ-0038] Inserted 105 buffers in 56 nets.

The setup and hold repair after it inserted 3 buffers for setup and 4 for
hold, and the stage closed at +18.45 ps of setup and +18.01 ps of hold on
its own estimate, as in r25. It took 27 min 47 s. The same probe on r26's
global routes read a worst signal slew of 239.7 ps at SS
(``_117749_/B``), with no pin over 240 ps, where r25 had 287.7 ps.

Not run: detailed routing, the ECO and sign-off on r26. The ratio of 1.26 is
r25's and may differ on another route, so the margin is judged only when
sign-off reads the routed block.
