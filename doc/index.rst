===========
Celery-HSUM
===========

Celery-HSUM is the Fourier-domain acceleration search engine of the pulsar
search processor, one engine for each HBM3E pseudo-channel. It correlates
spectrum tiles against drift templates into a power plane, then sums the
harmonics of every fundamental and reports the candidates over threshold. It
is built in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C.

* `Celery-HSUM block specification <plan.rst>`__ gives the design, its
  operation, clocking, floorplan, and the derivation of its sizes and
  margins.
* `Celery-HSUM interface <interface.rst>`__ gives every port, packet and
  record, and the outcome wherever two requests meet.
* `Celery-HSUM integration <integration.rst>`__ gives the notes for the chip
  team.
* `Design review <design_review.rst>`__ gives the review findings, the
  runs that cover them, and the known weaknesses of the testbench.
