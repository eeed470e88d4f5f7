r28: one make signoff from a clean checkout of commit 3d0a891
=============================================================

``make signoff RUN=r28`` ran once, uninterrupted, in a fresh clone of main
at commit 3d0a891, with ``build/`` a link to an empty cache folder. No
file of the clone changed while it ran. It started at 15:28 and ended at
22:05 (6 hours 38 minutes), and its last line was:

::

   signoff: 18 passed, 0 failed

Commit 3d0a891 carries every change to the top's flow since release 1.0
(commits 18e86dc, ca14355, e37ecde and 3d0a891; records r24 to r27). The
partition's flow and the RTL are those of run r23.

Partition
---------

Synthesis to GDS and views took 1 hour 54 minutes (15:28 to 17:22),
against 1 hour 21 minutes in run r23, since the trial r27 of the top's
routed repair ran beside it until 16:46. The partition's layout is the
same as run r23's, to the byte of its DEF, and its final report and
sign-off figures equal run r23's. The repair on the routed layout rerouted
442 nets, and its router stopped once on a pin without an access point
(``g_lane[1].u_lane.u_brick_fifo.entry[2157]_reg/SI``, as in runs r19,
r22 and r23), whose net the next session routed clean.

::

   Timing: final at SS, setup WNS 31.0 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 192.1 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   Timing: final, worst clock-pin slew 52.7 ps at clkbuf_leaf_35_g_lane\[0\].u_lane.u_slot_buffer.ahead_clk/A

Sign-off ran beside the top's flow on 4 jobs (53.6 minutes):

::

   SIGNOFF PASS ebc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27360 die_area_um2=23515 core_area_um2=23445 cell_area_um2=6806.8 wire_length_um=2.9266e+05
            power_mw=54.404 setup_slack_ns=0.031006 hold_slack_ns=0.004124 timed_endpoints=45256

The figures that it wrote to ``runs/signoff.csv`` equal those committed
from run r23, so the file did not change. The release run, started at
18:26 in its own folder on 3 jobs beside the top's detailed route, passed
its record check too:

::

   SIGNOFF PASS ebc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

Synthesis to GDS took 3 hours 58 minutes (17:22 to 21:20). Up to the detailed
route the stages gave the figures of trial r26, and the routed repair
those of trial r27, since both trials started from run r23's placed
database, which this run built again:

::

   Timing: full route at SS, setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps
   Timing: full route at FF, setup WNS 211.6 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps
   Timing: detailed route at SS, setup WNS 23.1 ps, TNS 0.0 ps, hold WNS -8.3 ps, TNS -8.3 ps
   Timing: detailed route at FF, setup WNS 221.7 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -13.8 ps
   [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   Timing: 163 nets rerouted after the repair
   Timing: routed, pass 2 at SS, setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   Timing: routed, pass 2 at FF, setup WNS 212.3 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   Timing: the first pass's routed result has no marker, no slack miss and no pin over a limit, no second repair

The detailed route ran its 16 rounds from 17:56 to 20:16 (2 hours 20
minutes) and left 18 markers. The routed repair (20:17 to 21:15) added
73 cells by name between the detailed route's database and its
own (38 named ``hold``, 24 ``wire``, 10 ``clock_delay`` and 1 ``clock_split``), changed one in threshold voltage only, and removed
none. It rerouted 163 nets in one router session, against the real
capacity and keeping every other route (1,789, 97, 59, 39, 39, 2, 2 and
0 markers), and the second pass found nothing to repair. Run r23's
repair had added 647 cells and needed three router sessions.

The finish stage read:

::

   Clock: final, 2773 spine registers at 509.2 to 606.7 ps, mean 545.4 ps, spread 97.6 ps
   Clock: final, worst clock-pin slew 52.7 ps at u_spine.g_bank\[2\].u_bank.u_sram_clock/Y, 0 of 3967 pins over 60 ps
   Timing: final at SS, setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 212.3 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps

The final layout holds 30,093 cells without fill (``flow/report/cell_classes.tcl``):
14,549 from synthesis, 557 in the tree, 2,175 hold buffers, 6,935 repair
buffers, 5,876 taps and 1 tie cell; run r23's held 30,880, 3,230 of them
hold buffers.

Sign-off of the top ran beside its views and the own checks on 8 jobs
(43.1 minutes):

::

   SIGNOFF PASS tehachapi_ebc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=15781 die_area_um2=1.3161e+05 cell_area_um2=3464.4 wire_length_um=6.9055e+05
            power_mw=262.3 setup_slack_ns=0.038998 hold_slack_ns=0.006751 timed_endpoints=18812

Setup +39.0 ps at SS (``u_spine.g_lane[1].u_queue.head_valid_reg`` to
bank 0's ``addr_in[3]``) and hold +6.8 ps at FF, against +26.5 and
+7.9 ps in run r23. The worst slew is 286.1 ps at ``place13519/A``
against 320 ps at SS. Static drop: 1.31% (9.17 mV), against 2%, with each
partition copy loaded with its 54.4 mW. Mutants: 29 of 30 and 18 of 20.
Coverage: 501 of 501 lines and 177 of 177 branches. The figures that it
wrote to ``runs/signoff.csv`` replace run r23's for the top (setup, hold,
cell area, wire length and power).

Own checks
----------

Each own check ran on the final layouts and netlists, and each failed on
its bad input as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result on the final layouts
     - bad input
   * - flat timing (both levels, four copies, SS and FF, func and shift)
     - met: func setup +20.1 ps at SS, hold +4.1 ps at FF; shift setup
       +3,383.9 ps at SS, hold +4.1 ps at FF; 0 failing endpoints
     - the partition's capacitances times four: fails on setup at SS
   * - scan shift of the final netlists
     - SCAN PASS, 20 chains
     - a broken chain: 1,409 errors
   * - four-state reset
     - XCHECK PASS
     - an open reset: XCHECK FAIL
   * - round trip of every lane to every bank
     - 4 cycles for all 32 pairs, at most 8 allowed
     - late returns: fails
   * - SLVT share and floorplan targets
     - 0.0% (partition) and 0.2% (top); floorplan check passed at both
       levels
     - swapped cells: SLVT 26.0%, fails
   * - clock-path slew at every tree pin, both modes, SS, TT and FF
     - no pin over 60 ps (52.7 ps in the partition and at the top, at SS)
     - a weak buffer: 161.8 ps at SS, 9 of 14,279 pins over, fails
   * - bump list against the final grid
     - ``signoff/tehachapi_ebc.bumps.toml`` equals the list from the
       final layout
     - a moved point: fails

Flat timing's setup at SS rose from +1.8 ps (run r23) to +20.1 ps.

Beside the run
--------------

In a second clone at commit 3d0a891, ``make round-trip`` on the RTL gave
4 cycles for all 32 pairs (ROUND TRIP PASS), and ``make sim`` passed all
twelve bench runs on the RTL. CI (``.ci/run`` in a clean clone with an
empty HOME) passed 12 of 12 steps at commit c0b22aa, whose build stages
and checks are those of 3d0a891 (28 minutes, beside the partition's
sign-off) and again at commit 200a745, this run's records (22 minutes,
beside the top's release run). The top's release run (``signoff run
signoff/tehachapi_ebc.toml --release -j 8``, in its own folder of the same
clone, 22:09 to 22:51) compared its figures with this run's
``runs/signoff.csv`` and passed:

::

   SIGNOFF PASS tehachapi_ebc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Not judged
----------

Sign-off found nothing to judge in the same checks as in run r23, with the
same reasons: lock (no lock in a clone), frozen, antenna (the kit has no
antenna rules), rebuilt, faults, record (the recording runs write
``runs/signoff.csv``), and levels at the partition. ASAP7 has no LVS deck,
so the lvs check traced the GDS's metal and vias to the cells' pins and
extracted no device. The SRAMs and obstacle banks are black boxes with
typical-only views, so power, drop and the figures that contain them are
estimates.
