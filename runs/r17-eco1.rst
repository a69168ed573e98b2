R17 ECO 1 on release 1.1's database
====================================

Run R17 develops ECO 1, which sends ``m_axi_arqos`` 8 on the reads of
harmonic jobs (see Celery-HSUM block specification as of release 1.2,
section ECO 1: read QoS; from release 2.0 the section Reads and R beats), on a copy of run R15's build, which
is release 1.1's. Every base stage was up to date, so only the resynthesis
of the patched RTL and the ``eco1`` flow variant ran, on 7 threads. The
layout change is ``flow/eco1.tcl`` on the timing ECO's final database.

First pass
----------

The first script built the register from five cells of spare group
``spare_33``, which stands among the AR port registers 3.7 um below the
``m_axi_arqos[3]`` pin. It took ``hold`` straight from its NOR2. Detailed
routing went from 40 violations to 0 in one iteration, and the flow's
timing of the new register, with the extracted SPEF read at each corner,
missed hold at FF::

   report_eco1: setup slow: to D 96.1 ps, from the register 151.8 ps
   report_eco1: hold fast: to D -6.1 ps, from the register 46.4 ps

The short path starts at ``m_axi_arready``, whose input delay is 0 at the
early edge, and runs through the input buffer, the NOR2, the OAI22 and the
AND2 to D (236.9 ps against a required 243.0 ps). In that path report the
capture clock reaches the new register through the ``ar_clk`` gate at
224.2 ps at FF, counted from the ideal edge with the clock port's own
input delay. The AR address
registers have the same path, and the flow's hold repair had put
``axi/hold23291`` on their branch of ``hold``. The script now takes ``hold``
after that buffer and through the group's ``BUFx4``. No cell is added for
it.

Second pass
-----------

The ECO used six cells of ``spare_33`` and wired them as follows:

.. list-table::
   :header-rows: 1

   * - Cell
     - Pins
   * - ``spare_33_flop_0``, now ``axi/m_axi_arqos[3]$_SDFFE_PP0P_``
     - CLK ``clknet_2_0__leaf_axi/ar_clk``, D ``eco1_arqos_next``, QN ``eco1_arqos_n``
   * - ``spare_33_and_0``
     - ``eco1_arqos_select``, ``net1163`` (not reset) to ``eco1_arqos_next``
   * - ``spare_33_oai22_0``
     - ``eco1_arqos_n``, ``eco1_ar_load``, ``eco1_hold``, ``net3820`` (QN of ``jobs/harm_q``) to ``eco1_arqos_select``
   * - ``spare_33_inv_1``
     - ``eco1_hold`` to ``eco1_ar_load``
   * - ``spare_33_buf_0``
     - ``axi/net23290`` (``hold`` after ``axi/hold23291``) to ``eco1_hold``
   * - ``spare_33_inv_0``
     - ``eco1_arqos_n`` to ``m_axi_arqos[3]``

The tie cell ``_13244__15`` that drove ``m_axi_arqos[3]`` in release 1.1
keeps its place with an open output. ``scripts/eco_routes.py`` compares the
final DEF with release 1.1's:

.. code-block:: text

   nets rerouted 7, new 5, removed 0 (of 85707 before, 85712 after)
   layers used after, with their count of nets: M1 12, M2 12, M3 11, M4 9, M5 3, M6 1
   cells renamed 1, changed 0, added 0, removed 0 (of 202896 before, 202896 after)

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
     - Layers after
   * - ``axi/net23290``
     - 11.88
     - 20.04
     - M1 to M6
   * - ``clknet_2_0__leaf_axi/ar_clk``
     - 11.76
     - 12.85
     - M1 to M3
   * - ``m_axi_arqos[3]``
     - 2.29
     - 6.45
     - M1 to M5
   * - ``net1163``
     - 71.04
     - 69.86
     - M1 to M4
   * - ``net3820``
     - 1.48
     - 49.16
     - M1 to M5
   * - ``spare_33_low_0``, ``spare_33_low_1``
     - 4.36, 4.09
     - 2.79, 3.93
     - M1 to M4
   * - five new ``eco1_*`` nets
     - none
     - 12.60 together
     - M1 to M4

No other net changed, so the router moved no neighbour. ``net3820`` grew
most, since ``jobs/harm_q`` stands 40 um south of the group. Detailed
routing went from 38 violations to 0 in one iteration, in 6 minutes 32
seconds. The picture shows the region, with the ECO cells in yellow and the
wires of the touched nets by layer (drawn by ``scripts/eco_picture.py`` in
``make eco1-report``):

.. image:: images/r17-eco1-region.png

Timing of the new register, with the extracted SPEF read at each corner
(``flow/report_eco1.tcl``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - into D (worst from ``m_axi_arready``)
     - +22.8 ps
     - +64.5 ps
     - +176.2 ps
     - +24.0 ps
   * - from the register (to ``m_axi_arqos[3]``)
     - +152.4 ps
     - +107.5 ps
     - +242.1 ps
     - +45.6 ps

The worst setup slack into D fell by 73 ps at SS, from +96.1 to +22.8 ps,
and its path now runs through ``axi/hold23291`` (56.5 ps) and the ``BUFx4``
(48.8 ps). The script's list of the new logic's input nets leaves out the
``BUFx4``'s input, ``axi/net23290``, which this worst path covers. The slew at the register's clock pin is 13.5 ps at SS and 8.4 ps at
FF. The block's worst paths did not move: the flow's final report reads
setup +1.7 ps and hold +3.2 ps at FF, as in R15.

Testbench and mutants
---------------------

The patched testbench passes all 12 runs on the patched RTL. The AR
handshakes that it checked:

.. list-table::
   :header-rows: 1

   * - Run
     - ARs checked
     - Of harmonic jobs
     - First AR after a job of the other kind
     - After an error
     - First after a core reset
   * - ``workload``
     - 4,625
     - 4,608
     - 1
     - 0
     - 1
   * - ``axi_err``
     - 1,444
     - 1,409
     - 5
     - 8
     - 1
   * - ``reset_core``
     - 3,453
     - 3,410
     - 47
     - 0
     - 9
   * - ``reset_both``
     - 4,029
     - 3,979
     - 59
     - 0
     - 11
   * - other eight runs
     - 33 to 3,343 each
     - 0 to 3,302
     - 0 to 49
     - 0
     - 1 or 2

On release 1.1's RTL the same testbench fails at once (``BENCH FAIL AXI AR
qos: qos 0 at 0xfffff10020, job 1 expects 8``). The mutant draw of the
patched copy (default seed) has no mutant in the new logic, and its two
survivors lie in older logic (``sync_2ff.sv`` line 13, ``tile_buffer.sv``
line 80), as in release 1.1. The draws of seeds 2 and 3 were also run:
seed 2 has none in the new logic, and seed 3 inverts ``m_axi_arqos[3]``,
which ``axi_err`` catches. Two mutants of the new register made by hand in
a scratch copy, which the repository does not keep, were caught as well: a lost reset (by ``rfull``,
``reset_core`` and ``reset_both``, "arqos 8 with no AR since core_rst_n
fell") and ARQOS changing under a stalled AR (by 8 runs, on the stability
check). No survivor lies in the new logic.

Port registers
--------------

The clock reaches the new register at 382.3 ps at SS, 25.2 ps after the
mean of the 619 AXI port registers (357.1 ps), and at 207.3 ps at FF,
10.6 ps after their mean. These arrivals are the clock latencies that the
sign-off constraints count port budgets from, without the clock port's
input delay. The largest offset in the group is 40.4 ps at SS
and 26.5 ps at FF, the same as in R15 without the new register: the latest
are ``axi/m_axi_wvalid``, ``axi/m_axi_wlast`` and ``axi/aw_loaded_q`` on
``clknet_leaf_15_core_clk_regs`` (397.5 ps). That is over the plan's 30 ps
(22.7 ps in R13). Sign-off's port skew, at 50 ps, passes. The useful-skew
step did not move these registers, and we have not read why their leaf is
late in release 1.1's tree, so the cause has not been found. The base is
frozen, so it stays as a listed weakness. (Run R19 later traced the cause.)

Checks
------

``scripts/reset_xcheck`` on the ECO netlist first failed on ``scan_out``,
which the stitched netlist drives from the last flop of each chain::

   FAIL together (core_rst_n low 0-40 ns, ctl_rst_n low 0-40 ns): 1 of 30 outputs unknown
       scan_out first unknown at 40.000 ns

``scan_out`` holds data only in shift, so the check now takes it out when
told (``--chain-output scan_out``, which fails on a port that does not
exist), and then passes in all three reset orders with ``m_axi_arqos``
among the 29 outputs judged. The scan shift simulation passes on the ECO
database (16 chains, 12,408 flops). The new register is in no chain, so the
scan test covers neither it nor the five gates around it (four in front,
the port inverter behind), nor the new branches of ``net1163``,
``net3820``, ``axi/net23290`` and the ``ar_clk`` leaf.

The whole sign-off run of the ECO configuration gave::

   FAIL  frozen       6 of 7 items passed, 194 s
           fail clock_tree: 1 changes: spare_33_flop_0 (removed)
   PASS  equiv        6 of 6 items passed, 992 s
   PASS  rtl          7 of 7 items passed, 1089 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  faults       1 of 1 items passed, 68 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0)
           fail cells_removed: 2 (at most 0)
   SIGNOFF FAIL celery_hsum_eco1 (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels

The renamed flop leaves the tree under its spare name and joins it under the
register's name. Both names are now listed under ``except`` with their
reason, and the frozen table then passes on its own run (``--only
frozen,goals``)::

   PASS  frozen       7 of 7 items passed, 98 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           note: clock_tree: frozen.except allows 2 changes

The fault shows the patched testbench failing on release 1.1's RTL (``BENCH
FAIL AXI AR qos: qos 0 at 0xfffff10020, job 1 expects 8``). The record
check had no row for the configuration yet. The two goals fail by how the
figures are counted: by instance name, the renamed flop is one cell removed
and one added, and the old tie cell of ``m_axi_arqos[3]``, which keeps its
place with no pin connected, drops out of the netlist. The base layers hold
the same cells in the same places, and ``scripts/eco_routes.py`` lists one
rename and no cell added, removed or changed. Both goals stand in
``signoff/pending`` as a fault of the figures, and
``scripts/eco_routes.py --cells-unchanged`` stands in for them. It passes
on ECO 1 and fails on release 1.1's base against its timing ECO::

   PASS cells: none added, removed, moved or resized, 1 renamed in place
   FAIL cells: 873 cells added, removed, moved or resized

The hold path release 1.1 kept
------------------------------

Release 1.1's worst hold at sign-off, +3.2 ps at FF from
``axi/m_axi_wdata[145]`` to the SI pin of ``axi/m_axi_wdata[212]``, was read
on copies of R15's databases by replaying the timing ECO's second round up
to its hold repair. The round first trimmed the AXI port registers that
were still early. The remaining 20 registers of ``clknet_leaf_1_axi/w_clk``
stood at 342.1 ps at SS against a limit of 342.7 ps, so they went behind a
new buffer, ``eco_axi_trim_024216``. The new clock net has no parasitics in
that session (its SPEF was written before the net existed, and the
resizer warns ``EST-0027``), so the hold repair saw this endpoint at
+13.9 ps, above the 10 ps margin, and left it. After the round's routing
and extraction, the net's 8 ps of wire and the slower slew took the
endpoint to +3.2 ps:

.. list-table::
   :header-rows: 1

   * - Step of the second round
     - Hold at FF
     - Capture clock at FF
   * - Its input, with the SPEF read for each corner
     - +20.8 ps
     - 205.2 ps
   * - After the trim buffers, as the hold repair saw it
     - +13.9 ps
     - 214.3 ps, no wire on the new net
   * - After the 19 HB1
     - +13.9 ps
     - unchanged
   * - Final database, extracted
     - +3.2 ps
     - 221.8 ps (8.0 ps wire, 26.7 ps slew)

The 3.2 ps at the start of the round was another pin, ``axi/m_axi_wdata[27]``,
which the round mended. The repair's setup margin and its HB1-only list play
no part here. A fix in the next base would trim before it routes and
extracts, then repair hold on the extracted database, place each trim buffer
at the centre of its loads rather than at its first load, decide each leaf's
trim once, and have the ECO target fail when the extracted hold falls short
of the flow's margin. The base is frozen in this release, so none of that
is done.
