r23: one make signoff from a clean checkout, and release 1.0
============================================================

``make signoff RUN=r23`` ran once, uninterrupted, in a fresh clone of main
at commit d02ab31, with ``build/`` a link to an empty cache folder. No file
of the clone changed while it ran. It started at 20:57 and ended at
02:03 (5 hours 6 minutes), and its last line was:

::

   signoff: 18 passed, 0 failed

Both levels came out the same as in run r22, to the byte of their DEF
files, so every figure of run r22 holds for this run. The views differ
from run r22's only in their headers, which now name run r23 and commit
d02ab31. ``signoff run --release`` at both levels, each in a folder of its
own in the same clone, gave SIGNOFF PASS on the same layouts.

Partition
---------

Synthesis to GDS and views took 1 hour 21 minutes (20:56 to 22:17). The
repair on the routed layout rerouted 442 nets, and its router stopped
once on a pin without an access point
(``g_lane[1].u_lane.u_brick_fifo.entry[2157]_reg/SI``, as in runs r19 and
r22), whose net the next session routed clean.

::

   Timing: final at SS, setup WNS 31.0 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 192.1 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   Timing: final, worst clock-pin slew 52.7 ps at clkbuf_leaf_35_g_lane\[0\].u_lane.u_slot_buffer.ahead_clk/A
   Cells: 38695 cells, 6807 um2, LVT 74.5%, RVT 25.5%, SLVT 0.0%, utilization 62.2%

Sign-off ran beside the top's flow on 4 jobs (45.5 minutes):

::

   SIGNOFF PASS ebc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=27360 die_area_um2=23515 core_area_um2=23445 cell_area_um2=6806.8 wire_length_um=2.9266e+05
            power_mw=54.404 setup_slack_ns=0.031006 hold_slack_ns=0.004124 timed_endpoints=45256

and the release run, started beside it in its own folder:

::

   SIGNOFF PASS ebc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run also passed the record check (18 of 18 figures within 2%
of ``runs/signoff.csv``), which the recording run does not judge. Mutants:
27 of 30 caught (3 proved equivalent) and 18 of 20 control mutants (2
equivalent). Coverage: 255 of 255 lines and 77 of 77 branches, with the
``LANES`` = 1 row switch excluded. Static drop: 0.38% (2.69 mV) on
``VSS`` and 0.37% on ``VDD``, against 1%.

Top
---

Synthesis to GDS took 2 hours 54 minutes (22:17 to 01:11), the same
stages with the same figures as run r22:

::

   Timing: full route at SS, setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
   Timing: full route at FF, setup WNS 213.5 ps, TNS 0.0 ps, hold WNS -7.8 ps, TNS -7.8 ps
   Timing: detailed route at SS, setup WNS -21.0 ps, TNS -104.2 ps, hold WNS -0.4 ps, TNS -0.4 ps
   Timing: detailed route at FF, setup WNS 184.1 ps, TNS 0.0 ps, hold WNS -13.5 ps, TNS -233.5 ps
   Timing: routed, pass 2 at SS, setup WNS 30.9 ps, TNS 0.0 ps, hold WNS 20.2 ps, TNS 0.0 ps
   Timing: routed, pass 2 at FF, setup WNS 202.5 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps
   Timing: the first pass's routed result has no marker, no slack miss and no pin over a limit, no second repair
   Clock: final, 2773 spine registers at 583.9 to 658.0 ps, mean 612.4 ps, spread 74.1 ps
   Clock: final, worst clock-pin slew 53.9 ps at u_spine.g_bank__2__.u_bank.u_output_gate.u_icg_w/A, 0 of 4043 pins over 60 ps

The first detailed route ended at 8 markers after 16 rounds, which the
repair's routing cleared. The repair's router stopped twice on a pin
without an access point, on nets that the repair had not touched
(``u_spine.u_merge.g_lane[7].u_queue.entry_above[5]_reg/SI``, then
``ld_data[78]_reg/SI``), and its third session ended at 0 markers
(00:07, 00:25 and 01:05).

Sign-off of the top ran beside its views and the own checks on 8 jobs
(47.7 minutes):

::

   SIGNOFF PASS tehachapi_ebc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=15781 die_area_um2=1.3161e+05 cell_area_um2=3497.3 wire_length_um=6.9196e+05
            power_mw=262.54 setup_slack_ns=0.026519 hold_slack_ns=0.007877 timed_endpoints=18812

Setup +26.5 ps at SS (``pkt_valid`` to ``u_spine.bank_write_addr[0]_reg``)
and hold +7.9 ps at FF. The worst slew is 310.7 ps at ``place15581/A``
against 320 ps at SS. Static drop: 1.31% (9.18 mV) on ``VSS`` and 1.25% on
``VDD``, against 2%, with each partition copy loaded with its 54.4 mW.
Mutants: 29 of 30 and 18 of 20. Coverage: 501 of 501 lines and 177 of 177
branches. The bench's twelve runs passed, ``+test=headers`` among them.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4`` ran at both levels in
the same clone, each with its own ``--out`` (the partition from 22:18
beside the partition's sign-off, the top from 01:13 beside the top's),
with nothing listed in ``signoff/pending``:

::

   SIGNOFF PASS ebc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tehachapi_ebc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs compared their figures with ``runs/signoff.csv`` in the
record check and passed it, and their figures equal those of the
recording runs above.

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
     - met: func setup +1.8 ps at SS, hold +4.1 ps at FF; shift setup
       +3,361.1 ps at SS, hold +4.1 ps at FF; 0 failing endpoints
     - the partition's capacitances times four: fails on setup at SS
   * - scan shift of the final netlists
     - SCAN PASS, 20 chains
     - a broken chain: 1,409 errors
   * - four-state reset
     - XCHECK PASS
     - an open reset: XCHECK FAIL
   * - round trip of every lane to every bank
     - 4 cycles for all 32 pairs, at most 8 allowed
     - late returns: 10 cycles, fails
   * - SLVT share and floorplan targets
     - 0.0% (partition) and 0.1% (top); floorplan check passed at both
       levels
     - swapped cells: SLVT 26.0%, fails
   * - clock-path slew at every tree pin, both modes, SS, TT and FF
     - no pin over 60 ps (52.7 ps partition, 53.9 ps top at SS)
     - a weak buffer: 88.0 ps, 9 of 14,279 pins over, fails
   * - bump list against the final grid
     - ``signoff/tehachapi_ebc.bumps.toml`` equals the list from the
       final layout
     - a moved point: fails

The top's views took 4 minutes and the own checks 47 minutes in all
(flat timing 10 of them), beside the top's sign-off.

Beside the run
--------------

In the same clone after the run, ``make round-trip`` on the RTL gave 4
cycles for all 32 pairs (ROUND TRIP PASS), and ``make sim`` passed all
twelve bench runs on the RTL. ``signoff lock`` passed in the project's own
checkout (a clone has no lock to compare). ``make integration-notes
RUN=r23`` wrote the integration notes from this run's build; every figure
equals run r22's, as the layouts do. CI (``.ci/run`` in a clean clone with
an empty HOME) passed 12 of 12 steps at commit d02ab31 (19 minutes) and
again at commit d38a7e1, the notes and README of this run (29 minutes,
beside the top's release run).

Not judged
----------

Sign-off found nothing to judge in these checks, with these reasons:
lock (no ``../shared/lock`` in a clone), frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), faults (none listed), record (the recording
run writes ``runs/signoff.csv`` rather than compares it; the release runs
compare it), and at the partition levels (it holds no hardened block).
The lvs check notes that ASAP7 has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins and no device was extracted. The SRAMs and
obstacle banks are black boxes taken as their LEF pins, with typical-only
views, so power, drop and the figures that contain them are estimates.

