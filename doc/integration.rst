=======================
Celery-HSUM integration
=======================

These notes are for the chip team that places 32 Celery-HSUM engines around
the HBM3E stack, one on each pseudo-channel. The ports and their behaviour are
given in `Celery-HSUM interface <interface.rst>`__, and the design in
`Celery-HSUM block specification <plan.rst>`__.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Port
     - Rate
     - Source
     - Notes
   * - ``core_clk``
     - 1.0 GHz
     - The pseudo-channel clock, which also clocks the NoC bridge of the
       same pseudo-channel
     - Enters at the centre of the north edge. The AXI timing assumes the
       bridge registers see the same edge as the mean of our port registers
   * - ``ctl_clk``
     - 400 MHz
     - The clock of the host side of the command and candidate streams
     - Enters on the west edge. Asynchronous to ``core_clk``, with no phase
       or ratio assumed

Both clocks must run whenever either reset is asserted, because every
register resets synchronously. Outside reset ``ctl_clk`` may stop, and the
block waits for it. In ``shift`` mode the tester drives both
clock ports at 100 MHz from one clock, in phase. The block's Liberty model
gives the earliest and latest insertion delay of each clock over all its
sinks, and its port arcs count from the clock port, so that the chip tree
can balance the bridge against the block (see `Using the views`_).

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may be asserted
asynchronously. The block releases each through its own synchronizer, so
the chip can release them at any time. Each must be held low for the
minimum length that `Celery-HSUM interface <interface.rst>`__ gives (section
Resets), with both clocks running. ``core_rst_n`` is
the ARESETn of the AXI link, so the NoC bridge of the pseudo-channel must be
reset by the same signal.

The resets may be applied in any order and either may be applied alone. A
reset of the control side alone (``ctl_rst_n``) lets a running job drain
its AXI traffic and then reopens the command stream, and the memory system
keeps running. A reset of the core side alone stops AXI traffic at once, and
the NoC bridge must be reset with it. After any reset the host sends the
configuration (templates, thresholds, scale) again before the next job. In
test mode (``test_mode`` high) the reset ports act directly on the
registers.

AXI attachment
==============

The AXI4 master port connects to the NoC bridge of its pseudo-channel. It
uses one read ID and one write ID (both 0), 32-byte beats, INCR bursts of up
to 16 beats for reads and up to 4 beats for writes, and full write strobes.
No burst crosses a 4 KB boundary. The bridge has four duties toward it.

* It accepts up to 128 outstanding reads and at least 16 outstanding write
  bursts on ID 0, or else holds ``awready`` low, and it returns read data and
  write responses in order.
* It gives a write response only when later reads of that address will see
  the data, because a job that reads the plane starts right after the B
  responses of the job that wrote it.
* It accepts W beats before their AW, as AXI4 allows.
* It keeps the memory latency at the pins within 220 cycles at the harmonic
  rate, which the 128 outstanding reads cover.

The AW and W pin registers load only while their valid is low, so every AW
or W transfer holds its channel for at least two cycles. A bridge that
takes m wait cycles on a transfer therefore sees one every m + 1 cycles,
and never more than one every two cycles. The plane needs about one W beat in 16 cycles,
so this matters only beyond about 15 wait cycles. A request can still
leave on AR in every cycle.

The timing budget is split at 650 ps for the bridge and 350 ps for the block,
in both directions, counted from the mean clock arrival at the block's port
registers. Every AXI output comes from a register and every data input goes
into one. The ready inputs ``m_axi_arready``, ``m_axi_awready`` and
``m_axi_wready`` are the exception, and they need about 290 ps inside the
block, so the bridge must drive them from registers within its own 650 ps.
There is no combinational path from an input to an output. The pins lie along
the north edge (AR, AW and B west of centre, R at the centre, W east of
centre), on M5 and M7. The stream, clock, reset and test pins lie on the
west edge, on M4 and M6. The die is 240.475 x 161.765 um.

Command and candidate streams
=============================

Both streams are 64-bit valid/ready interfaces on ``ctl_clk``, with the
host's side of the FIFOs outside the block. ``cmd_valid``, ``cmd_data`` and
``cand_ready`` are inputs, and ``cmd_ready``, ``cand_valid`` and
``cand_data`` are outputs. A word moves on a rising ``ctl_clk`` edge where
valid and ready are both high, and once ``cand_valid`` is high it holds with
its data until the record is taken. The packet and record formats are given
in `Celery-HSUM interface <interface.rst>`__.

The host may use 1.1 ns of the 2.5 ns period before an input edge and 1.2 ns
after an output edge, both counted from the mean ``ctl_clk`` arrival at the
block's registers. Every stream output comes straight from a ``ctl_clk``
flop. The block keeps more than 850 ps of setup slack on every stream path (run R08), so the
host's budget can grow if the chip needs it. The pins lie on the west edge,
the command stream to the north of ``ctl_clk`` and the resets and the
candidate stream to the south, on M4 and M6.

Power
=====

The block uses one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. M8 and M9 carry power only, and the M9 straps are the
supply pins. The grid is fed at the chip's bump sites over the block. Until
the chip's bump map is fixed, the block assumes power bumps on a 50 um
square pitch, VDD and VSS in a checkerboard, starting 25 um in from the core
origin, which gives 15 sites over the block, 8 on one net and 7 on the
other. VDD takes the site 25 um in from the core origin.

M8 and M9 carry straps of 1.5 um on a 5 um pitch, VSS centred 3.75 um plus a
multiple of 5 um from the core origin and VDD 2.5 um further, so each bump
site lies midway between a VSS and a VDD strap. Each bump must be at least
20 um across, and it feeds every M9 strap of its own net whose centre lies
within 10 um of the bump centre (four straps). The sign-off IR check
takes the power of the ``workload`` bench at TT (63.5 mW in run R20, an
estimate that rests on the abstract SRAM model) at the 0.7 V supply, and
gives a static drop of at most 8.7 mV (1.24% of 0.7 V, 1.38% of 0.63 V),
against the limit of 3% per rail. Release 1.2, whose SRAM clocks ran every
cycle, drew 95.9 mW and dropped 14.5 mV (2.07%) on VSS and 13.8 mV (1.97%)
on VDD. With one
contact per bump the drop rose to about 3.2%. If the
chip's sites differ, the IR-drop run must be repeated with the real sites.
The block routes no signal on M8 or M9.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``test_mode``
     - High in test. Bypasses the reset synchronizers. Low in functional
       mode
   * - ``scan_en``
     - High while the chains shift. Opens every clock gate
   * - ``scan_in[15:0]``
     - Chain inputs, on the west edge
   * - ``scan_out[15:0]``
     - Chain outputs, on the west edge

The block has 16 chains, stitched by location, with one lockup latch where
chain 15 passes from ``ctl_clk`` to ``core_clk``. Every scan flop inverts,
and the SRAMs are not scanned. The chain lengths, the inversion and the
budgets of the scan ports are given in `Celery-HSUM block specification
<plan.rst>`__ (section Scan). The netlist carries the stitched chains.

Hand-off views
==============

``make views`` writes the views into ``build/views``. They all come from one
database, the timing ECO's result ``6_final.odb`` (flow variant ``eco``, the
default of ``make views``), so the layout, the netlist, the parasitics and
the timing models describe the same block. The figures quoted below from
run R18 are those of release 1.2's views, written from ECO 1's database
(flow variant ``eco1``, since retired). Runs R24 and R26 wrote the views of
releases 2.0 and 2.1, and every read-back check passed (their records).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - View
     - File
     - Content and use
   * - GDS
     - ``celery_hsum.gds``
     - Layout of the block, to be merged into the chip. The kit has no
       layout for its fakeram SRAMs, so the 13 SRAMs are empty cells
       (``fakeram_256x64`` and ``fakeram_256x128``) that the chip must fill
       before DRC and LVS
   * - LEF
     - ``celery_hsum.lef``
     - Abstract for placement and routing, with the outline, the signal
       pins, the M9 straps as the ``VDD`` and ``VSS`` pins, and obstructions
   * - Liberty
     - ``celery_hsum_SS.lib``, ``celery_hsum_TT.lib``,
       ``celery_hsum_FF.lib``
     - Timing model of the ``func`` mode at each corner, for chip STA
   * - Netlist
     - ``celery_hsum.v``
     - Flat Verilog of the final block with the scan chains stitched, for
       chip simulation, LVS, and STA of the block in place
   * - SPEF
     - ``celery_hsum.spef``
     - Parasitics of the routed block from OpenRCX, to go with the netlist
   * - SDC
     - ``celery_hsum.func.SS.sdc``, ``celery_hsum.shift.SS.sdc``, and the
       same for ``TT`` and ``FF``
     - Stand-alone constraints of the block in the ``func`` and ``shift``
       modes, one file for each mode and corner

The technology set-up, the cell lists, the per-layer RC table and the stage
margins of this block also go with the hand-off, as the flow's defaults for
the next blocks.

The netlist and the layout of release 2.1 hold 60 spare-cell groups
(``spare_NN_*``, 1,140 cells, run R26) for metal-only fixes, with their
inputs tied low through their own tie cells and their outputs open. They are fixed and take no clock, and the
chip's flow must keep them. Their contents and places are given in
`Celery-HSUM block specification <plan.rst>`__ (section Spare cells).

What the views leave out
------------------------

The LEF obstructs the whole block on every layer from M1 to M9, and on the
kit's threshold-voltage layers as well, so the chip routes no wire over the
block and connects the supply on the M9 pins. M8 and M9 carry only the
block's grid, so nothing is lost by that. The pins carry no antenna
data, and the chip's antenna check cannot count the gates behind them.

The netlist has neither the physical-only cells (taps and fill) nor supply
ports. The SPEF is a single extraction, because the kit's extraction rules
hold one corner, and the same file serves SS, TT and FF.

The Liberty views leave out more:

* The kit gives the SRAMs a typical view only, which every corner uses, so
  all three Liberty views are estimates.
* Each view holds the nominal delays of its corner. It has no on-chip
  variation derate (our sign-off applies 5% to every cell and net and 10%
  to the SRAMs) and no clock uncertainty, so the chip must apply its own to
  the model's arcs. At SS the derate alone moves the setup of
  ``m_axi_rdata[0]`` by 19 ps (run R06).
* The model covers ``func`` only, with ``test_mode`` and ``scan_en`` low, so
  those two inputs have no arcs. The ``shift`` mode is timed on the netlist
  and the SPEF with the ``shift`` SDC of the corner.
* The inputs that the block does not use (``m_axi_rid``, ``m_axi_bid`` and
  ``m_axi_rlast``) have no arcs, and neither have the 82 AXI outputs that
  it ties to constants: the ID, cache, protection, size, burst and lock
  fields, the write QoS, the three low bits of the read QoS, the write
  strobes, the upper four bits of the read length and the five low bits of
  the read address.
* ``VDD`` and ``VSS`` appear as plain input pins without arcs.
* The ``area`` attribute ends without a semicolon. OpenSTA reads it, but a
  stricter reader may warn.

Using the views
---------------

Every Liberty arc counts from the clock port, so the setup and hold of an
input and the clock-to-output of an output include the block's clock
insertion delay. The ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs give the earliest and latest arrival over all the sinks of each clock
(255 and 352 ps for ``core_clk`` at SS, run R06). With propagated clocks the
chip uses the arcs as they are, and OpenSTA takes the insertion delay out of
them while the chip's clock is still ideal.

The views were written with no driving cell on the inputs and no load on the
outputs. The input constraints therefore hold for a sharp edge at the pin,
and an output table is read at the whole load of its net, which includes
the capacitance that the view gives the port. The tables scale with the
driving cell and leave out the resistance of the port's own wire. With the
6 fF of our SDC the view reads up to 2.0 ps early on the AXI and stream
outputs, and up to 13.3 ps early on ``scan_out``, whose buffers sit away
from the west edge and drive 12 to 25 fF of wire to the pins (run R06, SS).

The SDC files time the block alone, with the netlist and the SPEF. Our own
mode SDCs in ``constraints/`` count the port budgets from the mean clock
arrival at the port registers, through a procedure of our sign-off tool
(``at_mean_arrival``) that names the register nearest that mean as the
reference pin of every port delay. A chip team does not have that tool, so
the views carry a stand-alone copy of each mode for each corner instead.
``flow/views.tcl`` reads the mode SDC with the procedure on the final
database and the SPEF at the corner, as sign-off does, writes the result
with OpenSTA's ``write_sdc`` and turns every port delay into a plain number
against the ideal clock edge. The copy sources nothing, tests no variable,
and sets both clocks propagated. Its first lines name the mode SDC, the
database and the corner, and give the reference register of each clock with
its arrival.

OpenSTA adds the clock's arrival at the reference pin to an input delay and
takes it off an output delay, the late arrival for ``-max`` and the early one
for ``-min``, derates included. The copy does the same arithmetic once. On
run R18's database at SS, for example, ``core_clk`` reaches its reference
register ``strip[6].bank_memory/staging[1].data_q[181]$_DFF_P_/CLK`` at 394.8 ps late
and 330.7 ps early, so the 650 ps AXI budget becomes these lines in
``celery_hsum.func.SS.sdc``:

.. code-block:: tcl

   set_input_delay 1044.7938 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axi_rdata[0]}]
   set_input_delay 330.6827 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axi_rdata[0]}]
   set_output_delay 255.2062 -clock [get_clocks {core_clk}] -add_delay -max [get_ports {m_axi_araddr[5]}]
   set_output_delay -330.6827 -clock [get_clocks {core_clk}] -add_delay -min [get_ports {m_axi_araddr[5]}]

The reference register is chosen again for each mode and corner, so it
differs between the files. On run R18's database:

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 46 12 12

   * - Mode
     - Corner
     - Clock
     - Reference pin
     - Late (ps)
     - Early (ps)
   * - ``func``
     - SS
     - ``ctl_clk``
     - ``commands.fifo/gen_entry[2].word[19]$_DFF_P_/CLK``
     - 206.8
     - 166.9
   * - ``func``
     - SS
     - ``core_clk``
     - ``strip[6].bank_memory/staging[1].data_q[181]$_DFF_P_/CLK``
     - 394.8
     - 330.7
   * - ``func``
     - TT
     - ``ctl_clk``
     - ``commands.fifo/gen_entry[5].word[63]$_DFF_P_/CLK``
     - 143.5
     - 117.4
   * - ``func``
     - TT
     - ``core_clk``
     - ``strip[6].bank_memory/staging[1].data_q[241]$_DFF_P_/CLK``
     - 278.5
     - 234.6
   * - ``func``
     - FF
     - ``ctl_clk``
     - ``commands.fifo/gen_entry[6].word[45]$_DFF_P_/CLK``
     - 109.4
     - 90.2
   * - ``func``
     - FF
     - ``core_clk``
     - ``correlation.squares/re_low_low[7]$_DFF_P_/CLK``
     - 213.1
     - 182.6
   * - ``shift``
     - SS
     - ``ctl_clk``
     - ``candidates.fifo/read_gray[2]$_SDFFE_PP0P_/CLK``
     - 182.2
     - 155.3
   * - ``shift``
     - SS
     - ``core_clk``
     - ``sums/f_sum[5]$_DFF_P_/CLK``
     - 409.9
     - 351.9
   * - ``shift``
     - TT
     - ``ctl_clk``
     - ``candidates.fifo/write_gray_sync.meta[3]$_DFF_P_/CLK``
     - 130.8
     - 111.4
   * - ``shift``
     - TT
     - ``core_clk``
     - ``axi/tag_memory_q[34][0]$_DFFE_PP_/CLK``
     - 291.0
     - 248.3
   * - ``shift``
     - FF
     - ``ctl_clk``
     - ``commands.fifo/write_gray[2]$_SDFFE_PP0P_/CLK``
     - 102.4
     - 87.3
   * - ``shift``
     - FF
     - ``core_clk``
     - ``strip[3].bank_memory.word_q[1]$_SDFFE_PP0P_/CLK``
     - 223.0
     - 192.5

Read the netlist, the corner's Liberty and the copy, and then the SPEF. The
copies have these limits:

* Each copy holds for its own corner and for this database only, because
  the arrival changes with both. After an ECO, ``make views`` writes them
  again.
* The arrival is that of the rising clock edge, which OpenSTA uses for rise
  and fall data alike, so one number serves both transitions.
* Each scan input of the ``func`` mode is timed against the clock of the
  first flop of its chain, as found on the final netlist. ``scan_in[1]``
  is on ``ctl_clk`` and the other 15 on ``core_clk``. In ``shift`` mode every
  scan input and output counts from ``core_clk``.
* The resets have one delay of 0 for both ``-max`` and ``-min``, which the
  copy splits in two lines, because the late and early arrivals differ.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
``shift`` mode it needs SE held at 0 on the 124 clock gates, which times the
same clock.

Read-back check
---------------

``make views`` ends with ``scripts/check_views.tcl``, which reads each view
back against the routed database of the same run and fails on any
difference. It runs an OpenROAD session for the LEF, one for the Liberty view
of each corner, and three for each SDC copy (the netlist with the copy, and
the port timing of the copy and of the mode SDC on the database). It prints
one PASS or FAIL line for each check. A missing file, a line it does not
understand, a session that stops or a crash is a failure.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Check
     - What is compared
     - Limit
   * - ``lef_syntax``, ``lef_outline``
     - Every statement of the LEF, and the macro's name, class and size
       against the die
     - Exact
   * - ``lef_pins``
     - Each pin's direction, use, layers and rectangles against the block
       terminal of the same name, and the two sets of names
     - Exact, to the database unit
   * - ``lef_pin_plan``
     - Each signal pin's edge, layer and section of the edge against the
       pin plan (`Celery-HSUM block specification <plan.rst>`__, section
       Floorplan)
     - Exact
   * - ``lef_supply_layers``
     - Pins with shapes on M8 or M9, and signal wires or vias on them in
       the routed database
     - ``VDD`` and ``VSS`` pins only, no signal wire
   * - ``liberty_SS``, ``liberty_TT``, ``liberty_FF``
     - Setup and hold of every input and clock-to-output of every output,
       for each clock edge and transition, against the block timed at that
       corner
     - 1 ps
   * - ``netlist_MODE_CORNER_standalone``
     - The copy has no ``source``, no ``env(`` and no ``clock_tree_built``,
       and its first line names the mode SDC and the corner
     - None allowed
   * - ``netlist_MODE_CORNER_link``, ``_constraints``, ``_endpoints``
     - The netlist links with the corner's Liberty of the cells and SRAMs,
       the copy is read alone and every query in it matches, every clock is
       propagated, and ``check_setup`` finds no unconstrained endpoint (in
       ``shift`` with SE held at 0 on the clock gates, as above)
     - None allowed
   * - ``ports_MODE_CORNER``
     - At every port, the latest and earliest arrival and the setup and hold
       slack for each transition, and the block's worst setup and hold
       slack, under the copy against the mode SDC read with the sign-off
       procedures, both on the ECO database with its SPEF at the corner
     - 0.1 ps
   * - ``altered_copy_func_SS``
     - ``ports_func_SS`` run on a temporary copy in which the ``-max`` input
       delay of ``m_axi_rdata[0]`` is 0.5 ps larger. It passes only if the
       comparison fails
     - Must fail

For the Liberty check the block is timed the way the model writer timed it:
with the ``func`` SDC but without its port delays, port loads, driving cell
and derates, and with every input launched from an unclocked arrival at 0.
At SS the check reads the flow's SPEF. At TT and FF it extracts the routed
database again with the same rules, which checks the single SPEF as well.
The setup value of an input is the data delay less the capture clock latency
plus the setup time, worst over all its endpoints, and the hold value is the
latency less the data delay plus the hold time. On the views of run R06 the
largest difference over the 2,256 values of each corner was 0.0002 ps. The
limit of 1 ps stays far below the smallest fault of interest: a view written
with the derates differs by about 20 ps at SS, and the FF view read as SS by
up to 266 ps.

For the port comparison each SDC is read in its own session, after the SPEF,
and the SPEF is read once more afterwards so that the port loads of the SDC
reach the reduced parasitics. The copy gives its port delays to 0.0001 ps,
and OpenSTA keeps times in single precision, so the two agree to a few
thousandths of a picosecond. A port delay counted from the wrong edge, the
wrong arrival or the wrong corner is off by at least the gap between the
early and late arrival (15 to 64 ps on run R18's database), and the limit of
0.1 ps stays far below that. The demonstration shows that a change of 0.5 ps at one port is caught.

On run R18's database all 79 checks passed. Over the 7,010 values of each
copy the largest difference was 0.002 ps (setup slack of ``m_axi_rready``,
``shift`` at TT), and the altered copy failed on the four values of
``m_axi_rdata[0]`` that its ``-max`` delay moves, by 0.5 ps each. The whole
of ``make views`` took 26 minutes on 7 threads, beside a sign-off run.

Not checked
===========

The views have not been read into a chip top level, so the chip's own
timing, DRC and LVS with the block in place are not run. ATPG was not run,
so the stuck-at coverage of the chains is unknown. The scan chains are only
shown to shift end to end in simulation (``scripts/scan_shift_check``). The
IR drop assumes the bump plan above, and it must be run again with the
chip's bump map. The SRAMs have a typical view only, so their timing at SS
and FF, and the power that the IR check uses, are estimates.
