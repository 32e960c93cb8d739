Release 1.1
===========

The release run judged the build of route-6 at commit 99139b4, whose design files are those of
commit 4d8893b that route-6 and signoff-5 were built from. The clone lay beside the locked files,
so the lock check compared the limits, the testbench, its cases and its pending list, and the
record check compared the run's figures with ``runs/signoff.csv`` of signoff-5. It ran with 12
cores in 67 minutes.

.. code-block:: sh

   signoff run signoff/sf_slice.toml --release -j 12 --out build/signoff/release
   make handoff

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 2507 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  sdc          21 of 21 items passed, 4001 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list holds the locked row and the project's row on the testbench's quarter-load
rate, neither of them a failed check. The checks that were not applicable have nothing to judge
in this block: no frozen database, no antenna rules in the kit, no committed views to rebuild, no
hardened partition and no project-specific fault case.

``make handoff`` then built the package from the same build in ``build/handoff`` (305 MB, 40
files) in about two minutes, with its manifest:

.. code-block:: text

   commit    99139b44444ca5c431bfb281715b9ee3bd3ea804
   tree      clean
   run       build/flow
   design    routed design build/flow/6_final, extracted parasitics

   gds/sf_slice.gds           129343072  final (layout merged with the cell GDS)
   lef/sf_slice.lef               47375  views
   lib/sf_slice_ss.lib           746704  views, one corner a session
   lib/sf_slice_ff.lib           727637  views, one corner a session
   lib/sf_slice_tt.lib           734200  views, one corner a session
   netlist/sf_slice.v          11370753  views
   spef/sf_slice.spef         122580023  views (extraction of the final layout)
   sdc/sf_slice_func.sdc           4660  constraints folder as checked out
   sdc/sf_slice_shift.sdc          2458  constraints folder as checked out
   power/power_groups.txt          8914  targets and power-groups (seed 1)
   power/power_ratios.txt          1733  targets (every seed of the three loads)
   ir/VDD.png, ir/VSS.png         48622, 49330  ir-map (static drop at 1.25 times full load, TT)

Not checked
-----------

SRAM timing, power and drop rest on the macros' typical-only views and are estimates, as in
signoff-5. The package was built, not read back by a parent.
