Release 2.1 at 1.2 GHz
======================

The sign-off command's timing checks of ``signoff/sf_slice.toml``, with release 1.2's constraints
and budgets at 833.3 ps and the locked 1.2 GHz limits, ran on the ECO layout of run eco-2. They are
timing checks only and no sign-off of that grade. The run took 56 minutes beside other work.

.. code-block:: sh

   make eco-slow-grade-timing
   # signoff run signoff/sf_slice.toml -D flow=build/eco/flow -D final=eco_final --only timing \
   #   --out build/signoff/eco2_slow_grade

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 591 s
   PASS  parasitics   3 of 3 items passed, 593 s
   PASS  slack        39 of 39 items passed, 596 s
   PASS  corners      11 of 11 items passed, 596 s
   PASS  exceptions   3 of 3 items passed, 3347 s
   PASS  constrained  19 of 19 items passed, 3348 s
   PASS  clocks       16 of 16 items passed, 3348 s
   PASS  sdc          21 of 21 items passed, 3348 s
   SIGNOFF PARTIAL sf_slice (not signed off): 8 passed

================================ ================ ================ ================
Worst slack, ``clk`` group       SS               TT               FF
================================ ================ ================ ================
setup, ``func``, at 833.3 ps     +104.5 ps        +179.0 ps        +222.8 ps
hold, both modes                 +23.3 ps         +12.6 ps         +8.5 ps
================================ ================ ================ ================

The figures equal route-7's at 1.2 GHz (timing-1p2g), since the ECO touches no path near the
worst ones. The configuration's final layout name is a variable (``final``), so that the same file
times route-7 and the ECO layout.
