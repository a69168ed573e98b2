R19 AXI port-register arrivals traced
=====================================

Run R19 builds nothing. It reads the clock-tree and final databases of runs
R13 and R18 with ``scripts/port_arrivals.tcl`` (commit ``30695bc``, ``make
port-arrivals``), to find why the AXI port registers spread 40.4 ps around
their mean at SS from R14 on, where R13 had 22.7 ps against the plan's
30 ps. R18's base came out byte for byte as R15's, so its figures hold for
release 1.1 and, with one register more, for ECO 1. It also traces the
0.12 ps by which ECO 1's worst setup path differs from release 1.1's, and
runs the ECO configuration's two open goals again.

Cause of the spread
-------------------

The port mean is set by the gated AXI banks. Of the 618 port registers, 601
sit on 26 leaves behind the AXI clock gates (``capture_clk``, ``w_clk``,
``aw_clk`` and ``ar_clk``), and 17 on five ungated leaves of the register
tree (``m_axi_wvalid``, ``m_axi_wlast``, ``aw_loaded_q``, ``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_bready``, ``m_axi_rready``, the B and R
handshake registers, the read request counter and three registers of the
packer). After the tree in R18 those
five leaves arrive 32 to 57 ps after the port mean::

   port_arrivals: 4_cts: 618 registers, mean 347.5 ps, min 335.0, max 405.0, largest offset 57.5 ps
   port_arrivals: leaf clknet_leaf_9_core_clk_regs (ungated, buffer at 104.4 147.0): 6 port registers of 21 sinks, mean 380.0 ps (+32.5)
   port_arrivals: leaf clknet_leaf_8_core_clk_regs (ungated, buffer at 61.9 145.7): 5 port registers of 19 sinks, mean 391.8 ps (+44.3)
   port_arrivals: leaf clknet_leaf_15_core_clk_regs (ungated, buffer at 134.2 153.8): 4 port registers of 24 sinks, mean 404.5 ps (+57.0)
   port_arrivals: 2 ungated leaves within 10 ps of the port mean

In R13 the same five leaves arrived 7 to 31 ps after the mean, and 38
ungated leaves lay within 10 ps of it. The clock paths of the latest
register show the difference. Below ``clkbuf_regs_0_core_clk`` the two
trees match within 0.5 ps a stage, but the tree builder's latency balancing
put four ``BUFx16f`` ahead of the register tree in R18 and three in R13
(45 delay buffers for core_clk against 35, CTS-0036). In R13, after
``delaybuf_32`` to ``delaybuf_34``::

     1    2.7   27.9  161.9 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_R)

and in R18, after ``delaybuf_41`` to ``delaybuf_44``::

     1    2.7   27.3  187.0 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_R)

That one buffer (27.9 ps at SS) makes every ungated leaf about 25 ps later,
while the gated AXI banks, which have their own branches, stay where they
were. We have not traced why the balancing took one buffer more after the
spare cells went in (R14). The tree repair then could not help. Its move
step wants an ungated leaf within 20 um that arrives within 10 ps of the
mean, and the nearest one lay 37.6 to 195.7 um from the 17 late registers.
Its trim buffers can only delay the early ones. The routed and ECO'd
database keeps the same picture (40.4 ps, ``m_axi_wlast`` latest at
+40.4 ps, ECO 1's register at +25.2 ps with the AR bank).

.. list-table::
   :header-rows: 1

   * - AXI port registers at SS
     - R13
     - R18
   * - After the tree: mean, latest, largest offset
     - 349.5, 380.4, 31.0 ps
     - 347.5, 405.0, 57.5 ps
   * - After the tree: ungated leaves within 10 ps of the mean
     - 38
     - 2
   * - Final database: largest offset
     - 22.7 ps
     - 40.4 ps (619 registers with ECO 1)

A trial on the tree database, in memory only, puts the late ungated
registers of each leaf on a ``BUFx12f`` of their own at their centre.
Driven from the leaf's parent net it gains little, since that net is late
too. Driven from two levels above, the late end drops to the AR bank, but
the moved registers come out 40 ps early::

   port_arrivals: trial, 1 levels above the leaf: 618 registers, mean 347.5 ps, min 335.0, max 399.4, largest offset 51.9 ps
   port_arrivals: trial, 2 levels above the leaf: 618 registers, mean 345.9 ps, min 305.6, max 377.9, largest offset 40.3 ps

The fix therefore belongs in the next base's tree repair. The ungated port
registers get a buffer of their own from two levels above their leaf,
followed by a trim buffer sized to land them on the mean, and the AR bank's
leaves (+30 ps after the tree) join the trimmed set. Neither the trial's
setup and hold nor its placement were checked. Release 1.1's base stays
frozen, so this waits.

ECO 1's worst setup path
------------------------

Sign-off found ``m_axi_awready`` to ``axi/m_axi_awlen[6]`` 0.12 ps slower on
ECO 1's database. None of the path's nets was rerouted by the ECO. In R18's
final reports the only changes along it are wire capacitances
(``axi/_06640_`` 5.3 to 5.2 fF, ``axi/place13154`` 8.5 to 8.6 fF), which
follow the coupling to ECO 1's new and rerouted wires beside the AW
registers. The flow's extraction puts the path 0.1 ps earlier, sign-off's
0.12 ps later. We did not find which new wire couples to which net.

The two goals again
-------------------

The ECO configuration's ``frozen`` and ``goals`` ran again with the
installed command (1.6d) on R18's build, with the same figures::

   PASS  frozen       7 of 7 items passed, 92 s
           pass base_layers: 0 changes
           fail cells_added: 1 (at most 0) [open: tool: 1; ...]
           fail cells_removed: 2 (at most 0) [open: tool: 2; ...]
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
   figures: cells_added=1 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=12

The netlist still holds the tie cell, as ``TIELOx1_ASAP7_75t_R _13244__15
();``, and ``cells_removed`` counts it all the same. Both rows stay open in
``signoff/pending``. The three other goals of that ``--only`` run have no
figures without the bench and layout checks, and were not judged.
