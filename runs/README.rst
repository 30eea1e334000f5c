Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the
SRAMs' 10% derate, read on the placed database with placement parasitics and
ideal clocks. Nothing was routed yet, so overflow and DRC were not measured.
Runs use 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - 0a271af, two lanes
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - 202,004 cells, 26,692 um2 of cells
   * - r02
     - ef2fb57, one lane
     - detailed placement
     - -398
     - -507
     - not read
     - not run
     - not run
     - 106,556 cells, box 267.84 um, L 50.2%
   * - r03
     - 28846c0
     - detailed placement
     - -264
     - -84.2
     - +10.6
     - not run
     - not run
     - 100,330 cells, box 261.36 um, L 51.2%
   * - r04
     - da8d760
     - detailed placement
     - -87
     - -2.8
     - +10.6
     - not run
     - not run
     - 106,830 cells (103,771 placed), box 267.84 um, L 49.4%
   * - r05
     - da8d760
     - placement with setup repair
     - -2.0
     - -0.004
     - +11.2
     - not run
     - not run
     - 103,855 placed, box 267.84 um, L 49.5%
