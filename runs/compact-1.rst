Compact outline, first arrangement
==================================

The first arrangement of the compact outline (347.328 x 217.080 um) put the macros in two tiers of
ten columns around five equal channels of 19.97 um. The two pattern columns stood back to back
with a sharer column and faced the same channel as a tag column, so banks 0, 1, 6 and 7 had their
tag and sharer RAMs on one channel and the pattern RAMs one column away, while banks 2 to 5 had
tag and pattern RAMs on one channel and the sharer RAMs behind the tag column. The run placed the
netlist of commit 434d11d (71,236 cells) at eight threads and was judged at placement.

.. code-block:: sh

   make place picture THREADS=8

Result
------

================================== ======================= =========================
Figure at placement, SS            First arrangement       Old outline, same netlist
================================== ======================= =========================
worst setup slack                  -173.1 ps               -53.6 ps
total negative setup slack         -61,308 ps              -1,208 ps
worst pattern loop (bank)          -173.1 ps (bank 3)      +16.0 ps (bank 0)
================================== ======================= =========================

.. code-block:: text

   loop: bank 2, hazard to pattern wd_in -33.4 ps, hazard to hazard -43.3 ps
   loop: bank 3, hazard to pattern wd_in -141.5 ps, hazard to hazard -173.1 ps
   loop: bank 4, hazard to pattern wd_in 23.3 ps, hazard to hazard -98.7 ps
   loop: bank 0, hazard to pattern wd_in 17.8 ps, hazard to hazard 17.3 ps

Cause
-----

The hazard buffer holds the tag, sharer and pattern words of the op ahead, so its registers sit
between a bank's three RAMs. In banks 2 to 5 the sharer pins lay 52 um from the tag pins, across a
tag and a sharer column, and bank 3's hazard registers spread over 82 um (x 94 to 176 um) against
59 um in bank 0, whose pattern pins lay 35 um away across two narrow columns. Every failing loop
was in a bank whose tag and sharer RAMs faced different channels.

The arrangement was dropped. The next one (compact-2) keeps each bank pair's tag and sharer RAMs on
one channel in every bank and turns the pattern RAMs to a routing channel behind a sharer column.
The old outline's figures come from a placement of the same netlist in the release 2.0 floorplan.
Nothing after placement was run.
