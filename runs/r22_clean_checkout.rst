r22: both levels from a clean checkout
======================================

``make signoff`` ran in a fresh clone of main at commit d572f19, with
``build/`` a link to an empty cache folder. The clone was brought forward
to later commits of main while the run went on, each time before any step
that reads the files that changed had started:

.. list-table::
   :header-rows: 1

   * - pulled
     - changed files that later steps read
     - the run was at
   * - 504fcb7
     - the bench (workload inputs kept still), ``flow/top/clock_tree.tcl``
       (clock splits), ``flow/top/eco.tcl``
     - the partition's repair routing; no top stage started
   * - 4f45a48, 763692a
     - ``flow/top/eco.tcl`` (nets that gained or lost a pin)
     - the top's detailed routing
   * - 68d8058
     - ``flow/top/eco.tcl`` (setup margin of the hold repair)
     - the top's first repair pass, already started

The last pull came after the first repair pass had read its script, so
``make signoff`` was stopped there and the top was resumed by ``make
final-top`` in the same clone, which by content reran the first repair
pass and every stage after it. The partition's stages and sign-off ran
once, from the empty folder.

Partition
---------

Synthesis to GDS took about 1 hour 50 minutes. The layout is that of run r19:
its DEF is the same byte for byte (the GDS differs only in its
timestamps), and sign-off, with the bench of commit 504fcb7, gave:

::

   SIGNOFF PASS ebc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.031006 hold_slack_ns=0.004124 cell_area_um2=6806.8 power_mw=54.404
            wire_length_um=2.9266e+05 bench_bricks_per_kcycle=2700

The lock check does not apply in a clone, which holds no lock to compare
against; in the project's own checkout it passes. The power figure is
that of run r12's activity again (54.4 mW, against 80.7 mW in run r19's
sign-off, whose bench moved every input twice a cycle in the workload).

Top
---

The top's stages ran through the first detailed route with the flow of
commit 504fcb7:

::

   Clock: full route, worst clock-pin slew 54.8 ps at clk_spread_e_n_arm_1/A, 0 of 3911 pins over 60 ps
   Timing: full route at SS, setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
   Timing: full route at FF, setup WNS 213.5 ps, TNS 0.0 ps, hold WNS -7.8 ps, TNS -7.8 ps
   Timing: routed, pass 1 at SS, setup WNS -21.0 ps, TNS -104.2 ps, hold WNS -0.4 ps, TNS -0.4 ps
   Timing: routed, pass 1 at FF, setup WNS 184.1 ps, TNS 0.0 ps, hold WNS -13.5 ps, TNS -233.5 ps

The first repair pass balanced the tree to 620.3 ps (65 delay buffers),
which read setup +17.0 ps and hold -24.1 ps at SS, and rerouted 1,206
nets.
