R01 trial synthesis and the choice of LANES
===========================================

The first synthesis ran on the full RTL at LANES 6, with the flow's
settings of that commit (hierarchical synthesis, ``-noabc``, no adder map,
RVT, LVT and SLVT, a 900 ps ABC target from the 100 ps synthesis margin).
Yosys reported, from ``synth_stat.txt``::

       87752  2.1E+04 cells
   Chip area for top module '\celery_hsum': 21008.877300
     of which used for sequential elements: 3877.521840 (18.46%)

The macros account for 9,631.6 um2 of that (12 x 687.971 and 1 x 1,375.941),
so the standard cells come to about 11,377 um2. The largest modules were:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells at LANES 6
   * - ``corr_lane`` (each of 6)
     - 5,303
   * - ``power_unit``
     - 11,613
   * - ``sequencer``
     - 8,515
   * - top level (glue and strip banks 1 to 6, flattened)
     - 8,327
   * - ``axi_master``
     - 6,965
   * - ``plane_packer``
     - 5,721
   * - ``cmd_parser``
     - 2,990
   * - ``bin_window``
     - 2,478

The plan's estimate was 3,500 cells a lane and about 50,300 in all. A lane
came out at one and a half times that, and the power unit at twice its
estimate, because its two 32-bit squares are split into six 16 x 16 partial
products to fit four stages at 1 GHz.

Decision
--------

Each lane costs about 5,300 cells, so the count falls by about 10,600 from
LANES 6 to LANES 4 and rises by as much to LANES 8. LANES 4 comes nearest
the 50,000-cell target, so ``celery_pkg::LANES`` was set to 4 and the cases
regenerated. The synthesis at LANES 4 gave::

       74190  1.95E+04 cells
   Chip area for top module '\celery_hsum': 19459.635660
     of which used for sequential elements: 3637.768320 (18.69%)

That is 9,828 um2 of standard cells. SLVT cells are 16,748 of the 74,190
(22.6%) at this point.

The block stays above the customer's figure of about 50,000 cells. The
locked planned size is 100,000 cells, and the netlist is well within the 1.5
times that the size check allows. At LANES 4 the array yields 4 plane points
every K cycles, 4 per 64 cycles at full template length, which is inside the
accepted range of 4 to 8 lanes. The workload measured 98.3% of that rate
(bench run ``workload`` at LANES 4).
