R10 Clock gates' lead before the tree, and the stream ports' hold delay
=======================================================================

Run R08 lost 161.9 ps of ``ctl_clk`` slack from placement to the clock tree,
against a margin of 70 ps, on the enable of a command FIFO entry's clock
gate behind ``cmd_valid``. Run R10 is the third attempt at that loss. It
tried a fix for each of its two parts, and it decided the first fix's value.

Cause
-----

Both parts were read on R08's clock-tree database, in sessions of one corner
and in the flow's session of both corners.

* The gate's clock pin lies upstream of its entry's registers, so the gate
  enable's check sees its clock a gated branch's insertion delay early:
  78.6 ps at the ``ctl_clk`` gates against a register mean of 192.4 ps at
  SS, and 268.2 against 380.5 ps at the median ``core_clk`` gate (placement
  parasitics, before derates). Ideal clocks before the tree give the gate its
  registers' arrival, so this part appeared only at the tree.
* The clock-tree stage's hold repair put an HB4 (102.9 ps at SS) on
  ``cmd_valid``, ahead of the port buffer, for the write pointer and Gray
  registers. Without it, ``write_gray[0]`` had 6.1 ps of hold slack at FF
  against the flow's margin of 10 ps, and the gate enable had 920.3 ps of
  setup slack in place of 838.1 (flow session). The enables themselves had
  131.4 ps of hold slack at FF. The repair delays the first net of a failing
  path that has a failing load, and from an input that is the port's own
  net, whose only load is the port buffer, so every cell behind the port
  took the delay.

Fixes
-----

* ``bcccaac``: until the tree is built the flow SDC sets a clock latency of
  -110 ps on every clock gate's clock pin and 0 on its gated output, so that
  synthesis and placement time each gate enable against an early clock while
  the registers behind the gate keep the ideal arrival. The clock-tree stage
  removes both before it builds the tree. On R08's placed database the
  setting moved the gate enables by 110 ps and left every register path
  alone, and with propagated clocks it would have shifted every gated
  register too (``core_clk`` -376.7 ps), which is why the tree stage removes
  it.
* ``12c9e23``: before hold repair, the clock-tree stage follows each input
  from its port buffer through cells with one load to the first net where
  some loads fail hold and some do not, and gives the failing ones delay
  cells of their own, from HB1 up, until they meet the hold margin. It takes
  only loads with more than 200 ps of setup slack. On R08's clock-tree
  database this put one HB1 behind ``commands.push`` for 1 of its 12 loads
  (worst hold slack 10.7 ps) and took the gate enable from 834.7 to 921.0 ps.
  A first version without the setup floor also put an HB2 on an
  ``m_axi_awready`` load, and ``core_clk`` missed by 42.6 ps after the stage.

The run
-------

R10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``bcccaac`` with an empty ``build/`` and 8 threads. We stopped it in global
routing, fast-forwarded the checkout to ``12c9e23``, whose only change is a
clock-tree hook, and ran ``make signoff`` again, which started from the
clock-tree stage. Worst setup slack at SS, one corner loaded, with the
parasitics the flow uses at each stage (``scripts/stage_margins.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk``
     - ``ctl_clk``
   * - Synthesis
     - +53.7
     - +1,043.8 (candidate output gate enable)
   * - Placement
     - +11.9
     - +984.4 (command FIFO entry 7 gate enable)
   * - Clock tree
     - -58.0 (squarer)
     - +914.2 (the same enable)
   * - Loss from placement to the tree
     - 69.9 against 70
     - 70.2 against 70

``cand_ready`` took its hold delay behind the port buffer (1 of 2 loads, HB1);
``cmd_valid`` needed none on this placement, and both AXI ready inputs were
left to the repair (34.4 and 32.9 ps of setup slack on their failing loads).

The ``ctl_clk`` enable lost 70.2 ps. Its check saw the gate's clock 141.3 ps
ahead of the reference register (211.2 ps late-derated, against 69.9 ps
early-derated at the gate), 31.3 ps more than the estimate of 110 ps, since
the estimate left out the 5% derates. The rest came from the last gate
before the enable, whose load grew from 1.5 to 6.3 fF at the tree (delay
+21.5 ps, setup time +13.6 ps).

The routed database missed by 31.2 ps (TNS -382.9 ps), against 21.3 ps in
R08, on the squarer. The ECO's first round clocked 27 registers on 8 leaves
later (by up to 36.2 ps) and left -5.2 ps; we stopped the run in the second
round, once R11 was set going, so R10 has no sign-off.

Decision: the estimate becomes 140 ps, the lead that the check sees with the
derates (run R11). The port step stays.
