R24 Release 2.0
===============

Release 2.0 is commit ``f66719c``: the new base of runs R22 and R23 with
the timing ECO's hold repair aimed 2 ps above the flow margin. Run R24 ran
in a clean checkout of ``f66719c`` beside the locked files, on 7 threads.
Its ``build/`` started as a copy of run R22's up to the routed database,
not empty: the flow inputs of ``f66719c`` equal those of ``cb1ae86`` up to
that stage (of the files that the stages read, ``git diff cb1ae86
f66719c`` touches only ``flow/eco.tcl``; the Makefile's change is the CI
target), R22 built them from an empty folder, and the stage
hashes matched, so ``make signoff SIGNOFF_ARGS=--record`` started at the
timing ECO (19:19) and ended its sign-off at 20:35. A second build from an
empty folder did not fit in the time left. ``make signoff
SIGNOFF_ARGS=--release`` and ``make views`` followed on the same build.

.. image:: images/r24-release-2.0.png

Timing ECO
----------

The clock round put trim buffers ahead of the 9 leaves with early AXI port
registers and routed 18 nets again, and the two repair rounds then read
each extraction. The first repair round put in 661 hold
cells against one in R22, since every hold slack under 12 ps is now
repaired. After it the extraction read +11.7 ps of setup and +8.0 ps of
hold, and the second round's nine hold cells closed it::

   eco: worst setup -4.4 ps, worst hold -6.7 ps, 229 slew and capacitance violations
   eco: worst setup 11.7 ps, worst hold 8.0 ps, 0 slew and capacitance violations

Sign-off
--------

With ``--record``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 595 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 53 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74039 die_area_um2=38900 core_area_um2=37171 cell_area_um2=12085 wire_length_um=4.8173e+05 power_mw=63.44 period_ns=1 setup_slack_ns=0.011653 hold_slack_ns=0.011347 ...
   SIGNOFF PASS celery_hsum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Then with ``--release``, which allows nothing open and compares the record
(20:39 to 20:57)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS celery_hsum: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst setup at SS, an SRAM write-data pin, where the SRAM's clock comes
through its access gate::

     1   22.0842    0.0308    0.0388    1.2780 v strip[7].bank_memory/memory/place11423/Y (BUFx10_ASAP7_75t_L)
                    0.0737    0.0314    1.3095 v strip[7].bank_memory/memory/macro/wd_in[33] (fakeram_256x64)
     1    7.8177    0.1240    0.0733    1.3030 ^ strip[7].bank_memory/memory/access_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
     1   25.2156    0.0431    0.0640    1.3670 ^ sram_clock_buffer_12/Y (BUFx12f_ASAP7_75t_R)
                    0.0329    0.0031    1.3701 ^ strip[7].bank_memory/memory/macro/clk (fakeram_256x64)
                             -0.0550    1.3211   library setup time
                                        0.0117   slack (MET)

Worst hold at FF, an R data input, whose capture register sits behind an
AXI trim buffer::

     1    0.7226    0.0067    0.0007    0.1779 v m_axi_rdata[216] (in)
     1    0.5364    0.0131    0.0409    0.2188 v hold16255/Y (HB4xp67_ASAP7_75t_R)
     1    1.2133    0.0061    0.0124    0.2312 v input327/Y (BUFx2_ASAP7_75t_L)
    29   19.9944    0.0170    0.0162    0.2030 ^ eco_axi_trim_722902/Y (BUFx12f_ASAP7_75t_R)
                    0.0182    0.0025    0.2055 ^ axi/r_data_q[216]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0066    0.2201   library hold time
                                        0.0113   slack (MET)

Hold at sign-off is +11.3 ps at FF, above the flow's 10 ps margin (R22:
+9.2 ps). The ready inputs' worst paths at SS on the final extraction are
+13.1 ps (``m_axi_arready`` to ``axi/m_axi_araddr[8]``), +37.6 ps
(``m_axi_awready``) and +36.4 ps (``m_axi_wready``).

AXI port registers
------------------

On the final database the 613 AXI port registers lie within 18.8 ps of
their mean at SS (from -11.0 ps at two capture banks to +17.6 ps at the
ungated leaf ``clknet_leaf_8_core_clk_regs``), as in R22, and 33.2 ps after
the tree. Sign-off's port skew on ``core_clk`` is 25.9 ps over all 644 port
registers (41.5 ps in release 1.2).

Power
-----

``make power-breakdown`` on R22's sign-off (63.44 mW at TT on the
``workload`` run; R24 reads the same 63.44 mW), against release 1.2's R18:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2 (R18)
     - Release 2.0 (R22)
   * - Clock network (buffers and gates)
     - 4.77
     - 4.44
   * - Registers
     - 5.67
     - 5.66
   * - Combinational logic (hold cells)
     - 7.73 (0.07)
     - 7.72 (0.08)
   * - SRAMs, from their Liberty
     - 36.73
     - 4.62
   * - SRAMs, added by the configuration
     - 41.00
     - 41.00
   * - All
     - 95.89
     - 63.44

The lever is the SRAM access gates (review rows R3): the SRAMs' own Liberty
power falls from 36.7 to 4.6 mW, which rests on the abstract model's
energy on every clock edge. By unit, the correlator lanes draw 10.5 mW
(10.7 in R18), the AXI master 1.4 mW and the shared top of the clock tree
1.5 mW. The 90 mW goal passes.

Own checks
----------

``make signoff`` then ran our own checks on the same database::

   build/signoff.result:PASS
   build/eco_margins.result:PASS
   build/scan_shift_check.result:PASS
   build/reset_xcheck.result:PASS
   build/metrics.result:FAIL

``eco_margins`` read +11.7 ps of setup and +12.0 ps of hold at FF on the
last extraction. The scan shift check passes through all 16 chains (775 to
776 flops, 12,410 in all), and the four-state reset check in all three
reset orders. ``metrics`` fails on RC correlation alone: SLVT share 17.5%,
stage margins met (``core_clk`` lost 43.0, 17.9, -20.4 and 17.6 ps against
100, 70, 30 and 20), and the floorplan targets, the frozen outline among
them, pass.

RC correlation moved little (37.2% on R22 against 38.2% in R21 and 38.7% in
R18, median ratio of estimated to extracted wire delay 0.952), so the
per-layer table was not fitted again, and the row stays in
``signoff/pending``.

Views
-----

``make views`` (20:17 to 20:41, beside the sign-off runs) wrote the GDS,
LEF, netlist, SPEF, a Liberty view of each corner and a stand-alone SDC of
each mode and corner, each corner in an OpenROAD session of its own, and
read them back against the final database. All 39 read-back checks pass,
and so does the check that the port comparison fails on an altered copy::

   PASS lef_outline: MACRO celery_hsum CLASS BLOCK SIZE 240.475 BY 161.765, die 240.475 x 161.765 um
   PASS lef_pins: 878 pins for 878 block terminals, 0 missing, 0 extra, 0 differ in direction, use or shapes
   PASS liberty_SS: 2258 setup, hold and clock-to-output values on 6_final.spef, 0 differ by more than 1.0 ps, 0 only in the view, 0 only in the block
   PASS liberty_FF: 2258 setup, hold and clock-to-output values on extract_parasitics with rcx_patterns.rules, 0 differ by more than 1.0 ps, 0 only in the view, 0 only in the block
   PASS ports_func_SS: 7010 arrivals and slacks at 876 ports and the worst setup and hold slack, celery_hsum.func.SS.sdc against celery_hsum.func.sdc with the sign-off procedures at SS, 0 differ by more than 0.1 ps
   PASS altered_copy_func_SS: the comparison fails on a copy with the -max delay of m_axi_rdata[0] raised by 0.5 ps

On that copy of the SS SDC, with one delay raised by 0.5 ps, the
comparison printed ``FAIL ports_func_SS_altered`` (4 values differ), as it
must.
