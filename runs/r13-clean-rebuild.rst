R13 Clean rebuild of run R12
============================

Run R12 started from the clock-tree stage on the build of run R11. Run R13
asks whether a clean build of the same commit gives the same block. It is
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``1c53ad6``
with an empty ``build/``, every stage on 7 threads, with run R12 beside it
on the machine for most of that time. The run took 1 hour 52 minutes to the
end of sign-off, and about 15 minutes more for the own checks.

It reproduced R12 exactly. The placed database and the ECO database have
the same SHA-1 as R12's, the routed database missed by 13.59 ps on one
endpoint as in R12, the ECO's two rounds printed the same lines, and the
sign-off command wrote a ``runs/signoff.csv`` equal to R12's line for line
(SIGNOFF PASS, 27 passed). The own checks gave the same figures:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift through all 16 chains
     - pass
   * - Four-state reset simulation
     - pass
   * - SLVT share
     - 19.3% of 83,874 cells (at most 35%)
   * - Floorplan and scan targets
     - pass
   * - Stage margins
     - pass on both clocks: ``core_clk`` 37.3, 43.8, -12.0 and -1.8 ps,
       ``ctl_clk`` 61.1, 38.0, -1.6 and -0.2 ps lost, against 100, 70, 30
       and 20
   * - RC correlation
     - FAIL: 38.4% of 6,173 nets within 10%; global-route WNS within 1.8
       ps on ``core_clk`` and 0.9 ps on ``ctl_clk`` (pass)

The README's figures are this run's. The only miss is the RC correlation
row of ``signoff/pending``.
