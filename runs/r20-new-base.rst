R20 New base: ECO 1 in the RTL, SRAM access gates, power breakdown
==================================================================

Run R20 is the first build of the new base, on 7 threads from an empty
``build/``: commit ``c8f22d4`` (ECO 1's read QoS in the RTL and bench) with
the SRAM access gates as commit ``745818b`` then took them in, but for the
access gates' estimated latency before the tree (-25 ps in the run, -100 ps
in the commit). It ran ``make signoff`` to the end. The sign-off command and
our own checks ran on its timing ECO's database. Trials on its placed
database followed, each through the tree stage only.

Power of release 1.2
--------------------

``make power-breakdown`` reads the sign-off command's own table of instance
power and splits it by the command's groups, by unit and by kind. On run
R18's database (release 1.2, 95.9 mW at TT on the ``workload`` run):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network (buffers and gates)
     - 2.33
     - 2.43
     - 0.00
     - 4.77
   * - Registers
     - 5.02
     - 0.64
     - 0.00
     - 5.67
   * - Combinational logic (hold cells 0.07)
     - 3.63
     - 3.91
     - 0.20
     - 7.73
   * - SRAMs, from their Liberty
     - 34.99
     - 0.06
     - 1.68
     - 36.73
   * - SRAMs, added by the configuration (3 mW and 5 mW a macro)
     -
     -
     -
     - 41.00
   * - All
     - 45.97
     - 7.04
     - 1.88
     - 95.89

By unit, the logic's 18.2 mW sit mostly in the correlator lanes (10.7 mW, of
which 1.7 mW is their clock), the power unit (1.0 mW), the AXI master
(1.5 mW) and the shared top of the clock tree (1.5 mW). The plan's estimate
of 81 mW had 40 mW of logic and 41 mW of SRAM, so the logic came in at less
than half its estimate. What the estimate missed is that the power figure
counts the SRAMs twice: the configuration adds the specification's 3 mW
and 5 mW to each macro, and the abstract SRAM model charges 1.345 pJ on each
edge of its clock besides (2.69 mW a macro at 1 GHz, 35.0 mW over 13), whether
the macro is accessed or not. In the ``workload`` run ``ce`` is high in
10.7% of the cycles at the template SRAM, 11.8% at the spectrum SRAMs and
3.6% to 8.6% at the strip SRAMs.

The lever
---------

The SRAM clocks now run only in the cycles with an access. Each wrapper
puts a ``clock_gate`` with ``ce`` as its enable in front of the macro's
clock (see Celery-HSUM block specification, section Clocking). With ``ce``
low the macro does nothing on the edge, so the gate changes no behaviour.
It is an RTL change for power, and its review is rows R3-1 to R3-4 of the
review table. A compiled SRAM that gates its own clock with its chip enable
would draw little in those cycles anyway, so the saving is an estimate on
the abstract model.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, TT, ``workload``)
     - Release 1.2 (R18)
     - R20
   * - Power
     - 95.9 mW
     - 63.5 mW
   * - SRAMs from their Liberty
     - 36.73 mW
     - 4.62 mW
   * - Clock network
     - 4.77 mW
     - 4.50 mW
   * - Registers, combinational logic
     - 5.67 mW, 7.73 mW
     - 5.67 mW, 7.72 mW
   * - Static IR drop
     - 2.07%
     - 1.24%

The goal of 90 mW is met by 26.5 mW. No other lever was needed, so the
clock tree, hold cells, sizing and threshold voltages were left as they
were.

Sign-off
--------

::

   FAIL  clocks       14 of 16 items passed, 668 s
           fail port_skew/func/SS/core_clk: 0.059021 ns (at most 0.05), correlation.tiles.read_pair$_SDFFE_PP0P_/CLK at 0.4077, mean 0.3487; 2 of 650 port registers over
           fail port_skew/func/TT/core_clk: 0.051882 ns (at most 0.05), correlation.tiles.read_pair$_SDFFE_PP0P_/CLK at 0.2993, mean 0.2474; 2 of 650 port registers over
   PASS  power        4 of 4 items passed, 668 s
   PASS  faults       1 of 1 items passed, 32 s
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 63.505, recorded as 95.893 (within 1.92)
   SIGNOFF FAIL celery_hsum (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels

Everything else passed: equivalence, the bench, gate simulation, mutants,
coverage, crossings, slack (setup +1.0 ps, hold +8.0 ps), electrical,
routing, DRC and LVS, IR drop. The fault ``arqos_zero`` made the bench fail
as it must. The record fails because the power moved. That is expected,
and the release run records it again.

The port skew failure is new and comes from the access gates. Each gate
hung from two levels above the nearest ungated leaf, so six of them, 28 to
43 um away, sat on ``clknet_2_0_0_core_clk_regs``. That net then carried
47.3 fF, the two levels below it took 87.2 and 83.1 ps at SS, and
``correlation.tiles.read_pair``, the last register of a scan chain and so a
port register, came 59 ps after the port mean::

     8   47.3   40.0  267.3 ^ clkbuf_2_0_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)
     7   40.9   87.2  354.5 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)
     6   17.7   83.1  437.6 ^ clkbuf_leaf_72_core_clk_regs/Y (BUFx12f_ASAP7_75t_R)

Our own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - R20
   * - Scan shift, 16 chains of 775 to 776 flops
     - pass; ``axi/m_axi_arqos[3]`` is on a chain
   * - Four-state reset
     - pass
   * - SLVT share
     - 18.1% of 84,914 cells
   * - Stage margins
     - pass on both clocks (``core_clk`` lost 36.5, 35.1, -14.3 and -0.5 ps)
   * - RC correlation
     - 39.6% of 6,399 nets within 10% (miss, as before); global-route WNS within 0.5 and 3.6 ps
   * - Floorplan and scan targets
     - pass

Sign-off's worst hold, +8.0 ps at FF from ``scan_in[8]``, is under the
flow's 10 ps margin, while the timing ECO's second round read +10.0 ps on
the same database. The difference is the flow's reading of the SPEF
against the command's.

Trials on R20's placement
-------------------------

Each trial reran the tree stage on a copy of R20's placed database.

.. list-table::
   :header-rows: 1

   * - Trial
     - AXI port registers after the tree, largest offset from their mean at SS
     - After the tree's repairs: setup, hold (flow)
     - Result
   * - R20 as run: access gate as ICGx4 from two levels above the leaf
     - 33.3 ps
     - +4.2 ps, -6.5 ps (149 hold cells)
     - port skew fails at sign-off, as above
   * - The 17 AXI port registers without a clock gate on a branch of their own
     - 43.0 ps (``m_axi_rready``, 36 um from the others, at +43.0 ps; the rest +15.8 to +20.0 ps)
     - +4.7 ps, -16.7 ps
     - not kept
   * - The four AXI port gates, and a head buffer for the 17 ungated AXI port
       registers, on one net for the tree builder
     - not measured; the tree stage's port registers arrived at 426 to 563
       ps, mean 442 ps
     - -125.5 ps before repair, stopped
     - not kept: the tree builder built that net as the deepest branch and
       delayed every other branch to it (70 delay buffers against 39)
   * - ``-balance_levels`` for the tree builder
     - none: the tool reports the option obsolete (CTS-0132)
     - stopped
     - not kept
   * - Access gate as ICGx4 from the parent of the leaf
     - 24.9 ps
     - -2.1 ps, -31.7 ps (37 hold cells)
     - not kept: the ICGx4 takes 71 ps at FF on the pin, so the SRAM inputs
       start 74 ps short of hold
   * - Access gate as ICGx1 from the parent of the leaf, with a BUFx12f on the pin
     - 24.9 ps
     - -2.9 ps, -32.0 ps (38 hold cells)
     - not kept, for the same reason
   * - Access gate as ICGx1 beside the buffer that drives the leaf's parent,
       on its input, with a BUFx12f on the pin
     - 24.8 ps
     - -1.1 ps, +1.2 ps (56 hold cells)
     - kept (commit ``00663c4``); run R21 takes it to sign-off

In the kept trial the ``core_clk`` registers spread 90.8 ps at SS after the
tree, against 100.1 ps in R20, and the hold repair needed 56 delay cells
against 149.

The branch of their own for the 17 ungated AXI port registers brought 16 of
them from +19 to +33 ps after the port mean down to +16 to +20 ps. The
17th, ``m_axi_rready``, sits 36 um away from the others and ended 43 ps
late. The 40 registers behind the AR clock gate also arrive 20 to 24 ps
after the port mean, on a gated branch. The AXI port registers therefore
are not yet one structure balanced by construction, and the fix is open.

A further set of trials, on the same placement with the kept tree stage,
took the four AXI gates off the tree and hung them after it on one net of
their own, with its root on a tree net chosen from the measured arrivals
and the AR and AW gates behind a second BUFx16f, because the tree builder
puts two buffer levels under those gates and three under the others. The
AXI port registers then lay within 17.3 ps of their mean after the tree,
but 17 read-data capture registers stayed 3.2 ps short of hold at FF after
77 delay cells, routing was not tried, and the tap still comes from
measured arrivals. A second ``clock_tree_synthesis`` in the same session
stops with CTS-0065, and all four gates on one parent net gave 37.9 ps.
None of this is in the flow.
