R03 clock tree, routing, ECO and the first whole sign-off
=========================================================

The first run from the RTL with the ``awready`` fix of run R02 to GDS, at
LANES 4, followed by the scripted ECO and one whole ``make signoff``.
Placement came out at::

   placed core_clk slow: WNS 20.2 ps, TNS 0.0 ps, 0 failing endpoints
   placed ctl_clk slow: WNS -129.7 ps, TNS -129.7 ps, 1 failing endpoint
   Design area 20767 um^2 56% utilization.
   placed cells SLVT: 14405 (19.4%)

The one ``ctl_clk`` miss is ``scan_in[1]`` into the SI pin of a command FIFO
word, a path that exists only in shift.

Clock tree
----------

The SRAM clock pins come off ``core_clk`` before the tree is built and go
onto the nearest ungated leaf afterwards, the tree is estimated on M5 and
built from BUFx12f with a BUFx16f root. We first put the AXI port registers
on a branch of their own, behind one buffer at the north centre. The tree
builder then balanced every other sink against that branch with 87 delay
buffers and still clocked the branch 200 ps ahead of the rest (461 against
667 ps at SS), so the port registers now ride the balanced tree, and each
leaf whose port registers arrive more than 20 ps early gets a trim buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS core_clk (ps)
     - Hold SS / FF (ps)
     - Insertion core_clk SS / FF (ps)
     - Overflow
     - Router markers
   * - Clock tree (placement estimate)
     - -40.3 / -122.4
     - +9.3 / -3.3
     - 383 (341 to 429) / 209 (185 to 236)
     -
     -
   * - Global route
     - -47.8 / -312.4
     - +7.5 (both)
     - 
     - 0 (19% usage)
     -
   * - Routed, extracted
     - -36.1 / -55.8
     - +19.3 / -2.8
     - 365 (324 to 433) / 201 (177 to 246)
     - 0
     - 3
   * - After the ECO
     - -34.8 / -34.8
     - +19.3 / -12.1
     - 365 / 201
     - 0
     - 3

``ctl_clk`` passed everywhere (+836.6 ps setup, +7.6 ps hold at FF) with
190 ps of insertion at SS and 30 ps of spread. The AXI port registers on the
final database lie from -21.1 to +26.8 ps of the mean arrival at SS and from
-11.5 to +15.1 ps at FF.

The setup miss left after every repair is the clock-gate enable of the W
pin registers::

   400.6  400.6   clock network delay (propagated)
   650.0 1050.6 ^ input external delay
    78.3 1128.9 ^ axi/w_gate.gate/ENA (ICGx1_ASAP7_75t_R)
   188.8 1188.8   clock network delay (propagated), at the gate's CLK
   -66.0 1092.8   library setup time
   -36.1          slack (VIOLATED)

The logic after the pin takes 78 ps. The gate's own clock arrives 212 ps
ahead of the mean that the input delay counts from, because the tree puts
the gated bank's two buffer levels after it. No placement or tree setting
recovers that, so ``wready`` must stop driving a clock-gate enable in
``axi_master``: the gate can take ``w_valid`` alone, with ``w_ready`` as a
load enable on the registers behind it.

Routing converged in 21.6 minutes on 8 threads with three M4 spacing markers
left, each between the wire to the top pin of a spectrum SRAM and the SRAM
stacked directly above it (at y = 44.16 and 86.16 um). The macros of a
column abut, which leaves no room for that pin's access.

ECO
---

The ECO round read the final SPEF at both corners, put trim buffers on 7
leaves, split two nets that repair_design skips because they carry no timed
path (``net59`` into 14 groups and ``correlation.lane_window/_0971_`` into
6), added 4 hold buffers and routed 77 nets again. The hold miss at FF grew
from -2.8 to -12.1 ps on ``wd_in[57]`` of spectrum SRAM 0, because the
repair saw the new nets before they were routed.

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL with 23 checks passed. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, func
     - setup -345 ps at SS, -265 at TT, -219 at FF; hold -12.1 ps at FF
     - ``scan_in[1]`` into the SI pin of a ``ctl_clk`` FIFO word (-345 ps),
       ``scan_in[0]`` into ``jobs/read_addr[16]`` SI through a 399 ps slew
       (-47 ps), the W gate enable (-33.5 ps); the SRAM input above
   * - slack, shift
     - setup -1542 ps, hold -56 ps, removal -145 ps at SS
     - reset ports in shift (``ctl_rst_n`` to ``drain_busy_sync``,
       ``core_rst_n`` to the reset synchronizer's SETN), not repaired by a
       flow that reads the functional SDC only
   * - clocks
     - port skew 67 ps at SS, 54 ps at TT (at most 50); clock-pin slew 120.9
       ps at TT (at most 60) on 61 pins
     - ``resets.core_ctl_sync.meta`` is a port register 67 ps late; the
       slow pins are behind clock gates of the parser's template registers
   * - electrical
     - 8 pins over 320 ps of slew at SS; ``scan_in[1]`` and ``scan_in[14]``
       without an input buffer
     - setup repair at placement removed those input buffers
   * - routing
     - 3 M4 spacing markers
     - stacked spectrum SRAMs, above
   * - structure
     - 83 constant outputs, 9 unread inputs
     - now listed under ``[[allow]]``, and the check passes
   * - record
     - no row in ``runs/signoff.csv``
     - a run with ``--record`` is needed

IR drop was 7.8 mV (1.1%) over the M9 pins, power 96.5 mW, DRC clean apart
from the stock markers, LVS, equivalence and the bench on both netlists
passed, and the correlator and harmonic efficiencies were 98.4 and 97.2%.

Sign-off times the SI pins in functional mode too, with the scan ports'
500 ps budget, so the flow's setup exception on every SI pin (set after the
tree to keep repair off the shift paths) hid the two ``scan_in`` misses. It
must leave out the paths from ``scan_in``, and the chain that starts on a
``ctl_clk`` flop needs a ``core_clk`` flop at its head.

After the run the shift constraints hold both resets inactive by case
analysis, since the tester keeps them high for the whole shift and the
synchronizers are bypassed. A slack-only sign-off run on the same database
then passed setup and removal in shift at every corner; the one shift hold
miss left is the SRAM input of the functional list (-12.1 ps at FF)::

   fail hold/shift/FF: -0.012059 ns (at least 0), correlation.tiles.stage_data[57]$_SDFF_PP0_/QN
        to correlation.tiles.memory[0].spectrum_memory/macro/wd_in[57]

Not checked here: the bump sources under ``[power]``, since the IR check fed
the grid over its M9 pins, and the hand-off views against a top level.
