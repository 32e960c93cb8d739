Release 2.0 at 1.2 GHz
======================

The chip's 1.2 GHz grade uses the same layout. The sign-off command's timing checks of
``signoff/sf_slice.toml``, which holds release 1.2's constraints and budgets at 833.3 ps with the
locked 1.2 GHz limits, ran on route-7 in the build of signoff-8. They are timing checks only and
no sign-off of that grade.

.. code-block:: sh

   make slow-grade-timing
   # signoff run signoff/sf_slice.toml -D flow=build/flow --only timing --out build/signoff/slow_grade

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 631 s
   PASS  electrical   13 of 13 items passed, 631 s
   PASS  slack        39 of 39 items passed, 635 s
   PASS  corners      11 of 11 items passed, 635 s
   PASS  exceptions   3 of 3 items passed, 3548 s
   PASS  constrained  19 of 19 items passed, 3549 s
   PASS  clocks       16 of 16 items passed, 3549 s
   PASS  sdc          21 of 21 items passed, 3550 s
   SIGNOFF PARTIAL sf_slice (not signed off): 8 passed

================================ ================ ================ ================
Worst slack, ``clk`` group       SS               TT               FF
================================ ================ ================ ================
setup, ``func``, at 833.3 ps     +104.5 ps        +179.0 ps        +222.8 ps
setup, ``func``, at 714.2 ps     +29.1 ps         +119.9 ps        +163.7 ps
(signoff-8)
hold, ``func`` and ``shift``     +23.3 ps         +12.6 ps         +8.5 ps
================================ ================ ================ ================

Hold does not depend on the period, so both grades give the same figures. The worst setup path
at 833.3 ps runs from ``snp_ready`` into the snoop output's entry count, whose input budget is
420 ps there against 360 ps at 714.2 ps, so the setup slack rises by 75.4 ps and not by the
119.1 ps between the periods.

Not run
-------

The other sign-off checks were not run for this configuration, since they do not depend on the
clock or were run in signoff-8.
