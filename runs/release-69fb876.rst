Release run at 69fb876: ``make signoff`` from a clean checkout
==============================================================

One ``make signoff`` at the Makefile's defaults (``THREADS=8``,
``ROUTE_THREADS=12``) on a fresh clone of 69fb876, beside the project's own
checkout so that ``signoff`` compares the specification's locked limits,
with ``build/`` linked to a new, empty folder, in the background with its
log, on 15 cores and 47 GB. It is the first layout of the RTL with the
peer-reset abort at the learning point, the turns between answers and
requests, staging out of the credit loop, the combiner's room drain ahead,
the ``REPLAYS`` count and the shift constraints on the scan flops' ``SE``
pins. Run 561c9a1 (``runs/runs.rst``) took the same RTL and flow files to
the global route before it: setup +0.5 ps and hold +10.0 ps after the
global route's repair, and no overflow, so the run was started.

.. code-block:: text

   release: commit 69fb87674d59eb787ff0877e965514404f80831d start 2026-12-24 18:52:03

Part 1
------

Started at 18:52:03 from an empty build folder.
