R14 Spare cells, first pass, and readings of run R13
====================================================

Run R14 put the spare-cell groups (see `Celery-HSUM block specification
<../doc/plan.rst>`__, section Spare cells) into the block for the first time.
It started from the global placement of run R13, copied with its build, and
ran ``flow/spare_cells.tcl`` of commit ``894a9be`` and the later stages of
that commit on 7 threads: placement, the tree, routing, the final report with
the grid fed at the bump sites (commit ``364d8ab``) and the ECO. The sign-off
command then judged its routed database (``-D variant=base``). The run found
three faults in the first hook, all fixed before the release run R15. This
record also holds what we read on run R13's databases: the final report's
grid analysis, the ECO's hold repair and two timing paths that R12 and R13
left unread.

Spare cells
-----------

The hook placed 59 groups of 19 cells, 132.5 um2 or 1.21% of the 10,925.8
um2 of standard cells at that point, in 10 s::

   spare_cells: cmd_* ports keep groups out of the ctl_clk band from y 86.96 to 127.50
   spare_cells: cand_* ports keep groups out of the ctl_clk band from y 70.96 to 81.22
   spare_cells: 59 groups of 19 cells, 132.5 um2, 1.21% of 10925.8 um2 of standard cells
   spare_cells: farthest register from a group 23.7 um (control, AXI, harmonic) and 23.9 um (other)

Six registers that global placement had left over the strip SRAMs (all at y
23.16 um) had no free row within their radius and were left out of the count.
After detailed placement, measured from each group's centre, two registers
stood more than 24 um from a group: a lane register at 24.0 um and
``parser/template_low[30]`` at 28.4 um, legalized into the pin channel
between the west SRAM columns. The tree builder took the design with the
spare flops, whose clock pins are tied low, without a message.

The sign-off command on the routed database failed on the spares in three
ways, and each was right:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What it said
     - Cause and fix
   * - ``grid``
     - 2006 supply pins are on no net of their kind (``spare_06_xor_0/VDD``
       and others)
     - ``global_connect`` skips dont_touch instances (ODB-0383), and the
       hook marked the gates before connecting them. The hook now connects
       first and stops on any spare supply pin without a net (``afd0585``).
       On R14's placed database that test counts the same 2,006 pins.
   * - ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``
     - Yosys stopped reading the final netlist: "Cannot add cell
       ``\spare_00_tie_0`` because a signal with the same name was already
       created"
     - Each tie net had the name of its tie cell. The nets are now
       ``spare_NN_low_0`` and ``_1`` (``66126a3``).
   * - ``parasitics``
     - 118 nets with no or partial parasitics, all of them tie nets
     - The same name clash: the 118 nets were routed in the database.

To check the fixes before the release run, we renamed the tie nets and
connected the spare supplies in a copy of R14's routed database and ran
``signoff run --only rtl,structure,crossings,equiv,gatesim,parasitics,power,ir,grid,lvs``
on it. All ten passed: ``structure`` (7 of 7; no unread input, constant output or
badly driven net beyond those listed before), ``crossings``, ``lvs``,
``equiv`` (6 of 6), ``grid``, ``parasitics``, ``power`` (95.9 mW),
``gatesim`` (24 of 24), ``ir`` and ``rtl`` (7 of 7, with the same 12
compare points left to random cycles as before). The spare outputs
are open and the structure check does not count them as unread or constant.
The rest of the sign-off judgement of the spares is run R15's.

Timing and size against run R13, with the flow's own reports (SS, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
     - R14
   * - Placed setup ``core_clk``
     - +16.4
     - +16.0
   * - After the tree, setup ``core_clk``
     - -8.5
     - -8.6
   * - After the tree, hold ``core_clk`` SS / FF
     - +15.4 / -4.0
     - -12.4 / -10.3
   * - Global route, setup / hold
     - -15.4 / +6.7
     - -16.9 / +7.9
   * - Routed, setup ``core_clk``
     - -13.6
     - -5.2
   * - Global-route wire length (um)
     - 625,056
     - 625,775
   * - Routed wire length (um)
     - 486,357
     - 485,989
   * - Utilization after global route
     - 59.0%
     - 59.6%

The ECO's first round ran with the old script. Its second round stopped with
a Tcl error because ``flow/eco.tcl`` was changed on disk while that round
was running, so R14 has no ECO database and no whole sign-off.

Grid analysis of the final report
---------------------------------

The stock final report ran ``analyze_power_grid`` with no source file, so
it fed every M9 supply pin along its whole length, at the slow corner (0.63
V) with the flow's default activity and no SRAM figures. On R13 it printed
64.9 mV (10.30%) on VDD and 57.6 mV (9.15%) on VSS, with 149 mW, against
sign-off's 13.8 and 14.5 mV. ``flow/final_rc.tcl`` now writes the bump
sites of the sign-off configuration (96 VDD and 84 VSS points on M9) as one
source file a net, passes them to the analysis, writes each net's voltage
file, and adds the SRAM power of the limits (3 mW for each 256x64, 5 mW for
the 256x128), as sign-off does. On R13's databases it then printed 79.7 mV
(12.66%) on VDD and 74.7 mV (11.85%) on VSS, and on R14's routed database
76.5 and 74.3 mV::

   final_rc: grid fed at the bump sites of celery_hsum.toml, default activity, SRAM power from celery_hsum.limits.toml
   [INFO PSM-0015] Reading location of sources from: .../base/VDD.vsrc.
   Worstcase IR drop: 7.65e-02 V
   Percentage drop  : 12.15 %

The two figures now rest on the same grid and the same feed points, and
they differ in activity and corner. The flow's worst node is on M1 at
(198.6, 94.8) on VDD and (198.7, 94.5) on VSS, pins of
``correlation.squares`` cells 0.7 um from an M7 riser, 29 and 34 um from
the nearest bump of their net. It follows the default activity: there
``correlation.squares`` draws 68.1 of 148.7 mW from about 80 x 55 um,
about 16 W/mm2 against the plan's 2.2, while the workload that sign-off
simulates gives that unit 0.83 mW. The same node had the worst drop before
the change, so about 65 mV of it lies below M8. Where sign-off puts its
worst nodes, the two now agree:

.. list-table::
   :header-rows: 1

   * - Node (R13)
     - Flow before
     - Flow after (SS, 0.63 V)
     - Sign-off (TT, 0.7 V)
   * - VSS at ``spectrum_memory[0]`` (22.52, 22.94)
     - 3.1 mV
     - 16.8 mV
     - 14.5 mV, about 16.1 mV scaled to 0.63 V
   * - VDD at ``strip[0]`` (67.35, 23.33)
     - 3.4 mV
     - 15.5 mV
     - 13.8 mV, about 15.3 mV scaled to 0.63 V

The narrowest margin in the grid itself is VSS at the two south corner
SRAMs at the slow corner: 17.95 mV at ``strip[7]`` and 16.8 mV at
``spectrum_memory[0]``, against the plan's 18.9 mV (3% of 0.63 V). Both
stand 52 to 54 um from the nearest VSS bump, because the checkerboard puts
VDD bumps at both south corners. This meets the target, so the grid is
unchanged. A VSS bump site nearer those corners in the chip's bump map
would widen the margin.

The flow's activity stays the default, so its standard-cell worst node
will keep reading far above sign-off's. Feeding it the workload's activity
would need a SAIF from a simulation of the final netlist in the flow.

ECO hold repair
---------------

After R13's ECO the final report read +4.9 ps of hold at FF against the
flow's margin of 10 ps, and the second round repaired nothing. We read the
logs and repeated the repair on copies of R13's databases. There were three
causes:

* The ECO asked for a round only when hold was below zero. R13's second
  round began with ``eco: worst setup 1.0 ps, worst hold 7.6 ps`` and kept
  the database.
* ``repair_timing -hold`` uses one cell for every insertion, chosen by delay
  over area (HB4), and skips a pin without a message where that cell costs
  more than its setup slack less ``-setup_margin``. An HB4 costs about 105
  ps at SS, and the 30 AXI read data registers under the margin at FF
  (``axi/r_data_q[*]``, from 7.6 ps at ``[73]``) have 92 to 104 ps of
  setup slack. With ``set_debug_level RSZ repair_hold 3`` their drivers are
  listed and nothing is inserted.
* The ECO session never set the platform's dont-use list, which the stock
  repair stages set and ``load_design`` does not.

``flow/eco.tcl`` now sets the dont-use list, asks for a round below
``HOLD_SLACK_MARGIN``, and offers HB1 alone to the hold repair (the other
buffers are barred for that step). From R13's routed database the first
round inserted 221 HB1 and the second began at ``eco: worst setup 0.9 ps,
worst hold 10.0 ps`` and inserted one more. The routes stayed clean.

The stock final report still read +4.9 ps at FF on that result. It reads
the SPEF once for both corners, so the fast corner gets the slow corner's
pin capacitances, and its worst pin is a scan input,
``correlation.lane[2].mac/bin[28]$_DFF_P_/SI``, which reads 10.4 ps with
the SPEF read once a corner as in the ECO. The ECO keeps the per-corner
reading, which sign-off's one-corner sessions match (R13: +9.0 ps of hold
at sign-off), so the report's FF hold figure remains a few picoseconds
pessimistic. The report is a stock script and was left as it is.

Two paths left unread in R12 and R13
------------------------------------

Both were read at SS on R13's databases with the ``func`` SDC and the tree
built. With the flow's switch set, the slacks at placement and after the
tree are the same to 0.1 ps, so the clock gates' lead takes no part in
either path.

**Command FIFO word register, 168.1 ps lost at the tree.** The endpoint is
``commands.fifo/gen_entry[7].word[44]$_DFF_P_/D``, fed from
``cmd_data[44]``. All 512 word registers lost 127.2 to 170.3 ps at the tree
(median 151.2), so this is a whole class. Most of it is a hold cell, not the
tree: the tree stage's hold repair put an HB4 on the port net ahead of the
port buffer on all 64 ``cmd_data`` inputs, 141.6 ps at SS with its wire. At
FF the minimum input delay counts from the reference register's early clock
while the capture register is timed late, 23.4 ps apart, which left the
port buffer alone at about -3 ps (estimate) against the 10 ps margin. The
port hold step of ``flow/cts_repair.tcl`` acts only on a port buffer with
failing and passing loads, and each of these drives the same bit in all
eight entries, so the generic repair took them with an HB4. The tree itself
adds 41.6 ps: the input delay starts at the reference register
``word[43]``'s late arrival (210.6 ps), ``word[44]`` captures at 169.0 ps
early, and an input delay with a reference pin gets no reconvergence credit
for the 31.8 ps of shared gate and buffer. The setup time falls by 15.8 ps.

.. list-table::
   :header-rows: 1

   * - SS, ps
     - ``3_place``
     - ``4_cts``
   * - Reference latency, late
     - 0 (ideal)
     - 210.6
   * - HB4 ``hold18854`` and wire
     - none
     - 141.6
   * - Port buffer and wire to D
     - 42.1
     - 51.9
   * - Capture latency, early
     - 0 (ideal)
     - 169.0
   * - Setup time
     - 43.2
     - 27.4
   * - Slack
     - 1221.3
     - 1053.2

Nothing limits it: the budget is 1,325 ps and the path uses about 270. The
crossing out of the word registers into ``core_clk`` moved by -7.7 to +8.2
ps (worst 474.6 ps after the tree, 481.7 ps at sign-off, against 1.0 ns).

**m_axi_awready to the AW registers, +3.2 ps at sign-off.** The worst
endpoint is ``axi/m_axi_awlen[6]$_SDFFE_PP0P_/D``. ``aw_ready`` (NOR2 and
an inverter) selects hold or load on the 48 ``awaddr`` and ``awlen``
registers and drives about 52 loads in all. Every cell lies within 20 um of
the pin at (65.6, 161.7), and the path's wire delay is 8.8 ps at placement
and 8.9 ps on the ECO database.

.. list-table::
   :header-rows: 1

   * - SS, ps
     - ``3_place``
     - ``4_cts``
     - routed
     - ECO
   * - Reference latency, late (launch)
     - 0
     - 406.6
     - 382.2
     - 377.7
   * - Pin to D
     - 178.2
     - 173.7
     - 214.5
     - 214.5
   * - Capture latency, early
     - 0
     - 335.8
     - 312.6
     - 312.6
   * - Setup time
     - 41.9
     - 37.1
     - 37.2
     - 37.2
   * - Slack
     - 99.9
     - 38.5
     - -1.3
     - +3.2

Of the 70.8 ps of clock change at the tree only 4.3 ps is skew (the capture
register sits 4.3 ps before the mean; 7.9 ps on the ECO database). The rest
is the early and late spread of two insertion delays of about 350 ps with
the 5% derates, on branches that share only the clock port, so no
reconvergence credit returns it. Placement times the port with ideal clocks
and cannot see this, which is why every AXI input lost about 60 ps at the
tree. After the tree the path lost 35.3 ps more, mostly to
``axi/hold22596`` (BUFx2, 38.0 ps), which global-route repair put ahead of
an inverter shared by the AW registers' enable and ``aw_loaded_q`` to mend
the latter's hold at FF. What limits the path is the 650 ps input budget:
after the 350 ps mean, 30 ps of uncertainty, 37.2 ps of setup and 65 ps of
clock spread, 217.7 ps are left for a seven-cell path of 214.5 ps.

The fix belongs in the RTL, which is frozen: registering ``m_axi_awready``
at the pin (the registered-ready side of a two-entry skid buffer) would end
the port path at one flop, about +190 ps (estimate), at the cost of about 48
registers and a mux level or one more cycle of AW latency. The block would
gain only 3.4 ps, because sign-off's next worst setup path
(``correlation.squares/im_high_low[29]``) has +6.6 ps. Without an RTL change,
a hold delay on ``aw_loaded_q``'s own branch would give the AW registers
back up to about 38 ps (estimate, not tried).

Not checked
-----------

The -3, +190 and +38 ps figures above are estimates from the reports, not
timed changes. The paths were read one corner a session. R14's ECO and
whole sign-off did not run, and its spares were judged on the renamed copy
only by the checks listed.
