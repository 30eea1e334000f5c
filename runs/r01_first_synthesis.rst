r01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL, with two LLR lanes, used the flow's
settings (slow corner, LVT and SLVT, ``SYNTH_ARGS = -noabc``, no adder map)
with ``SYNTH_HIERARCHICAL = 1`` so that the cells could be counted per unit.
It first stopped because the constant tables are read as ROMs of up to
16 kbit, above the flow's ``SYNTH_MEMORY_MAX_BITS`` of 4,096::

   - Largest single memory instance: 16384 bits (module dmap_config_rotation$dmap.u_config.u_rotation)
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

With the limit at 32,768 it finished in 15 minutes with 202,004 cells and
37,700 um2, of which 11,008 um2 are the 16 SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``dmap_llr_lane`` 0
     - 64,356
   * - ``dmap_llr_lane`` 1
     - 65,466
   * - ``dmap_ingest``
     - 25,795
   * - ``dmap_config``
     - 13,772
   * - ``dmap_combiner`` (without the release)
     - 13,124
   * - ``dmap_release``
     - 9,137
   * - ``dmap_output``
     - 6,981
   * - ``dmap_apb``
     - 3,341
   * - whole block
     - 202,004

Every unit is above its budget in the architecture plan, the lanes by a
factor of three. The arithmetic of a lane (two reciprocal products, twelve
CORDIC steps, eight sums of two squares and five gain products, each a
carry-save tree of XNOR and MAJ cells) and its 4,700 pipeline flops are most
of it. Two lanes also break the size limit of 1.5 times the specification's
100,000 cells.

``LLR_LANES`` was therefore set to 1, the value nearest the planned 50,000
placed cells. The flat synthesis with one lane (flow run of r02) gave
106,556 cells and 25,268 um2 in 9 minutes. The output then carries one symbol
per cycle, and the throughput goal is measured against that peak.

Not done here: a synthesis of three lanes, which would only move further from
the planned size.
