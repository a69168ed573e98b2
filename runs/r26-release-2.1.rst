R26 Release 2.1
===============

Release 2.1 is commit ``a9aeabc``: release 2.0 with the plane packer's
walk ended by an abort (``12a7ef8``) and a timing ECO that routes its rounds
clean. Run R26 ran in a clean clone beside the locked files, from an empty
``build/``, on 8 threads (``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``). The stages up to the final report ran at
``9f748a5`` (08:50 to 10:03). Of the files that those stages read, ``git
diff 9f748a5 a9aeabc`` touches only ``flow/eco.tcl`` and the Makefile's
timing-ECO recipe, so their stamps held and the later commits started at
the timing ECO. In this build the timing ECO started at ``9f748a5``,
``dda4b7a`` and ``04b1ae0``; the first two were stopped in their first
rounds, when the same rounds on a copy of run R25's build (whose base is
the same) showed that they would fail. At ``04b1ae0`` its three rounds
routed clean and the extraction missed setup by 2.3 ps; ``a9aeabc`` adds a
third repair round for such a miss, which ran in the same build with the
recipe's commands (the Makefile is not among the ECO stamp's inputs) and
closed it. ``make signoff SIGNOFF_ARGS=--release`` and ``make views``
followed on the same build.

.. image:: images/r26-release-2.1.png

The picture is the timing ECO's final database, drawn by
``scripts/layout_picture.py``.

Base stages
-----------

The base databases equal run R25's, byte for byte: ``1_synth.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.def`` have the same MD5 sums
in both builds (R25 at ``12a7ef8``, R26 at ``9f748a5``, both from an
empty folder on 8 threads). The figures are R25's: 74,201 cells after
synthesis, 52.8% starting utilization, no overflow at global route, 0
router violations, and +3.6 ps of setup and -4.0 ps of hold in the flow
before the timing ECO.

Timing ECO: the buffer-removal crash
------------------------------------

The first attempt ran at ``9f748a5`` on a copy of run R25's build (whose
base is the same). Its clock round and first repair round ran as in R25's
last trial: the first repair round routed 7,185 nets again to 0 router
violations and read -2.1 ps of setup and +9.2 ps of hold on its extraction.
The second repair round then crashed in OpenROAD's setup repair::

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

on the path to ``axi/m_axi_araddr[29]``. Commit ``dd54d7d`` leaves buffer
removal out of the ECO's setup repair (``-skip_buffer_removal``), which
also keeps the hold cells of earlier rounds. The first repair round had
found no setup violation, so its result is the same with the change.

Timing ECO: DRT-1231 and its cause
----------------------------------

The second repair round, run again alone on the same input with
``dd54d7d``, repaired setup (3 cells resized, +2.1 ps) and hold (64 hold
cells), routed 914 nets again and stopped in the router's 0th iteration::

   [ERROR DRT-1231] Pin parser/gen_entry\[1\].header_copy\[2\]$_DFF_P_/SE does not have access point

The flop is an ``SDFHx1`` at (71.604, 108.810) um, flipped, that the round
neither moved nor resized and that sits beside no new cell, so its SE net
``net14702`` kept its wiring. The SE pin of the SDFH flops is a 1 um M2
strap (0.211 to 1.229 um in the cell) with two short M1 parts. On the
base database, ``net14702`` runs on M2 along the strap's track and one of
its M2 segments ends at x = 71.820 um, on the strap (which starts at
71.815 um); 71.820 um is a GCell line (the grid's step is 0.570 um, and
71.820 = 126 x 0.570).

The router's worker takes a pin into its net when a wire end inside its
box touches the pin's shape, and raises DRT-1231 when none of that pin's
access points lies inside the box (``FlexDRWorker::initNet_term_helper`` in
OpenROAD's detailed router). A worker whose box ends at a GCell line on the
strap holds the wire's end there but none of the pin's access points. R25's
failing pin, ``candidates.fifo/gen_entry\[6\].word\[60\]$_DFF_P_/SE``, is
the same kind: an SDFH SE pin whose net kept its wiring. The rule of
``3f5bc0c`` (nets of cells beside new or moved cells) had routed R25's net
from scratch by its neighbourhood, not by this cause.

Commit ``dda4b7a`` tried a retry: catch DRT-1231, route the named cell's
nets and its neighbours' from scratch, and start detailed routing again.
On the same round the retry found the same pin, routed 17 nets again, and
started again, but the second ``detailed_route`` of the session kept the
first one's state: 3,850, 1,501, 1,440 and then 1,374 violations in every
iteration up to the last (40th), the count at which the first attempt
had stopped. The retry was removed.

Commit ``04b1ae0`` finds such nets before routing instead: a pass over
every kept wire, with OpenROAD's wire decoder, marks a net whose M2
segment overlaps an M2 shape of one of its own pins across a GCell line,
and the round routes it from scratch with the others. On the base
database the pass marks 344 of 84,233 nets, ``net14702`` and R25's
``net14778`` among them, in 9 s. On the same second repair round (a trial on
the copy of R25's build) it marked 324 nets, and the round routed 1,238
nets again to 0 violations (3,833, 249, 135, 12, 2, 2 and 0 by
iteration, 10 minutes of detailed routing) and passed its fill and
placement check.

Timing ECO at ``04b1ae0`` and ``a9aeabc``
-----------------------------------------

The clock round put a trim buffer ahead of the one leaf with early AXI
port registers and routed 362 nets again: 16 beside new cells and 344
whose wiring crosses a GCell line on their own M2 pin. Each round's
extraction is the next one's first line::

   eco: worst setup 3.6 ps, worst hold -2.4 ps, 509 slew and capacitance violations
   eco: worst setup 3.5 ps, worst hold -2.4 ps, 509 slew and capacitance violations
   eco: worst setup -1.3 ps, worst hold 9.4 ps, 0 slew and capacitance violations
   eco: worst setup -2.3 ps, worst hold 11.8 ps, 0 slew and capacitance violations

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Nets routed again (beside new cells, crossing a GCell line on their pin)
     - Router violations by iteration
   * - clock
     - trim buffer
     - 362 (16, 344)
     - 1,883, 212, 45, 1, 1, 0
   * - repair 1
     - 2 resized, 4 buffers (slew), ``net58`` in 14 groups, 641 hold cells at 628 endpoints; no setup violation
     - 7,395 (5,860, 227)
     - 10,773, 538, 247, 4, 2, 0
   * - repair 2
     - 2 resized (setup, one endpoint, -1.3 to +0.7 ps in the estimate), 68 hold cells at 66 endpoints
     - 1,283 (840, 307)
     - 4,006, 286, 157, 0
   * - repair 3
     - 1 resized (setup, one endpoint, -2.3 to +2.0 ps in the estimate)
     - 436 (99, 323)
     - 1,862, 47, 1, 1, 0

The second repair round's extraction read -2.3 ps at
``jobs/strip_address[1].address_q[39]`` (from ``parser/read_index``),
where its estimate had read +0.7 ps; its routing moved the path by 3.0 ps.
Sign-off on that database (``04b1ae0``, stopped after its timing groups)
read the same -2.3 ps at SS and failed on that item alone among the 22
groups that had finished. The check against the flow's margins then
failed, and the third repair round ran (``a9aeabc``'s recipe). Its
extraction reads +2.0 ps of setup in the flow's final report.
A build with the setup repair aimed 5 ps above zero was started beside it
on the copy of R25's build as a fallback, and stopped in its clock round
when the third repair round had closed; that change is not in the
repository.

Sign-off
--------

With ``--record`` (13:18 to 13:41), every group passed; the last lines::

   PASS  slack        39 of 39 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1255 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 85 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74188 die_area_um2=38900 core_area_um2=37171 cell_area_um2=12089 wire_length_um=4.8679e+05 power_mw=63.589 period_ns=1 setup_slack_ns=0.002042 hold_slack_ns=0.011808 ...
   SIGNOFF PASS celery_hsum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ``make signoff`` that ran it was stopped by mistake shortly after the
command had started (a ``pkill`` meant for the fallback build named the
newest ``make signoff``); the sign-off command itself ran on to its verdict
above. ``make signoff SIGNOFF_ARGS=--release`` then ran the whole recipe,
the command and our own checks (13:41 to 14:04)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 197 s
   PASS  faults       1 of 1 items passed, 73 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS celery_hsum: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst setup at SS, an SRAM write-data pin, where the SRAM's clock comes
through its access gate; three HB4 hold cells of the base's repair sit on
the path::

     1    0.7164    0.0340    0.1121    0.9401 v strip[7].bank_memory/hold16819/Y (HB4xp67_ASAP7_75t_R)
     1    0.8698    0.0158    0.0247    0.9648 v strip[7].bank_memory/_2746_/Y (AO21x1_ASAP7_75t_SL)
     1    0.9293    0.0375    0.1090    1.0738 v strip[7].bank_memory/hold16820/Y (HB4xp67_ASAP7_75t_R)
     1    7.6063    0.0417    0.0414    1.1153 v strip[7].bank_memory/_2754_/Y (OA21x2_ASAP7_75t_SL)
     1    9.5115    0.1765    0.1979    1.3132 v strip[7].bank_memory/memory/hold16821/Y (HB4xp67_ASAP7_75t_R)
                    0.1330    0.0074    1.3206 v strip[7].bank_memory/memory/macro/wd_in[2] (fakeram_256x64)
     1    7.5080    0.1191    0.0716    1.3056 ^ strip[7].bank_memory/memory/access_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
     1   25.2737    0.0429    0.0628    1.3683 ^ sram_clock_buffer_12/Y (BUFx12f_ASAP7_75t_R)
                             -0.0550    1.3227   library setup time
                                        0.0020   slack (MET)

Worst hold at FF, a scan input fed by an AXI capture register::

     5    6.8996    0.0481    0.0527    0.2282 v axi/r_resp_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0481    0.0008    0.2290 v correlation.packer/slot[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                              0.0028    0.2172   library hold time
                                        0.0118   slack (MET)

Setup at sign-off is +2.0 ps (release 2.0: +11.7), hold +11.8 ps at FF
(+11.3). Power is 63.59 mW at TT on the ``workload`` run (63.44).

AXI port registers: the 613 lie within 26.6 ps of their mean at SS on the
final database (mean 340.3 ps, from 333.2 to 366.9 ps, the latest at the
ungated leaf ``clknet_leaf_15_core_clk_regs``), 27.9 ps after the tree
(``make port-arrivals`` on both), against 30 (release 2.0: 18.8).

Own checks
----------

``make signoff SIGNOFF_ARGS=--release`` then ran our own checks on the same
database (to 14:18)::

   build/eco_margins.result:PASS
   build/metrics.result:FAIL
   build/reset_xcheck.result:PASS
   build/scan_shift_check.result:PASS
   build/signoff.result:PASS

``eco_margins`` read +2.0 ps of setup and +11.8 ps of hold at FF on the last
extraction. The scan shift check passes through all 16 chains (775 to 776
flops, 12,410 in all; 1,032 shift cycles, 239 s of simulation), and the
four-state reset check in all three reset orders. ``metrics`` fails on RC
correlation alone: SLVT share 19.3% of 84,536 cells, stage margins met
(``core_clk`` lost 55.2, 17.5, -19.4 and -3.2 ps against 100, 70, 30 and
20; ``ctl_clk`` 62.0, 40.8, -0.6 and 2.1), and the floorplan targets, the
frozen outline among them, pass::

   FAIL rc_wire_delay: 38.1% of 6169 nets over 20 um within 10% of extracted, 90% needed
   PASS rc_wns core_clk: global route 0.4 ps, extracted 3.6 ps, difference -3.2 ps, limit 20 ps
   PASS rc_wns ctl_clk: global route 911.8 ps, extracted 909.5 ps, difference 2.2 ps, limit 20 ps

RC correlation moved little (38.1% against 37.2% on release 2.0), so the
per-layer table was not fitted again, and the row stays in
``signoff/pending``. ``make signoff`` therefore ends in a failure, as on
release 2.0. Sign-off reads a static IR drop of 1.25% on VSS and 1.14% on
VDD, and a port skew on ``core_clk`` of 33.7 ps over the 644 port
registers (the latest, ``resets.core_ctl_sync.meta``, at 385.9 ps against a
mean of 352.2 ps).

Views
-----

``make views`` (13:19 to 13:58, beside the ``--release`` run) wrote the
GDS, LEF, netlist, SPEF, a Liberty view of each corner and a stand-alone
SDC of each mode and corner, each corner in an OpenROAD session of its
own, and read them back against the final database. All 38 read-back
checks pass, and so does the check that the port comparison fails on an
altered copy::

   PASS lef_outline: MACRO celery_hsum CLASS BLOCK SIZE 240.475 BY 161.765, die 240.475 x 161.765 um
   PASS lef_pins: 878 pins for 878 block terminals, 0 missing, 0 extra, 0 differ in direction, use or shapes
   PASS liberty_SS: 2258 setup, hold and clock-to-output values on 6_final.spef, 0 differ by more than 1.0 ps, 0 only in the view, 0 only in the block
   PASS liberty_FF: 2258 setup, hold and clock-to-output values on extract_parasitics with rcx_patterns.rules, 0 differ by more than 1.0 ps, 0 only in the view, 0 only in the block
   PASS ports_func_SS: 7010 arrivals and slacks at 876 ports and the worst setup and hold slack, celery_hsum.func.SS.sdc against celery_hsum.func.sdc with the sign-off procedures at SS, 0 differ by more than 0.1 ps
   PASS altered_copy_func_SS: the comparison fails on a copy with the -max delay of m_axi_rdata[0] raised by 0.5 ps

On that copy the comparison printed ``FAIL ports_func_SS_altered`` (4
values differ), as it must.

Metal-ECO tools
---------------

The metal-ECO tools ran at ``a9aeabc`` on this run's DEFs.
``scripts/eco_routes.py`` compared the base's ``6_final.def`` with the
timing ECO's (fill cells included)::

   nets rerouted 5590, new 740, removed 0 (of 84233 before, 84973 after)
   cells renamed 0, changed 461, added 1667, removed 901 (of 201420 before, 202186 after)
   connections changed 2741 on 1935 cells and ports

``scripts/eco_picture.py`` drew the wiring of ``net14702`` around the flop
of the DRT-1231 stop from the base DEF (a working picture, not kept).
