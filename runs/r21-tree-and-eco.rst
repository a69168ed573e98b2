R21 New base: access gates in place of a buffer level, ECO in three rounds
==========================================================================

Run R21 takes run R20's placed database through the tree stage of commit
``00663c4`` (each SRAM access gate beside the buffer that drives its leaf's
parent, on that buffer's input, with a BUFx12f on the SRAM pin), routing,
the three-round timing ECO of commit ``feb558a`` and ``make signoff``, on 7
threads. Its synthesis, floorplan and placement are R20's, so the flow SDC's
estimate for the access gates before the tree was R20's -25 ps, not the
committed -100 ps.

.. image:: images/r21-final.png

Timing ECO
----------

The clock round found no early AXI port register and no register for
useful skew, so it changed nothing. The first repair round, on the routed
database's extraction, read setup -5.7 ps and hold -11.1 ps and put in 268
HB1 cells and two slew splits. Its extraction then read -29.1 ps of setup,
which the second round mended with four resized cells and four HB1::

   eco: worst setup -5.7 ps, worst hold -11.1 ps, 290 slew and capacitance violations
   eco: worst setup -29.1 ps, worst hold 5.6 ps, 0 slew and capacitance violations
   eco: worst setup 0.8 ps, worst hold 10.0 ps, 0 slew and capacitance violations
   eco: the extracted result meets the flow's margins

We have not traced the -29.1 ps: the first round's new data nets had no
wire in its session, and which of them cost the setup is not known. A
round that changes nothing still extracts again (5 minutes).

Sign-off
--------

::

   FAIL  slack        38 of 39 items passed, 176 s
           fail setup/func/SS: -0.000604 ns (at least 0), m_axi_arready to axi/request_count_q[0]$_SDFF_PP0_/D; 1 of 25979 endpoints miss, by 0.000604 ns in all
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 63.482, recorded as 95.893 (within 1.92)
   SIGNOFF FAIL celery_hsum (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels

The port skew passes again (41.6 ps against 50), and hold at sign-off is
+10.0 ps, the flow's margin. Setup misses by 0.6 ps on one endpoint. The
path runs from ``m_axi_arready`` through a hold cell on the input's stem
(``axi/hold23594``, HB1, 35.8 ps) to the AR request counter, an AXI port
register on an ungated leaf whose clock arrives late. This is the cost that
release 1.2 had on ``m_axi_awready``, now on the AR channel::

     2    1.5972    0.0147    0.0234    1.0521 ^ input193/Y (BUFx2_ASAP7_75t_L)
     1    1.1322    0.0310    0.0358    1.0879 ^ axi/hold23594/Y (HB1xp67_ASAP7_75t_R)
     3    2.0209    0.0407    0.0273    1.1152 v axi/_07509_/Y (NOR2x1_ASAP7_75t_R)

The flow's own reading of the same extraction gave +0.8 ps for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Setup, hold at sign-off
     - +1.0 ps, +8.0 ps
     - -0.6 ps, +10.0 ps
   * - Port skew at sign-off
     - 59.0 ps (fail)
     - 41.6 ps
   * - AXI port registers, largest offset from their mean at SS: after the tree, at the end
     - 33.3 ps, 36.3 ps
     - 24.8 ps, 29.6 ps
   * - ``core_clk`` spread at SS at the end
     - 96.9 ps
     - 92.2 ps
   * - Power at TT (estimate, abstract SRAM model)
     - 63.5 mW
     - 63.5 mW
   * - Cell area
     - 12,074 um2
     - 12,118 um2

The AXI port registers end within 30 ps of their mean, but through the hang
point of the SRAM gates and the tree builder's choices, not by a structure
that balances them. The AR gate's branch still carries one delay buffer
more than the others.

Our checks
----------

The flow's margins on the last extraction pass (``make signoff``'s new
``eco_margins`` result). Scan shift (16 chains) and the four-state reset
pass. SLVT share is 18.1% of 85,263 cells, and the stage margins pass on
both clocks (``core_clk`` lost 36.5, 45.7, -26.2 and 3.4 ps). RC
correlation misses as before, 38.2% of 6,348 nets within 10%, with the
global-route WNS within 3.4 ps. The floorplan and scan targets pass.
