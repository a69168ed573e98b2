R18 Release 1.2 build with ECO 1
=================================

Run R18 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``7a208e1`` beside the locked files, with an empty ``build/``, every stage
on 7 threads. It rebuilt release 1.1's database and its timing ECO, made
ECO 1 on that, and ran the sign-off command and our own checks on both. It
took 2 hours 53 minutes, with the ECO's views and CI beside it for part of
that time:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - Start
     - 06:28
   * - Base GDS
     - 07:33
   * - Timing ECO, two rounds
     - 08:10
   * - ECO 1, with the resynthesis of the patched RTL
     - 08:30
   * - Sign-off of release 1.1's database
     - 08:47
   * - Our checks on it, then sign-off and our checks on ECO 1
     - 09:22

The base is release 1.1's to the byte: ``base/6_final.def`` and
``base/6_final.v`` equal R15's, and the rows of ``runs/signoff.csv`` that
the base configuration wrote equal R15's. ``eco1/6_final.def`` and
``eco1/6_final.v`` equal those of run R17, so R17's readings of the ECO hold
for this database too.

Sign-off
--------

Release 1.1's database, in the same run and then with ``--release``::

   SIGNOFF PASS celery_hsum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS celery_hsum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's database::

   PASS  frozen       7 of 7 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 946 s
   PASS  rtl          7 of 7 items passed, 1084 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  faults       1 of 1 items passed, 60 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: ...]
           fail cells_removed: 2 (at most 0) [open: tool: ...]
   SIGNOFF OPEN celery_hsum_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

With ``--release``, which allows nothing open, the same two goals fail and
everything else passes, the lock and the record included::

   PASS  record       23 of 23 items passed, 0 s
   FAIL  goals        5 of 7 items passed, 0 s
   SIGNOFF FAIL celery_hsum_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

The two goals are the pending rows that run R17 explains. The stand-in
check in ``make eco1-report`` passed on this database::

   PASS cells: none added, removed, moved or resized, 1 renamed in place

``make signoff`` writes each check's result file from its exit code, and
``SIGNOFF OPEN`` exits 0, so ``build/signoff_eco1.result`` read PASS. The
Makefile now writes the verdict word instead, and fails on anything but
SIGNOFF PASS.

Our checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1's database
     - ECO 1's database
   * - Scan shift, 16 chains
     - pass
     - pass
   * - Four-state reset, three orders
     - pass, 30 outputs
     - pass, 29 outputs (``scan_out`` taken out)
   * - SLVT share
     - 19.2% of 85,795 cells
     - not repeated (same cells)
   * - Stage margins
     - pass on both clocks
     - not repeated (same placement)
   * - RC correlation
     - 38.7% of 6,202 nets within 10% (miss); global-route WNS within 11.7 and 3.3 ps
     - not repeated
   * - Floorplan and scan targets
     - pass
     - not repeated

``make signoff`` ended with ``Error 1`` because ``make metrics`` failed on
RC correlation, the one row of our own in ``signoff/pending``.

ECO 1's cost
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Cells
     - 202,896 instances with fill and taps, 59 spare groups
     - the same instances in the same places; six of ``spare_33`` wired in, one tie cell cut
   * - Nets
     - 85,707
     - 85,712 (5 new, 7 rerouted, on M1 to M6); sign-off counts 12 rerouted
   * - Wire length (sign-off)
     - 486,400 um
     - 486,470 um
   * - Worst setup (sign-off)
     - +2.1 ps
     - +2.0 ps
   * - Worst hold (sign-off)
     - +3.2 ps
     - +3.2 ps
   * - New register, setup into D and hold at FF (flow)
     - none
     - +22.8 ps, +24.0 ps
   * - AXI port registers, largest offset from their mean at SS
     - 40.4 ps (618 registers)
     - 40.4 ps (619), the new one at +25.2 ps
   * - Power (sign-off, TT, workload)
     - 95.9 mW
     - 95.9 mW

The worst setup path of ECO 1's database is release 1.1's, ``m_axi_awready``
to ``axi/m_axi_awlen[6]``, 0.12 ps slower (+1.978 ps against +2.097 ps). We
have not traced the 0.12 ps (run R19 did later). Sign-off's port skew is 41.5 ps at SS on both
databases, over 649 port registers for release 1.1 and 650 for ECO 1, and
the clock-pin slew 52.4 ps at TT on both.

Views
-----

``make views`` ran on ECO 1's database in the same checkout, beside the
``--release`` run, in 26 minutes. All 79 checks passed, and the altered
copy failed as it must::

   PASS altered_copy_func_SS: the comparison fails on a copy with the -max delay of m_axi_rdata[0] raised by 0.5 ps

Over the 7,010 values of each copy the largest difference was 0.002 ps
(``m_axi_rready``, ``shift`` at TT). The SDC copies equal those of run R17
but for the order of the SRAM derate lines. The reference register of
``core_clk`` at SS is now ``strip[6].bank_memory/staging[1].data_q[181]``,
since the new register moves the mean arrival.
