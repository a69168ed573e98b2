R08 Closure run from a clean checkout
=====================================

Run R08 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``2eb2dc7`` with an empty ``build/``, every stage on 8 threads. It carries
the RC table refitted on run R06, the stage margins as platform defaults and
the tracing stage-margin check. The design and the flow hooks are those of
run R06. Before it, we read the two own-check misses of R06 on R06's
databases and tried a fix for each physical cause that we found. This record
gives that diagnosis, the attempts that did not land, and the run.

Stage margins on R06's databases
--------------------------------

The check now traces the 20 worst final endpoints of each clock back through
the synthesis, placement, clock-tree and global-route databases. On R06 it
gave (slack in ps, SS, one corner loaded)::

   INFO trace ctl_clk  1109.7  985.9  857.2  868.7  875.4  candidates.fifo/read_pointer[2]$_SDFFE_PP0P_/D
   INFO trace ctl_clk  1165.1 1097.3  921.3  922.2  925.8  commands.fifo/gen_entry[7].entry_gate.gate/ENA
   INFO trace ctl_clk  1115.9  989.9  983.4  975.8  978.1  cmd_ready
   INFO trace ctl_clk synthesis to placement: traced endpoints lost -5.3 / 67.8 / 126.0 ps (least / median / most), stage worst at candidates.fifo/read_pointer[2]$_SDFFE_PP0P_/D among them
   INFO trace ctl_clk placement to cts: traced endpoints lost 6.5 / 165.8 / 250.0 ps (least / median / most), stage worst at candidates.fifo/read_pointer[2]$_SDFFE_PP0P_/D among them
   INFO trace core_clk    57.5   24.5   -6.5   -5.3   -0.5  correlation.squares/im_high_low[29]$_DFF_P_/D
   INFO trace core_clk    53.7   33.8  -10.8   -8.5    5.2  correlation.squares/im_high_high[30]$_DFF_P_/D
   INFO trace core_clk placement to cts: traced endpoints lost 8.5 / 46.6 / 293.5 ps (least / median / most), stage worst at correlation.tiles.memory[2].spectrum_memory/macro/addr_in[3] elsewhere

Every ``ctl_clk`` loss is on the stream paths, and both losses are one group
of paths degrading, not the worst path moving: the same endpoint is worst
from placement to the end.

From synthesis to placement the worst ``ctl_clk`` endpoint is the candidate
FIFO's read pointer, on the path from ``cand_ready``. The placer put the
FIFO's read side at (77.5, 97.2) um, beside its storage and 65 um east of
the pin, behind the spectrum SRAM column. The path crosses that distance on
one buffered net (18.3 fF, 120.8 ps of slew), and the endpoint loses 123.8
ps. The command FIFO's entry gates lose 68 ps although the whole FIFO lies in
the ctl band, because it spans 71 um of the band's height (y from 48 to 119
um) and ``cmd_valid`` reaches all of it::

   6   18.3  120.8   61.1 1237.8 ^ candidates.fifo/place13342/Y (BUFx2_ASAP7_75t_L)
               148.3   31.0 1268.8 ^ candidates.fifo/_2624_/A (INVx1_ASAP7_75t_SL)

From placement to the clock tree the same path takes a hold buffer at the
pin, which the clock-tree stage's hold repair added for ``cand_valid`` at FF
(it leaves that endpoint 40.8 ps of hold slack), and its capture clock
arrives 46.6 ps before the reference register of the stream budgets. That
reference is the register nearest the mean ``ctl_clk`` arrival, a command
FIFO entry behind its clock gate at 211.3 ps, while the tree reaches the
ungated registers through two delay buffers at 164.7 ps. At FF the order
turns over (113 against 94 ps), so the two branches cannot be matched at
both corners::

   1    1.1   16.1    2.4 1313.7 v cand_ready (in)
                16.1    0.0 1313.7 v hold20911/A (HB4xp67_ASAP7_75t_R)
   1    0.6   32.0  104.1 1417.8 v hold20911/Y (HB4xp67_ASAP7_75t_R)

The hold repair is free to spend 104.1 ps of setup there, since the path
keeps more than 850 ps. That is the repair leaving alone paths with hundreds
of ps to spare, and it is what remains of the placement-to-tree loss.

For ``core_clk`` the check passes, but setup closes only in the ECO. The
power unit's squarer paths (``value_im`` to ``im_*``) reach only +53.7 ps at
synthesis with ideal wires, below the placement margin of 70 ps, so
placement repair (sizing, buffering, Vt swaps) cannot reach its margin
without restructuring logic of the frozen RTL. It stops at +19.7 ps. The
tree then clocks the squarer's capture registers early (-122.8 ps before
repair), repair brings the worst path to about -1 ps, and hold repair with
legalization leaves -4.9 ps.

Attempts that did not land
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Attempt
     - Result
     - Decision
   * - The ctl_clk halves of both stream FIFOs in a placement region over
       the ctl band (826 cells, 240 um2), on R06's placement inputs
     - Global placement diverged twice (GPL-0307). The placer counted
       3,419.4 um2 of fixed cells against the region's 1,717 um2 and set its
       density to -0.12, with the box ending at the SRAM halo as well as at
       the column
     - Dropped. No placement region is used, and the ``ctl_clk`` row stays
       pending with its cause
   * - Useful skew in the clock-tree stage, with the ECO's procedure and
       target of 5 ps, after setup repair, on R06's placed database
     - One register was failing after repair and got 6.1 ps. The stage
       ended at -4.9 ps as before (TNS -4.9 against -6.7 ps), because the
       remaining loss comes from hold repair and legalization after it
     - Dropped. The ECO keeps the useful skew

The placer's lines for the region::

   [INFO GPL-0015] Region area:                  1717.028 um^2
   [INFO GPL-0017] Fixed instances area:         3419.418 um^2
   [INFO GPL-0019] Utilization:                   -12.460 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The check fails on a bad input. With R03's synthesis database in place of
R06's, it stops before timing anything::

   FAIL stage_margins: 3_place.odb has 351 registers that 1_synth.odb lacks, such as axi/_12448_, so the two are not from one run

RC correlation, third attempt
-----------------------------

The first two attempts fitted the table on routed lengths (25.4% on R03)
and on global-route geometry (37.2% on R03, 38.9% on R06), and the kit's
own table gave 37.6% on R03. For the third, ``scripts/rc_decompose.tcl``
split each net's error into its parts on R06's routed database, with the
same nets (6,226 over 20 um) and the same delay measure as the check. Each
figure is estimated over extracted:

.. list-table::
   :header-rows: 1

   * - Ratio
     - 10th
     - 50th
     - 90th
   * - Wire delay (the check's measure)
     - 0.687
     - 0.948
     - 1.213
   * - Path resistance, driver to worst load
     - 0.880
     - 1.009
     - 1.217
   * - Effective capacitance (Elmore delay over path R)
     - 0.670
     - 0.936
     - 1.121
   * - Guide length over routed length
     - 0.936
     - 0.990
     - 1.010
   * - Layer mix, R per um
     - 0.978
     - 0.998
     - 1.048
   * - Layer mix, C per um
     - 0.966
     - 1.000
     - 1.006
   * - Via count
     - 0.493
     - 0.714
     - 1.000
   * - Total wire capacitance
     - 0.786
     - 0.956
     - 1.233
   * - Total wire resistance
     - 1.000
     - 1.147
     - 1.335
   * - Load-pin share of the delay
     - 0.949
     - 1.069
     - 1.550

Of the variance of the log Elmore error, 77.1% comes from the effective
capacitance and 22.9% from path resistance. Length, layer mix and the
measure itself each correlate with the error at under 0.08. The guides are
not stale: the 304 nets that the ECO routed again all have guides, and 99%
of their wire lies inside them at the median. Both sides are reduced the
same way (OpenSTA's Elmore delay with coupling grounded at full value),
and they agree with our own Elmore sums to within 1 to 3%.

The largest part is coupling. It is 52% of a net's extracted wire
capacitance at the median (35 to 72% from the 10th to the 90th percentile),
and it follows each net's neighbours, which one value per layer cannot
carry. Nets that run more than 90% on one layer have no length or layer
error, yet their capacitance per um spreads from 0.112 to 0.231 fF/um on M5
(10th to 90th percentile), and only 31% lie within 10% of their layer's
median. Even with the best value on each layer and exact resistance, at
most 50% of the single-layer nets could fall within 10%. The global-route
estimate has no coupling model, so the target is out of reach of a
per-layer table.

The decomposition found one fault of our own. ``set_layer_rc`` also writes a
cut's resistance into the database, and OpenRCX reads via resistance from
there, since the kit's extraction rules have no via model. Each fit had so
read back the previous table's via values (V1: 17.2 ohm in the kit, 17.50
from R03's table, 17.78 from a refit on R06). The fit now sets the kit's via
values before it extracts, and the table leaves the cuts alone, so the
estimate and the extraction share the kit's vias.

.. list-table::
   :header-rows: 1

   * - R06 routed database
     - Within 10%
     - Estimated over extracted, 10th / 50th / 90th
     - Global-route WNS against extracted
   * - Table fitted on R03
     - 38.9%
     - 0.696 / 0.953 / 1.219
     - 8.0 ps core_clk, 6.1 ps ctl_clk
   * - Refit on R06, kit vias (now the flow's table)
     - 39.3%
     - 0.686 / 0.942 / 1.206
     - 8.2 ps core_clk, 4.8 ps ctl_clk
   * - Refit weighting each net by its relative error (trial)
     - 33.0%
     - 0.622 / 0.876 / 1.121
     - 4.1 ps core_clk, 1.0 ps ctl_clk

On R08's own routed database the breakdown gives the same picture: the
effective capacitance carries 78.9% of the variance of the log Elmore error
and path resistance 21.1%, and the guide length is 0.991 of the routed
length at the median.

The check fails on a bad input. With every capacitance of the table doubled::

   FAIL rc_wire_delay: 10.0% of 6226 nets over 20 um within 10% of extracted, 90% needed
   FAIL rc_wns core_clk: global route -307.7 ps, extracted -0.5 ps, difference -307.2 ps, limit 20 ps

The run
-------

R08 took 2 hours 32 minutes, with run R07, a trial of CI and the experiments
above beside it on the machine. The new RC table changed the placement
estimates, so placement and the tree came out differently from R06. The
squarer paths lost more at the tree, and the routed database missed by 21.3
ps on 10 endpoints, where R06 had missed by 0.5 ps on one. The ECO clocked
seven capture registers of the squarer later (by 26.3, 15.5 and 12.4 ps on
three leaves), added 186 hold buffers and routed 431 nets again, and its
second round mended three slew limits::

   eco: worst setup -21.3 ps, worst hold 2.4 ps, 229 slew and capacitance violations
   eco: 4 registers on clknet_leaf_41_core_clk_regs clocked later for 26.3 ps
   eco: worst setup 1.3 ps, worst hold 5.7 ps, 3 slew and capacitance violations

.. list-table::
   :header-rows: 1

   * - Stage (``core_clk`` WNS / TNS, ps)
     - R06
     - R08
   * - Placement
     - +19.7 / 0
     - +6.1 / 0
   * - Clock tree (flow, both corners)
     - -4.9 / -6.7
     - -18.4 / -95.7
   * - Routed, extracted
     - -0.5 / -0.5
     - -21.3 / -84.7
   * - After the ECO (flow)
     - +0.7 / 0
     - +1.3 / 0
   * - Sign-off, worst of both modes and three corners
     - +1.7
     - +0.7 (``m_axi_awready`` to an AW address register)
   * - Sign-off hold, worst
     - +7.6
     - +8.3 (``scan_in[7]`` at FF)

The sign-off command gave SIGNOFF PASS (27 passed). Port skew at the
``core_clk`` port registers was 43.0 ps at SS against 50, and the worst
clock-pin slew 55.5 ps at TT against 60. The IR drop was 14.5 mV on VSS
(2.07% of the 0.7 V the check uses, 2.30% of 0.63 V) and 13.8 mV on VDD,
power 95.9 mW at TT, cell area 12,001.9 um2 and wire length 485,628 um.
``runs/signoff.csv`` was written by this run.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift through all 16 chains
     - pass, 775 to 776 flops, 1,032 shift cycles
   * - Four-state reset simulation
     - pass
   * - SLVT share
     - 19.7% of 84,105 cells (at most 35%)
   * - Floorplan and scan targets
     - pass
   * - Stage margins, ``core_clk``
     - pass: 47.6, 43.7, -13.6 and -2.7 ps lost against 100, 70, 30 and 20
   * - Stage margins, ``ctl_clk``
     - FAIL: 94.2 ps lost from synthesis to placement (margin 100, met),
       161.9 ps from placement to the tree (margin 70), -1.1 and -0.4 ps
       after it, with +834.7 ps of slack left
   * - RC correlation
     - FAIL: 38.8% of 6,272 nets within 10% (0.695 / 0.949 / 1.221);
       global-route WNS within 2.7 ps on ``core_clk`` and 2.1 ps on
       ``ctl_clk`` (pass)

The trace shows the ``ctl_clk`` loss at the tree on every one of the 20
worst endpoints (129.8 to 263.4 ps), and the worst endpoint stays the same
from the tree to the end: the enable of a command FIFO entry's clock gate,
on the path from ``cmd_valid``. It lost 263.4 ps there, in two parts. The
gate's clock pin lies upstream of its entry's leaves, at 70.9 ps, while the
stream budgets count from the reference register at 212.9 ps, a command
FIFO entry behind such a gate, so the check sees the gate's clock 142 ps
early. The clock-tree stage's hold repair also put a delay cell on
``cmd_valid`` (102.9 ps at SS), as it did on ``cand_ready`` in R06::

   1    1.1   16.1    2.4 1315.3 v cmd_valid (in)
                16.1    0.0 1315.3 v hold20991/A (HB4xp67_ASAP7_75t_R)
   1    0.5   30.8  102.9 1418.2 v hold20991/Y (HB4xp67_ASAP7_75t_R)
                15.6    0.6 2570.9 ^ commands.fifo/gen_entry[7].entry_gate.gate/CLK (ICGx1_ASAP7_75t_R)

Neither part is a placement fault. The first belongs to a clock gate whose
enable comes from a port within the cycle, and only an RTL change (the gate
enabled from a register) would remove it. We did not make that change to
the frozen RTL, since the path keeps 834.7 ps. From synthesis to
placement the candidate FIFO's read pointer again lost most (113.1 ps), but
the stage's worst slack fell by 94.2 ps only, within the margin. For
``core_clk`` the worst endpoints are the squarer's at every stage, and the
tree cost them 41.7 to 62.2 ps (least to median).

Both misses stay in ``signoff/pending``. ``make views`` was run on this
database from the release checkout (run R09). Not checked here: the views
against a top level, and ATPG.

