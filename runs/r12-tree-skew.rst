R12 Useful skew on the built tree
=================================

Run R12 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``1c53ad6`` with 7 threads, on the build of run R11: synthesis to placement
came from R11 (a clean checkout of ``a222c06`` with an empty ``build/``), and
since nothing that those stages read differs between the two commits, the
run started from the clock-tree stage. It carries the clock gates' lead of
140 ps before the tree and the stream ports' hold delay behind the port
buffer (runs R10 and R11), and, new, the ECO's useful-skew procedure in the
clock-tree stage ahead of setup repair, with the stage margin of 30 ps as
its target and the port registers left alone.

Clock tree
----------

After the tree and before repair the worst ``core_clk`` slack was -46.2 ps
(flow, both corners). Useful skew clocked 58 registers on 19 leaves later,
for needs of up to 77.2 ps, each group behind one or two BUFx4f on its
leaf: 41 capture registers of the power unit's squarer and 17 of the
sequencer. Setup repair then reached -8.5 ps
(TNS -12.0 ps), against -35.4 ps (TNS -476.5 ps) in R11 on the same
placement without it. ``cand_ready`` took one HB1 behind its port buffer,
for 1 of its 2 loads, and both AXI ready inputs were left to the repair.
The 645 port registers (AXI, reset synchronizers, scan ends) spread from
305.9 to 380.4 ps about their mean of 348.9 ps before their trim buffers.

.. list-table::
   :header-rows: 1

   * - Stage (``core_clk`` WNS / TNS, flow, ps)
     - R08
     - R12
   * - Placement
     - +6.1 / 0
     - +16.4 / 0
   * - Clock tree (flow, both corners)
     - -18.4 / -95.7
     - -8.5 / -12.0
   * - Global route (after its repair)
     - -24.0
     - -15.4
   * - Routed, extracted
     - -21.3 / -84.7
     - -13.6 / -13.6 (one endpoint)
   * - After the ECO (flow)
     - +1.3 / 0
     - +1.0 / 0

The routed database missed on one endpoint. The ECO's first round clocked
one register later (18.6 ps, on ``clknet_leaf_42_core_clk_regs``), mended
361 slew and capacitance limits and routed 403 nets again, and its second
round found nothing to repair::

   eco: worst setup -13.6 ps, worst hold -0.4 ps, 361 slew and capacitance violations
   eco: 1 registers on clknet_leaf_42_core_clk_regs clocked later for 18.6 ps
   eco: worst setup 1.0 ps, worst hold 7.6 ps, 0 slew and capacitance violations
   eco: nothing to repair, the routed database is kept

Sign-off and own checks
-----------------------

The sign-off command gave SIGNOFF PASS (27 passed). Worst setup slack was
+3.2 ps (``m_axi_awready`` to an AW length register, func at SS) and worst
hold +9.0 ps (``m_axi_rdata[73]`` at FF). Port skew at the ``core_clk`` port
registers was 36.9 ps at SS against 50 (43.0 in R08), and 20.5 ps on
``ctl_clk`` against 125; the worst clock-pin slew was 51.9 ps at TT against
60. The IR drop was 14.5 mV on VSS (2.07% of the 0.7 V the check uses,
2.30% of 0.63 V) and 13.8 mV on VDD, power 95.8 mW at TT, cell area
11,971.1 um2 and wire length 486,769 um. ``runs/signoff.csv`` was written
by this run. The AXI port registers lie within 22.7 ps of their own mean at
SS on the ECO database (flow's final report; 49.7 ps in R08), inside the
plan's 30 ps.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift through all 16 chains
     - pass
   * - Four-state reset simulation
     - pass
   * - SLVT share
     - 19.3% of 83,874 cells (at most 35%); 61,137 RVT, 6,555 LVT
   * - Floorplan and scan targets
     - pass
   * - Stage margins, ``core_clk``
     - pass: 37.3, 43.8, -12.0 and -1.8 ps lost against 100, 70, 30 and 20
   * - Stage margins, ``ctl_clk``
     - pass: 61.1, 38.0, -1.6 and -0.2 ps lost against 100, 70, 30 and 20
   * - RC correlation
     - FAIL: 38.4% of 6,173 nets within 10% (0.699 / 0.953 / 1.231);
       global-route WNS within 1.8 ps on ``core_clk`` and 0.9 ps on
       ``ctl_clk`` (pass)

The trace of the 20 worst final endpoints shows how the losses fell. On
``ctl_clk`` the worst endpoint is the same gate enable from placement on, and
it lost 72.4 ps from synthesis to placement (the estimate is in both), 38.0
ps at the tree and nothing after it::

   INFO trace ctl_clk    1025.1   952.7   914.7   916.3   916.5  commands.fifo/gen_entry[7].entry_gate.gate/ENA
   INFO trace ctl_clk placement to cts: traced endpoints lost -2.3 / 35.7 / 168.1 ps (least / median / most), stage worst at commands.fifo/gen_entry[7].entry_gate.gate/ENA among them

The endpoint that lost 168.1 ps at the tree is a command FIFO word register
(1,221.3 to 1,053.2 ps), which keeps more than 1 ns; we did not read its
path. On ``core_clk`` the worst endpoint at every stage from the tree on is
the squarer's ``re_low_low[28]``; the other 19 worst final endpoints are AW
address and length registers behind ``m_axi_awready``, which lost 60 to 73
ps at the tree, and sign-off's worst setup path is one of them::

   INFO trace core_clk     69.1    16.7   -27.4   -15.4   -13.6  correlation.squares/re_low_low[28]$_DFF_P_/D
   INFO trace core_clk     99.9    99.9    38.5     4.9    -1.3  axi/m_axi_awlen[6]$_SDFFE_PP0P_/D

Both stage-margin rows now pass, so ``signoff/pending`` holds only the RC
correlation row. The layout picture ``runs/images/r12-final.png`` is drawn
from this run's ECO database with ``scripts/layout_picture.py``.
