R22 and R23 New base from an empty build, and a designed AXI port clock
=========================================================================

Run R22 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``cb1ae86`` with an empty ``build/``, on 7 threads: the read queue's late
pop, the empty-only AW and W loads and the outline of the RTL freeze, on
top of R21's tree stage and ECO. Run R23 is the same on ``91b8747``, which
adds a designed AXI port clock to the tree stage. Both ran side by side
from 16:52 and reached the ECO's GDS at 18:59 and 18:55. Their clones lay
outside the project's folder, so the sign-off command found no locked
files and printed ``N/A lock``.

Ready inputs
------------

In R21 the one failing endpoint ran from ``m_axi_arready`` through a hold
cell on the input's stem to the read queue's count (-0.6 ps at sign-off).
In R22 ``m_axi_arready`` reaches 42 endpoints (the AR registers' load
select, ``m_axi_arvalid`` and ``request_popped_q``), and ``m_axi_awready``
and ``m_axi_wready`` one each. The worst paths from them at SS, on the
final extraction:

.. list-table::
   :header-rows: 1

   * - Input
     - R21 (sign-off)
     - R22 (flow STA, extracted)
   * - ``m_axi_arready``
     - -0.6 ps to ``axi/request_count_q[0]``
     - +22.2 ps to ``axi/m_axi_araddr[8]``
   * - ``m_axi_awready``
     - not the worst path
     - +36.5 ps to ``axi/m_axi_awvalid``
   * - ``m_axi_wready``
     - not the worst path
     - +36.4 ps to ``axi/m_axi_wvalid``

::

     1    0.9   15.7    2.0 1035.9 v m_axi_arready (in)
     8    6.3   21.4   25.7 1061.6 v input193/Y (BUFx3_ASAP7_75t_SL)
     4    3.2   56.3   56.0 1117.6 v axi/hold23140/Y (HB1xp67_ASAP7_75t_R)
     1    0.6   20.3   54.5 1172.1 v axi/_07404_/Y (OR3x1_ASAP7_75t_R)
     1    1.1   16.3   30.8 1202.9 v axi/_07405_/Y (OA21x2_ASAP7_75t_R)
     1    0.6   28.8   15.1 1218.1 ^ axi/_07406_/Y (NOR2x1_ASAP7_75t_R)
                              22.2   slack (MET)

A hold cell (56 ps) still stands on the stem, but the path behind it is
now three gates into a register's D input. Sign-off's worst ``core_clk`` setup is +11.6 ps, on an
SRAM write-data pin.

AXI port registers
------------------

``make port-arrivals`` after the tree (``4_cts``, placement estimate) and on
the ECO's final database (extracted), at SS. The figure is the largest
distance of any of the 613 AXI port registers from their own mean:

.. list-table::
   :header-rows: 1

   * - Run
     - After the tree
     - Final database
   * - R21 (for reference)
     - 24.8 ps
     - 29.6 ps
   * - R22, tree builder and trims
     - 33.2 ps (``m_axi_wlast`` +33.2, the ungated leaves +24 to +33)
     - 18.8 ps (capture banks -11.2, ungated leaves +14.8 to +17.6)
   * - R23, one AXI clock net
     - 17.0 ps (capture bank ``clknet_leaf_7`` +14.9, AW bank -14.2)
     - not measured, the run failed sign-off

R22's structure is still the tree builder's: the four AXI gates hang where
it put them, and the flow's trims then delay the early banks, after the
tree and again in the ECO's clock round. Sign-off's port skew on
``core_clk`` is 26.0 ps (41.6 in R21), over all 644 port registers.

R23's tree stage (``91b8747``) puts the four AXI gates on one net,
``axi_port_clock``, with a BUFx16f root of its own and a second BUFx16f for
the two shallower banks (AR and AW), and hangs the root on the tree net
whose measured arrival centres the gated banks on the 17 ungated port
registers. After the tree that gave 17.0 ps, against 33.2 in R22. It failed
sign-off on two counts:

* The stage buffer and its net are both named ``axi_port_clock_stage``.
  The written Verilog netlist cannot hold a cell and a wire of one name,
  so the items that read it (rtl, structure, crossings, equiv, power, ir
  and part of gatesim) stopped with ``Cannot add cell
  `\axi_port_clock_stage' because a signal with the same name was already
  created``, and the parasitics item found the net partly extracted. Commit ``6767c7a`` on the
  branch renames the net. It has not been run.
* Hold at FF: 196 endpoints, all ``axi/r_data_q``, miss by up to 12.2 ps
  (``m_axi_rdata[118]`` to ``axi/r_data_q[118]``). The capture banks sit 4
  to 15 ps after the mean there, which the R data inputs pay in hold, and
  the ECO's hold repair did not reach them. This was seen after the tree in
  the trial on R20's placement (3.2 ps short) and is not solved.

So the release keeps R22's tree stage, and the designed AXI clock stays on
its branch ``axi-clock`` with these two findings open.

Sign-off of R22
---------------

::

   FAIL  slack        39 of 40 items passed, 152 s
           fail pending/setup/func/SS: nothing fails under the pending row celery_hsum:slack:setup/func/SS: remove the row
   ERROR faults       0 of 1 items passed, 2 s
           error arqos_zero: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/axi_master.sv.rej
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row celery_hsum:record:power_mw: remove the row
   figures: ... synth_cells=74039 die_area_um2=38900 core_area_um2=37171 cell_area_um2=12051 wire_length_um=4.8134e+05 power_mw=63.437 period_ns=1 setup_slack_ns=0.011559 hold_slack_ns=0.009183 ...
   SIGNOFF FAIL celery_hsum (not signed off): 26 passed; failed: slack, faults, record; not applicable: lock, frozen, antenna, rebuilt, levels

Two rows of the pending list were stale, and the fault's patch no longer
applied to the changed AR block. Commit ``35ee94b`` drops the rows and
``0faca97`` makes the patch again (the bench fails on it, 30 s). In a
checkout of ``0faca97`` beside the locked files, whose flow inputs equal
``cb1ae86``'s, ``make signoff SIGNOFF_ARGS=--record`` reused R22's build
folder: no stage ran, and the command gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  faults       1 of 1 items passed, 54 s
   SIGNOFF PASS celery_hsum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Hold at sign-off is +9.2 ps at FF, from ``m_axi_rdata[38]`` to
``axi/r_data_q[38]``, where the flow's own reading of the same extraction
is +10.0 ps, the flow's margin. Our ``eco_margins`` check judges the flow's
reading and passes, so it did not see that sign-off lies 0.8 ps lower on an
input's hold at FF. Commit ``f66719c`` makes the ECO's hold repair aim 2 ps
above the margin (run R24).

Own checks on R22's database: scan shift, four-state reset, SLVT share
(17.5%), stage margins and the floorplan targets pass. The outline is the
frozen 240.475 x 161.765 um at 52.84% starting utilization. RC correlation
fails as before: 37.2% of 6,246 nets over 20 um within 10% (median ratio of
estimated to extracted 0.952), global-route WNS within 17.6 ps on
``core_clk`` and 3.4 ps on ``ctl_clk``.

The new outline checks were seen to fail on run R20's placed database,
whose core followed 53% of that netlist::

   FAIL outline: die 0 0 240269 161627, frozen 0 0 240475 161765 (database units)
   FAIL core_outline: core 2160 2160 238086 159300, frozen 2160 2160 238302 159570 (database units)
