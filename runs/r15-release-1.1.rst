R15 Release 1.1 build with spare cells
======================================

Run R15 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``66126a3`` with an empty ``build/``, every stage on 7 threads (the
Makefile's default). It carries the spare-cell groups with the fixes that
run R14 called for, the final report's grid analysis at the bump sites and
the ECO's hold repair to the flow's margin. It took 2 hours 5 minutes to the
end of our own checks, with experiments and CI beside it for part of that
time. ``make views`` then ran on its ECO database.

The sign-off command gave SIGNOFF PASS::

   PASS  slack        39 of 39 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 536 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  rtl          7 of 7 items passed, 1028 s
   SIGNOFF PASS celery_hsum: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable, because the checkout stood away from the
locked limits. Scan shift through all 16 chains and the four-state reset
simulation passed, as did the SLVT share (19.2% of 85,795 cells) and the
floorplan and scan targets. ``make metrics`` failed twice. RC correlation
missed as before (38.7% of 6,202 nets within 10%; global-route WNS within
11.7 ps on ``core_clk`` and 3.3 ps on ``ctl_clk``, which pass). The stage
margin script stopped before measuring::

   FAIL stage_margins: 3_place.odb has 118 registers that 1_synth.odb lacks, such as spare_04_flop_0, so the two are not from one run

Its test that each stage holds only the registers of the stage before it
counted the spare flops as registers from another run. The script now
leaves out flops whose clock pin is driven by a tie cell (``fd739f7``).
Run on R15's databases, it passes on both clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Synthesis to placement
     - Placement to tree
     - Tree to global route
     - Global route to routed
   * - ``core_clk``
     - 37.7 (53.7 to 16.0)
     - 43.2 (16.0 to -27.2)
     - -10.3 (-27.2 to -16.9)
     - -11.7 (-16.9 to -5.2)
   * - ``ctl_clk``
     - 58.9
     - 38.5
     - -1.1
     - -3.1
   * - Margin
     - 100
     - 70
     - 30
     - 20

Spare cells
-----------

The hook placed the same 59 groups as in R14 (1,121 cells, 132.5 um2), now
with their supplies connected and the tie nets named apart from the tie
cells. The sign-off command judged them without an entry of ours:
``structure`` found no unread input, constant output or badly driven net
beyond those listed before (the spare outputs are open and are not counted),
``equiv`` and ``rtl`` proved the final netlist against the synthesized one
and the RTL, ``gatesim`` passed on the final netlist, ``grid`` found every
supply pin on its net, and ``parasitics`` found every tie net extracted. The
layout picture ``runs/images/r15-final.png`` marks the groups in black.

Against run R13, which had no spare cells (SS, ps, flow reports unless
sign-off is named):

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - Placed setup ``core_clk``
     - +16.4
     - +16.0
   * - After the tree, setup / hold SS / hold FF (``core_clk``)
     - -8.5 / +15.4 / -4.0
     - -8.6 / -12.4 / -10.3
   * - Global route, setup / hold
     - -15.4 / +6.7
     - -16.9 / +7.9
   * - Routed, setup / hold FF
     - -13.6 / -2.8
     - -5.2 / -4.7
   * - After the ECO (flow), setup / hold FF
     - +1.0 / +4.9
     - +1.7 / +2.5
   * - Sign-off setup / hold
     - +3.2 / +9.0
     - +2.1 / +3.2
   * - Utilization after placement / after the ECO
     - 56.0% / 59.1%
     - 56.3% / 59.7%
   * - Standard-cell area at sign-off (um2)
     - 11,971.1
     - 12,182.6
   * - Global-route / routed wire length (um)
     - 625,056 / 486,357
     - 625,775 / 485,989
   * - Sign-off wire length (um)
     - 486,769
     - 486,404
   * - Power at TT, sign-off workload (mW)
     - 95.8
     - 95.9
   * - Port skew / clock slew (sign-off)
     - 36.9 / 51.9
     - 41.5 / 52.4

The spares cost 211.5 um2 of cell area at sign-off, of which 132.5 um2 are
the groups themselves and the rest repair and hold cells, 0.6 points of
utilization and 0.1 mW. Wire length and the placed and global-route slack
moved by less than the run-to-run spread of earlier runs. The routed
database missed on two endpoints by 5.2 ps, and the ECO closed them.

Worst paths and the ECO
-----------------------

Sign-off's worst setup path is again ``m_axi_awready`` to
``axi/m_axi_awlen[6]`` (+2.1 ps), read in run R14. Its worst hold path is a
scan shift path at FF, ``axi/m_axi_wdata[145]`` to the SI pin of
``axi/m_axi_wdata[212]`` (+3.2 ps), whose capture clock runs through the
ECO's trim buffer ``eco_axi_trim_024216`` for the early AXI port registers.

The ECO's first round inserted 143 HB1 and met the margin on the estimated
parasitics of its own session, and the second began at::

   eco: worst setup 1.7 ps, worst hold 3.2 ps, 0 slew and capacitance violations

and inserted 19 more, but that endpoint kept +3.2 ps. We did not find why
the repair left it. (Run R17 later traced it. The 3.2 ps at the start of
the round was another scan pin, ``axi/m_axi_wdata[27]``, which the round
mended, and the endpoint above reached +3.2 ps only after the round's
routing, through a trim buffer that its hold repair saw without
parasitics.) The flow's report after the ECO reads the same +3.2 ps
(+2.5 ps in the stock report's single read of the SPEF), against the flow's
margin of 10 ps. Sign-off passes it. Before R14's change the ECO read +7.6
ps and repaired nothing at all.

The flow's final report printed 76.5 mV (12.15%) on VDD and 74.4 mV
(11.80%) on VSS, at the bump sites with the default activity, against
sign-off's 13.8 and 14.5 mV with the workload's activity (run R14 explains
the difference).

Views
-----

``make views`` on R15's ECO database wrote the GDS, LEF, netlist, SPEF,
the Liberty view of each corner and the stand-alone SDC of each mode and
corner, in 24 minutes, and all 79 read-back checks passed, including the port comparison of
each stand-alone SDC against the source SDC at each corner. On a copy of
``celery_hsum.func.SS.sdc`` with the ``-max`` delay of ``m_axi_rdata[0]``
raised by 0.5 ps the comparison failed, as it must::

   FAIL ports_func_SS_altered: ... 4 differ by more than 0.1 ps ({m_axi_rdata[0]} arrival_max_rise +0.5000 ps; ...
   PASS altered_copy_func_SS: the comparison fails on a copy with the -max delay of m_axi_rdata[0] raised by 0.5 ps

R16: the release commit on R15's build
--------------------------------------

Release 1.1 is commit ``98b0480``. It differs from ``66126a3`` only in our
own stage-margin script, the documents, the records and
``runs/signoff.csv``, which no stage of the flow reads. Run R16 checked that
on a clean checkout of ``98b0480`` beside the locked limits, with a copy of
R15's build folder:

.. list-table::
   :header-rows: 1

   * - Run on ``98b0480``
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - Every stage up to date. SIGNOFF PASS (28 passed, the lock among
       them), a ``runs/signoff.csv`` equal to R15's line for line, scan
       shift and reset checks pass, ``make metrics`` fails on the RC
       correlation row alone, and the stage margins pass as above
   * - ``signoff run signoff/celery_hsum.toml --release``
     - SIGNOFF PASS (29 passed, the lock and the record among them)

The release bars of the sign-off command pass. The pending list holds only
our own RC correlation check, which the command does not judge, so the
release does not make the block signed off.

Not checked
-----------

The AXI port registers' own spread around their mean was not measured in
this run (sign-off's port skew, 41.5 ps, is on a reset synchronizer). R15's
own checkout stood away from the locked limits, so the lock was compared in
R16 only. The clean build with an empty folder ran on ``66126a3``, not on
the release commit itself.
