R09 Release 1.0
===============

Release 1.0 is commit ``75fc25e``. Between run R08's commit ``2eb2dc7`` and
it, only documents, the platform comparison (now refusing via lines in the
RC table) and the read-back of the views changed, and no stage of the flow
reads them. Run R09 checked that on a clean checkout of ``75fc25e`` that
used R08's build folder: ``make signoff SIGNOFF_ARGS=--record`` found every
stage up to date, ran the sign-off command and our own checks again, and
wrote a ``runs/signoff.csv`` equal to R08's line for line. R08's figures
therefore stand for the release.

.. list-table::
   :header-rows: 1

   * - Run on ``75fc25e``
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS (27 passed; the lock not applicable in that checkout),
       scan shift and reset checks pass, ``make metrics`` fails on the two
       pending rows with R08's figures
   * - ``signoff run signoff/celery_hsum.toml --release``, from a checkout
       beside the locked limits
     - SIGNOFF PASS (29 passed, the lock and the record among them)
   * - ``make views``
     - views written, and every read-back check passes (largest Liberty
       difference 0.0002 ps against 1 ps)

The release bars of the sign-off command pass, since every item of the
command passes. The pending list holds only our own checks, which the
command does not judge, so the release does not make the block signed off:
RC correlation (38.8% of nets within 10%) and the ``ctl_clk`` stage margin
from placement to the tree (161.9 ps against 70) still miss. Not checked:
the views against a top level, and ATPG.
