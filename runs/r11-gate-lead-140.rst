R11 Clock gates' lead of 140 ps
===============================

Run R11 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``a222c06`` with an empty ``build/`` and 7 threads: the flow of run R10 with
the clock gates' lead before the tree set to 140 ps, the lead that R10's
check saw with the derates. Before the clock-tree stage began we
fast-forwarded the checkout to ``955bd51``, whose changes to the flow are a
comment of the clock-tree hook and the plan, so the stages from the tree on
ran the hook as committed there.

Worst setup slack at SS, one corner loaded, with the parasitics the flow
uses at each stage (``scripts/stage_margins.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk``
     - ``ctl_clk``
   * - Synthesis
     - +53.7
     - +1,013.8 (candidate output gate enable)
   * - Placement
     - +16.4
     - +952.7 (command FIFO entry 7 gate enable)
   * - Clock tree
     - -63.9 (squarer)
     - +914.7 (the same enable)
   * - Loss from synthesis to placement
     - 37.3 against 100
     - 61.1 against 100
   * - Loss from placement to the tree
     - 80.3 against 70 (miss)
     - 38.0 against 70

The ``ctl_clk`` loss at the tree fell from 161.9 ps (R08) to 38.0 ps. On the
worst enable the estimate now matches the tree within 1 ps (the check sees
the gate's clock 141.0 ps ahead of the reference register). What is left is
the last gate before the enable, whose load grows from 1.5 to 5.9 fF at the
tree (delay +20.5 ps, setup time +13.2 ps). The path at placement and on the
tree::

   placement
     2    1.5   45.0   17.4 1268.4 ^ commands.fifo/_2669_/Y (NOR2x1_ASAP7_75t_SL)
                      -140.0 2360.0   clock network delay (ideal)
                             952.7   slack (MET)
   tree
   10    8.3   19.0   36.9  208.6 ^ clkbuf_3_0_0_commands.fifo/gen_entry[7].entry_clk/Y (BUFx12f_ASAP7_75t_R)
                19.6    1.9  210.6 ^ commands.fifo/gen_entry[7].word[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     1100.0 1310.6 ^ input external delay
     2    5.9   83.1   37.9 1500.1 ^ commands.fifo/_2669_/Y (NOR2x1_ASAP7_75t_SL)
                15.6    0.5 2569.6 ^ commands.fifo/gen_entry[7].entry_gate.gate/CLK (ICGx1_ASAP7_75t_R)
                      -77.0 2417.6   library setup time
                             914.7   slack (MET)

In R08 the same enable had taken the HB4 on ``cmd_valid`` and ended at
834.7 ps on the tree; here no delay cell was needed on ``cmd_valid``, and
``cand_ready`` took one HB1 behind its port buffer for 1 of 2 loads.

``core_clk`` now lost 80.3 ps at the tree, on the squarer's capture
registers, which sit on early leaves. The flow's own figure after the
clock-tree stage was -35.4 ps (TNS -476.5 ps) against -18.4 ps in R08, and
-33.1 ps in R10. The clock-tree stage had no way to give those registers
their clock later: useful skew ran only in the ECO. We stopped R11 in
detailed routing (global-route repair had ended at -41.7 ps) and moved the
ECO's useful skew into the clock-tree stage, ahead of setup repair (run
R12), on R11's placement.
