Release 3.0 at 1.2 GHz
======================

The sign-off command's timing checks of ``signoff/sf_slice.toml``, with release 1.2's constraints
and budgets at 833.3 ps and the locked 1.2 GHz limits, ran on route-8, the compact layout of
release 3.0, in the build of the clean clone of 87d85e2 that made the same layout byte for byte.
They are timing checks only and no sign-off of that grade. The run took 25 minutes.

.. code-block:: sh

   make slow-grade-timing

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  slack        39 of 39 items passed, 324 s
   PASS  corners      11 of 11 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 1525 s
   PASS  constrained  19 of 19 items passed, 1526 s
   PASS  clocks       16 of 16 items passed, 1526 s
   PASS  sdc          21 of 21 items passed, 1526 s
   SIGNOFF PARTIAL sf_slice (not signed off): 8 passed

================================ ================ ================
Worst slack, ``clk`` group       SS               FF
================================ ================ ================
setup, ``func``, at 833.3 ps     +98.1 ps         +211.0 ps
hold, both modes                 +4.2 ps          +0.6 ps
================================ ================ ================

Hold is the same as at 1.4 GHz, since the clock period does not enter it. The thinnest hold path
starts at ``scan_in[10]`` in the functional mode, whose budget counts from the mean clock arrival
at the port registers.
