Quarter-load power on the corrected quarter run
===============================================

The testbench's ``quarter`` run accepted one request every three cycles (0.3333 a cycle in its
window). It now accepts one every four (``FIGURE quarter_accept_per_cycle 0.2500`` on seeds 1 to 3)
and fails outside 0.24 to 0.26, and ``make quarter-refusal`` shows it failing at the former spacing:

.. code-block:: text

   BENCH FAIL quarter load accepts 0.3333 requests a cycle, outside 0.24 to 0.26

The run keeps the workload's 256 tags, read share (70%), depth and per-core count, and draws from
16 sets starting at set 16, a quarter of the workload's 64. With the workload's 64 sets each line
is met again a quarter as often, and the traffic changes in kind as well as in rate. In RTL runs
of seeds 1 to 3, snoops were 3.5%, 2.7% and 3.9% of the accepted requests with 64 sets and no line
was back-invalidated, against 15.9%, 16.0% and 15.8% at full load. With 16 sets they were 18.5%,
17.1% and 16.3%, with 43 to 52 back-invalidations in the window, so the run is the full load's mix
at a quarter of its rate. The other eleven runs of the testbench gave identical logs before and
after the change.

Run
---

The three loads were run on route-6 as make rebuilds it (the build of commit e06284d), three
seeds each, with ``make power-ratios power-groups`` on 6_final.odb and 6_eco.spef. The workload
and idle runs gave power reports identical byte for byte to release 1.1's.

========= ================ ========================= =====================
Load      Window ns        Cells mW, seeds 1 to 3    Ratio, worst seed
========= ================ ========================= =====================
workload  620.3-3122.3     10.750 to 10.752          1.000
quarter   620.3-3122.3     3.204 (all seeds)         0.298 (limit 0.40)
idle      136.6-2638.6     0.694 (all seeds)         0.065 (limit 0.15)
========= ================ ========================= =====================

Groups, seed 1, mW
------------------

================================ ========== =============== =============== ========
Group                            workload   quarter, former quarter, new     idle
================================ ========== =============== =============== ========
clock tree and gates             3.858      1.707           1.417           0.489
flops                            3.670      1.309           1.016           0.073
logic                            1.854      0.658           0.492           0.108
buffers                          1.214      0.394           0.241           0.021
hold cells                       0.155      0.042           0.040           0.003
standard cells                   10.752     4.110           3.204           0.694
ratio to workload                1.000      0.382           0.298           0.065
SRAM macros (estimate)           38.063     14.443          11.598          3.094
================================ ========== =============== =============== ========

The SRAM rows rest on the macros' typical Liberty data alone. The whole group table is
``build/reports/power_groups.txt`` of the run, and the hand-off package carries it.

Release 1.1 therefore reads 29.8% on the corrected run against 38.2% on the former one. The
quarter-load aim of 37% is met on the run that the requirements define, with route-6 unchanged.
