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
   * - 5fa7c24
     - ``signoff/pending`` (the top's four rows removed)
     - the top's first repair pass

The pull of 68d8058 came after the first repair pass had read its script,
so ``make signoff`` was stopped there and the top was resumed by ``make
final-top`` in the same clone, which by content reran the first repair
pass and every stage after it. The partition's stages and sign-off ran
once, from the empty folder. Once the top's GDS was written, the steps
that ``make signoff`` runs after it were run by a script of the same make
targets: ``make signoff-top SIGNOFF_JOBS=10`` beside ``make views-top`` and
the own checks one after another, where ``make signoff`` runs them all in
turn. Flat timing read the sign-off run's netlist and parasitics after
that run had written them (at 19:34, flat timing started at 19:36). The
clone stood at commit 5fa7c24 from then on, and every step of this run
read files whose content is that of commit 5fa7c24 (no file that a step
read changed after that step), but it was no single run of ``make
signoff``.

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

The first global route gave the same figures as trial r21's, whose
inputs up to that stage were the same. The detailed router's markers by
round (16 rounds):

::

   8,851  1,392  926  191  175  168  145  140  139  135  95  42  42  11  11  11  8

As in trial r21 the clock moved after detailed routing: bank 0's pin came
19.0 ps after its full-route estimate (592.2 against 573.2 ps), and
``ctl_edges[33]_reg/CLK`` read 63.5 ps (54.8 ps at worst on the full
route). Setup fell from +15.9 to -21.0 ps at SS and hold at FF from
-7.8 to -13.5 ps.

The first repair pass balanced the tree to bank 2's 620.3 ps (65 delay
buffers), which read setup +17.0 ps and hold -24.1 ps at SS; it then
buffered 80 nets (124 buffers), mended setup on 5 endpoints, added 457
hold buffers with the 25 ps setup margin, split the slow clock leaf, and
rerouted 1,206 nets: 647 new cells in all. The router stopped twice on a
pin without an access point, each of a net the repair had not touched
(``u_spine.u_merge.g_lane[7].u_queue.entry_above[5]_reg/SI``, then
``ld_data[78]_reg/SI``), and its third session ended at 0 markers with
every net routed. The extracted result:

::

   Clock: first repair routed, 2773 spine registers at 583.9 to 658.0 ps, mean 612.4 ps, spread 74.1 ps
   Timing: first repair routed at SS, setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 20.2 ps, TNS 0.0 ps
   Timing: first repair routed at FF, setup WNS 202.5 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

So the second pass found no marker, no slack miss and no pin over a
limit, and kept the first pass's result. The finish stage read the same
figures, and the GDS was written at 19:27, about 4 hours 25 minutes after
the clone.

Sign-off of the top
-------------------

::

   SIGNOFF PASS tehachapi_ebc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=15781 die_area_um2=1.3161e+05 cell_area_um2=3497.3 wire_length_um=6.9196e+05
            power_mw=262.54 setup_slack_ns=0.026519 hold_slack_ns=0.007877 timed_endpoints=18812

Setup +26.5 ps at SS and hold +7.9 ps at FF; no router marker and no DRC
marker (the deck read 274 of 1,368 windows; 170,530 markers in 15 rules
that stock blocks break too are not judged); LVS traced the GDS's metal
and vias to every pin; IR drop 1.31% (9.2 mV) from the committed bump
list; power 262.5 mW with each partition at the 54.4 mW of its own run;
mutants 29 of 30 and 18 of 20; 27 minutes at 10 jobs.

Own checks
----------

Every own check passed, and each companion on a bad input failed as it
must:

::

   passed views-top 181 s
   passed flat-timing 433 s        func SS: setup +1.8 ps, hold +12.5 ps; func FF: hold +4.1 ps; shift met
   passed flat-timing-bad 86 s
   passed scan-final 251 s         4 partition chains and 20 top chains, longest 2,682 flops
   passed scan-final-bad 91 s
   passed xcheck-final 92 s
   passed xcheck-final-bad 102 s
   passed round-trip-final 291 s   worst round trip 4 cycles, limit 8
   passed round-trip-final-bad 311 s
   passed layout-final 89 s        SLVT 0.0% (partition) and 0.1% (top)
   passed layout-final-bad 120 s
   passed clock-slew-final 68 s    worst 52.7 ps (partition) and 53.9 ps (top) at SS, none over 60 ps
   passed clock-slew-final-bad 50 s
   passed check-bumps-top 40 s
   passed check-bumps-top-bad 35 s

Flat timing read setup at SS 24.7 ps worse than the top's sign-off with
the partition's views (+1.8 against +26.5 ps), and hold at FF 3.8 ps
worse (+4.1 against +7.9 ps).

Both levels are signed off at the files of commit 5fa7c24. A single run
of ``make signoff`` from a clean checkout at one commit has not yet been
made; by the partition's repeat of run r19 to the byte, it is expected to
repeat this run, but that is not shown.
