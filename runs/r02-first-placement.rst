R02 first placement at LANES 4
==============================

The first complete run through detailed placement, on the RTL of run R01 at
LANES 4 with scan flops swapped after the floorplan and the 16 chains
stitched after global placement. The floorplan gave::

   Die BBox: (0 0) (240.040 161.475) um
   Core area: 37039.469 um^2
   Effective utilization: 0.530
   scan_swap: 12406 flops replaced by scan flops
   12406 flops in 16 chains of 775 to 776, 1 lockup latches

Global placement converged at an overflow of 0.194 after 297 s on 8
threads. Timing repair at placement then stopped short::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
    final |       0 |    1315 |      237 |     20 |   201 |    +0.2% |  -21.783 |    -5871.8 |      -60.8 |     24 | axi/writes_pending_q\[9\]$_SDFF_PP0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

After detailed placement, at SS with ideal clocks, scan flops, clock gates,
5% derates and the uncertainties in::

   placed core_clk slow: WNS -23.1 ps, TNS -64.1 ps, 4 failing endpoints
   placed ctl_clk slow: WNS 372.4 ps, TNS 0.0 ps, 0 failing endpoints
   Design area 20773 um^2 56% utilization.
   placed cells RVT: 53480 (71.9%)
   placed cells LVT: 6705 (9.0%)
   placed cells SLVT: 14203 (19.1%)

Both clocks are within 5% of their period, which is what routing needs to
start. Every failing endpoint is the same path::

   650.0  650.0 v input external delay
    23.1  673.1 v m_axi_awready (in)
    ...   (11 cells in axi_master)
    17.7  951.9 ^ axi/_07132_/Y (AND2x2_ASAP7_75t_SL)
          952.0 ^ axi/writes_pending_q[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
         -23.1   slack (VIOLATED)

Cause and fix
-------------

``m_axi_awready`` arrives 650 ps into the cycle. The plan gives the ready
inputs about 290 ps, and only to their own channel's output-register load
enables. The count of outstanding writes in ``axi_master`` was incremented
on the same-cycle handshake, so ``awready`` also drove a 12-bit
add. The counter now takes each AW load a cycle later, from a register,
and the idle test includes that register, so the job-start rule (every B
response of the previous job in) holds as before. The bench passes
unchanged with the fix (16 of 16 items). The placement after the fix is
part of run R03.

The worst register-to-register path was in the power unit's partial
products, at +22.9 ps. The worst hold path with ideal clocks was -4.6 ps
into an SRAM's ``ce_in``, which hold repair after the clock tree covers.

Not checked here: anything after placement, and the sign-off command's
timing, which needs a built clock tree.
