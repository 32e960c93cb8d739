Release 1.0
===========

The release run judged the build of route-5 at commit 9d6fa3c, whose design files are those of
commit 8708271 that route-5 and signoff-4 were built from. The clone lay beside the locked limits,
so the lock check compared them, and the record check compared the run's figures with
``runs/signoff.csv`` of signoff-4. It ran with 12 cores in 71 minutes.

.. code-block:: sh

   signoff run signoff/sf_slice.toml --release -j 12 --out build/signoff/release
   make handoff

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 2509 s
   PASS  drc          3 of 3 items passed, 3070 s
   PASS  sdc          21 of 21 items passed, 4269 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending. The checks that were not applicable have nothing to judge in this block: no
frozen database, no antenna rules in the kit, no committed views to rebuild, no hardened
partition and no project-specific fault case.

``make handoff`` then built the package from the same build in ``build/handoff`` (310 MB), with
its manifest:

.. code-block:: text

   commit    9d6fa3c6bff4536f02d82a4fad54fb33864c89eb
   tree      clean
   run       build/flow
   design    routed design build/flow/6_final, extracted parasitics

   gds/sf_slice.gds           131852282  final (layout merged with the cell GDS)
   lef/sf_slice.lef               47375  views
   lib/sf_slice_ss.lib           740012  views, one corner a session
   lib/sf_slice_ff.lib           718572  views, one corner a session
   lib/sf_slice_tt.lib           730089  views, one corner a session
   netlist/sf_slice.v          11445750  views
   spef/sf_slice.spef         124603573  views (extraction of the final layout)
   sdc/sf_slice_func.sdc           4660  constraints folder as checked out
   sdc/sf_slice_shift.sdc          2458  constraints folder as checked out
   power/power_groups.txt          8745  targets and power-groups
   ir/VDD.png, ir/VSS.png         48683, 49471  ir-map (static drop at 1.25 times full load, TT)

Not checked
-----------

SRAM timing, power and drop rest on the macros' typical-only views and are estimates, as in
signoff-4. The package was built, not read back by a parent.
