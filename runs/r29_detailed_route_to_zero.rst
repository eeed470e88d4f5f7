r29: the top's detailed route run to no marker (commit 4c71cbe)
===============================================================

Why
---

In run r28 the top's detailed router stopped at its cap of 16 rounds with
18 markers left, while its markers were still falling (98, 54, 54 and 18
in its last four rounds). All but one lay in one spot at bank 2's east
pin edge, x = 192.7 to 193.9 um and y = 161.1 to 164.5 um: shorts on M6
and end-of-line keep-outs on M4 and M6 among the nets to the bank's
write-data pins ``wd_in[66]`` to ``wd_in[132]``, which sit on M4 at a
0.048 um pitch (read from run r28's routed database). Run r21 had left 12
markers in the same spot. The routed repair's router cleared them, so
the final layouts passed, but the detailed route itself did not end
clean. Commit 4c71cbe gives the router up to 64 rounds, its own default;
it still stops on its own once no marker is left.

How it ran
----------

``make signoff RUN=r29`` ran once in a fresh clone of commit 4c71cbe
whose build folder was a copy of run r28's. The stages are redone when
the content of their inputs changes, so make rebuilt the top from its
detailed route on (only ``flow/top/detail_route.tcl`` changed) and took
every earlier stage of both levels from run r28. It then ran both
sign-off runs and every own check. It started at 23:31 and ended at
03:44 (4 hours 13 minutes), and its last line was:

::

   signoff: 18 passed, 0 failed

This is not a build from a clean checkout; run r28 is the last one.

Detailed route
--------------

The same input and the same 12 threads gave the same first 16 rounds as
run r28. The router then went on to no marker at its 33rd round:

::

   10152 1432 893 259 239 225 209 204 192 174 151 139 107 98 54 54 18
   56 22 10 8 7 2 2 2 1 1 1 1 1 1 10 0
   Routing: 0 markers left by the detailed router

It took 2 hours 46 minutes (23:32 to 02:18), against 2 hours 19 minutes
for 16 rounds in run r28; the 17 more rounds took 26 minutes. The picture
shows the bank stack with 20 um around it after the detailed route, with
no marker (``make stack-picture`` on this run's detailed route; markers
would show red):

.. image:: ../doc/images/tehachapi_ebc_stack_r29.png
   :width: 45%

Timing on the extracted detailed route equals run r28's to the tenth of a
picosecond, so the routes that differ do not move the worst paths:

::

   Timing: detailed route at SS, setup WNS 23.1 ps, TNS 0.0 ps, hold WNS -8.3 ps, TNS -8.3 ps
   Timing: detailed route at FF, setup WNS 221.7 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -13.8 ps
   Clock: detailed route, worst clock-pin slew 90.9 ps at ctl_edges\[47\]_reg/CLK, 2 of 3945 pins over 60 ps

Hold at FF still falls from +1.2 ps on the full route's estimate, so the
routed repair still needs its hold buffers (see the README's weaknesses).

Routed repair and finish
------------------------

::

   [INFO RSZ-0038] Inserted 23 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   Timing: 143 nets rerouted after the repair
   Timing: the first pass's routed result has no marker, no slack miss and no pin over a limit, no second repair
   Clock: final, worst clock-pin slew 52.9 ps at u_spine.g_bank\[2\].u_bank.u_sram_clock/Y, 0 of 3967 pins over 60 ps
   Timing: final at SS, setup WNS 38.8 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 211.9 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps

The repair (02:18 to 02:52) added 72 cells by name between the detailed
route's database and its own (38 named ``hold``, 23 ``wire``, 10
``clock_delay`` and 1 ``clock_split``), changed one in threshold voltage
only and removed none, against 73 in run r28. It rerouted 143 nets in one
router session (1,176, 11, 11, 3, 3 and 0 markers), against 163. The
final layout holds 30,092 cells without fill
(``flow/report/cell_classes.tcl``): 14,549 from synthesis, 557 in the
tree, 2,175 hold buffers, 6,934 repair buffers, 5,876 taps and 1 tie cell.

Sign-off
--------

The partition's sign-off ran again on run r28's layout (46.6 minutes, 4
jobs) and gave its figures:

::

   SIGNOFF PASS ebc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's (43.3 minutes, 8 jobs):

::

   SIGNOFF PASS tehachapi_ebc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: synth_cells=15781 die_area_um2=1.3161e+05 cell_area_um2=3464 wire_length_um=6.9075e+05
            power_mw=262.31 setup_slack_ns=0.038839 hold_slack_ns=0.006023 timed_endpoints=18812

Setup +38.8 ps at SS (``u_spine.g_lane[1].u_queue.head_valid_reg`` to
bank 0's ``addr_in[3]``) and hold +6.0 ps at FF
(``u_spine.bank_write_data[101]_reg`` to bank 0's ``wd_in[101]``), against
+39.0 and +6.8 ps in run r28. Worst slew 286.1 ps at ``place13519/A``
against 320 ps. Static drop 1.31% (9.17 mV) against 2%, each partition
copy loaded with its 54.4 mW. Power 262.3 mW. Mutants 29 of 30 and 18 of
20; coverage 501 of 501 lines and 177 of 177 branches. The figures that it
wrote to ``runs/signoff.csv`` replace run r28's for the top (setup, hold,
cell area, wire length and power).

``signoff run --release`` on this layout, in its own folder on 8 jobs
(03:53 to 04:38), checked the record against those figures and passed:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tehachapi_ebc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's layout is run r28's, whose release run passed (28 checks).

Own checks
----------

Each passed on the final layouts and netlists and failed on its bad input:

- flat timing, four copies: func setup +18.9 ps at SS and hold +4.1 ps at
  FF (run r28: +20.1 and +4.1 ps), shift met by more, 0 failing endpoints;
- scan shift of the final netlists, four-state reset, and the round trip
  (4 cycles for all 32 pairs);
- SLVT share 0.0% (partition) and 0.2% (top), floorplan checks of both
  levels;
- clock-path slew: no pin over 60 ps at SS, TT or FF in either mode (worst
  52.7 ps in the partition and 52.9 ps at the top, at SS);
- the bump list equals the one read from the final layout.

Result
------

The top's detailed route now ends at no marker, and the routed repair
still changes tens of cells and routes them in one session. Both levels
of commit 4c71cbe pass sign-off. The layouts are in
``/var/cache/tehachapi-ebc/clean_r29``, outside the repository.
