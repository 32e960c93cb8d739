Release 3.1 at 1.2 GHz
======================

The sign-off command's timing checks of ``signoff/sf_slice.toml``, with release 1.2's constraints
and budgets at 833.3 ps and the locked 1.2 GHz limits, ran on route-9, the layout of release 3.1,
in the build of its clean clone. They are timing checks only and no sign-off of that grade. The
run took 50 minutes beside the whole sign-off run of signoff-11. It was started with the command
line that ``make slow-grade-timing`` uses, without make, so that make would not look at the
stages while the other run read them.

.. code-block:: sh

   signoff run signoff/sf_slice.toml -D flow=build/flow --only timing --out build/signoff/slow_grade

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 770 s
   PASS  parasitics   3 of 3 items passed, 775 s
   PASS  slack        39 of 39 items passed, 778 s
   PASS  corners      11 of 11 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 2999 s
   PASS  constrained  19 of 19 items passed, 3000 s
   PASS  clocks       16 of 16 items passed, 3000 s
   PASS  sdc          21 of 21 items passed, 3000 s
   SIGNOFF PARTIAL sf_slice (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

================================ ================ ================
Worst slack, ``clk`` group       SS               FF
================================ ================ ================
setup, ``func``, at 833.3 ps     +84.8 ps         +202.2 ps
hold, both modes                 +11.2 ps         +1.7 ps
================================ ================ ================

Hold is the same as at 1.4 GHz, since the clock period does not enter it. The worst setup path at
SS runs from the input ``srsp_valid`` into the enable of a clock gate that synthesis inferred
(``clockgate$_257``). Route-8 had +98.1 ps of setup slack at SS here.
