R07 Clean rebuild of run R06
============================

Run R06 was built incrementally: its stages before the clock tree came from
run R05, and only the clock tree and the ECO ran again. Run R07 asks whether
a clean build gives the same block. It is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of ``83d649f`` (the design and
flow of ``d6d4b85``, with the locked limits copied in) with an empty
``build/``, every stage on 8 threads, and the command's environment emptied
as in CI. The run took 2 hours 9 minutes, with another run beside it on the
same machine.

It reproduced R06 exactly. Every stage ran, and the figures we compared are
equal to the last digit:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Clock tree, worst setup before and after repair, TNS (ps)
     - -122.8, -4.9, -6.7
     - -122.8, -4.9, -6.7
   * - Routed wire length (um)
     - 487,885
     - 487,885
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (27 passed)
   * - ``runs/signoff.csv``
     - 21 figures
     - the same 21 figures, line for line
   * - Stage margins, ``core_clk`` (ps lost)
     - 34.0, 38.1, -9.9, -8.0
     - 34.0, 38.1, -9.9, -8.0
   * - Stage margins, ``ctl_clk`` (ps lost)
     - 104.9, 128.7, -11.5, -6.7
     - 104.9, 128.7, -11.5, -6.7
   * - RC correlation
     - 38.9%, 8.0 and 6.1 ps
     - 38.9%, 8.0 and 6.1 ps
   * - SLVT share
     - 19.4%
     - 19.4%

The scan shift check and the four-state reset simulation passed, and
``make metrics`` failed on the same two rows as R06. The sign-off command
judged the lock not applicable in that checkout, so ``signoff lock`` was
run in the working copy instead, where it passed. The synthesized netlists
of the two runs differ only in the checkout path that Yosys writes into
each source attribute.
