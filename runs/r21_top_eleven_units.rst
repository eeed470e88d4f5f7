r21: the top at 11 units with the new parser and run r19's views
================================================================

The top was built in the project's build folder by ``make final-top``
from commit 9325571's flow: the new parser (commit 78f5dfc), run r19's
partition views, the spine at 11 units and the banks 0.48 um apart. The
run was stopped during its first detailed route and resumed from the
stage databases by content at commit 15490f2, which changed no stage
input. The repair stages then ran with each later commit's
``flow/top/eco.tcl``, and the second repair pass was run by hand
(``flow/top/eco_again.tcl`` on the same build folder) after the changes
below, so this run is a trial of the flow and not a build of one commit.

Up to detailed routing
----------------------

::

   Routing: 0 congested gcells after global routing
   Timing: global route at SS, setup WNS -6.3 ps, TNS -7.6 ps, hold WNS -2.0 ps, TNS -2.0 ps
   Timing: global route at FF, setup WNS 203.8 ps, TNS 0.0 ps, hold WNS -15.4 ps, TNS -376.3 ps
   Clock: global route, worst clock-pin slew 125.0 ps at u_spine.u_control.u_counts_gate.u_icg_e/A, 14 of 3807 pins over 60 ps
   Clock: full route, worst clock-pin slew 59.3 ps at clock_delay16630/A, 0 of 3915 pins over 60 ps
   Timing: full route at SS, setup WNS 17.4 ps, TNS 0.0 ps, hold WNS 10.6 ps, TNS 0.0 ps
   Timing: full route at FF, setup WNS 211.7 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps

The bank-2 edge used 83, 87 and 79% of M3, M5 and M7 at the first global
route. The detailed router's markers by round (16 rounds):

::

   9,243  1,237  927  249  167  153  138  136  136  112  69  42  36  21  21  21  12

The 12 markers (5 shorts, 6 end-of-line keep-outs on M6 and one V4 cut
spacing) all lie in one spot at the stack's east pin edge, x = 192.8 to
193.9 um, y = 158.0 to 161.4 um, against 301 along both edges at 9 units
(run r18) and 4 in trial r20b:

.. image:: ../doc/images/tehachapi_ebc_stack_r21.png
   :width: 45%

The estimate missed again after detailed routing
------------------------------------------------

::

   Timing: detailed route at SS, setup WNS -9.4 ps, TNS -12.9 ps, hold WNS -10.3 ps, TNS -30.2 ps
   Timing: detailed route at FF, setup WNS 187.3 ps, TNS 0.0 ps, hold WNS -22.6 ps, TNS -1432.8 ps
   Clock: detailed route, worst clock-pin slew 79.6 ps at ctl_edges\[33\]_reg/CLK, 3 of 3915 pins over 60 ps

Setup fell by 26.8 ps and hold at FF by 30.7 ps from the full route's
figures. The clock moved: the clock pins of banks 0 and 2 came 19.0 and
17.9 ps later at SS than the full route had estimated (591.4 and 616.0 ps
against 572.4 and 598.1 ps), the north partitions' 6 to 7 ps later and the
south ones' 5 to 7 ps earlier, and the spine registers' mean 4.4 ps later.
The worst clock pin, ``ctl_edges[33]_reg/CLK``, sat on a leaf of the west
counts gate that reached four registers 41 to 49 um from its ``BUFx24``
and this one 115 um away; the global routes read it at 50.6 ps.

First repair pass
-----------------

The balance on the extraction took the latest sink, bank 2's clock pin at
616.0 ps, as its target and added 53 delay buffers; the partitions' clock
pins moved 24 to 72 ps later. Then ``repair_design`` buffered 77 nets
(76 slew misses) with 122 buffers, and the hold repair added 530
``BUFx2`` cells at a 15 ps margin, from a worst hold of -39.1 ps at SS
after the balance (its own line, RSZ-0032, reports 43 hold buffers; the
count here is of the new cells in the database). A split of
the slow clock leaf put its buffer 6.6 um from the driver, which left the
register's pin at 88.9 ps on the estimate. 706 cells were inserted and
1,327 nets rerouted. The router's sessions:

::

   session 1: 3,824  541 ...  [ERROR DRT-1231] Pin ld_data\[57\]_reg/SE does not have access point
   session 2: 3,845  542 ...  [ERROR DRT-1231] Pin u_spine.bank_write_data\[234\]_reg/SI does not have access point
   session 3: 3,845 ... 1  1  1  0 markers

Both pins belong to nets that the repair did not touch, and no inserted
cell stood within 1 um of ``ld_data[57]_reg`` in its row, so a free site
beside each inserted cell, tried in the first session, was taken out
again. Extracted, the first pass's routes read:

::

   Timing: first repair routed at SS, setup WNS -38.0 ps, TNS -100.5 ps, hold WNS 3.9 ps, TNS 0.0 ps
   Timing: first repair routed at FF, setup WNS 164.6 ps, TNS 0.0 ps, hold WNS -7.8 ps, TNS -7.8 ps
   Clock: first repair routed, worst clock-pin slew 57.9 ps at ctl_edges\[33\]_reg/CLK, 0 of 4023 pins over 60 ps

Second repair pass
------------------

The second pass balanced the tree again, to bank 1's pin at 642.3 ps (32
delay buffers), which took setup at SS from -38.0 to -1.1 ps; it then
buffered 9 nets (13 buffers), mended setup on 3 endpoints and added 338
hold buffers (RSZ-0032: 17), 383 new cells in all, and rerouted 754
nets. Its router ended at 0 markers, but the stage stopped:

::

   Error: eco_route.tcl, 28 eco_route: the design has unrouted nets

The same session run again by hand with ``design_is_routed -verbose``
named one net, ``_10706_``. The repair had swapped the inputs of
``_25448_`` (an ``AO21x1`` that also changed from LVT to SLVT), so that the
net, now on pin A2, kept its wire to A1; the stage counted the cell as
unchanged, since it kept its place and its footprint, and left the wire.
The router removed it and did not route the net again. The stage now
reroutes every net that gained or lost a pin of a cell that stays (755
nets on this pass, where counting each such cell as changed took 2,203).
Trial r20b's second session had stopped on the same message.

The second pass ran again with that change (755 nets rerouted), and its
router ended at 0 markers with every net routed. The finish stage, and
the GDS merge by the GDS rule's commands, then gave:

::

   Clock: final, 2773 spine registers at 615.4 to 707.9 ps, mean 637.8 ps, spread 92.5 ps
   Clock: final, worst clock-pin slew 58.1 ps at ctl_edges\[33\]_reg/CLK, 0 of 4087 pins over 60 ps
   Timing: final at SS, setup WNS -14.9 ps, TNS -19.5 ps, hold WNS 24.2 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 171.6 ps, TNS 0.0 ps, hold WNS 11.3 ps, TNS 0.0 ps

Three endpoints miss setup at SS: the spare result gate's enable
(``u_spine.u_merge.u_spare_gate.u_icg/ENA``, -14.9 ps) from ``res_ready``,
and two of the parser's load counters from ``pkt_valid`` (-2.9 and
-1.6 ps). The first path starts at the port's budget, counted from the
port register's clock at 669.5 ps, and meets the gate's clock at 423.4 ps;
on its way it passes three hold buffers ahead of the port's input buffer
(``hold17421`` from an earlier stage, ``hold20347`` from the first pass
and ``hold20719`` from the second), which both loads of that buffer
pay for. The hold repair ran with no setup margin, so it could take the
path down to 0 ps on the estimate, and the routes took it further. The
hold repair on the routed layout now keeps the setup repair's 25 ps.

Sign-off
--------

Sign-off ran on this layout (``signoff run signoff/tehachapi_ebc.toml -j 6``
with an output folder of its own and without ``--record``, 49 minutes
beside run r22):

::

   SIGNOFF FAIL tehachapi_ebc (not signed off): 25 passed; failed: routing, drc, lvs, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.016167 hold_slack_ns=0.011304 cell_area_um2=3518.6 wire_length_um=6.9257e+05 power_mw=367.77

Each of routing, drc, lvs and electrical failed on one item only,
``nothing fails under the pending row tehachapi_ebc:...: remove the
row``: the router markers, DRC markers (the deck read 274 of 1,368
windows), LVS shorts and the slew miss of run r18 are gone, and the four
rows are removed. The record check compared the figures with run r18's
row in ``runs/signoff.csv`` (cell area 3,518.6 against 3,355.3 um2, die
131,607 against 125,187 um2 for the wider spine, wire 692,574 against
656,145 um, power 367.8 against 261.9 mW) and failed, as it must for a
new layout that is not recorded. Slack passed in every mode and corner:
setup +16.2 ps at SS and hold +11.3 ps at FF, where the flow's final
report read -14.9 ps of setup on the port path above. IR drop 1.61%
(11.3 mV); worst clock-pin slew at TT 53.5 ps. Power counts each
partition at the 80.7 mW of run r19's sign-off, whose bench moved the
inputs in the workload.

The own clock-slew check (``make clock-slew-final
FINAL_CLOCK_SLEW_LEVELS=top``) passed on this layout: 58.1 ps at SS,
53.5 ps at TT and 51.4 ps at FF, 0 of 4,087 pins over 60 ps, func and
shift. The other own checks did not run on it.

Next
----

- The balance on each extraction targets the latest sink, so each pass
  moves the whole tree later (target 616.0 ps in the first pass, 642.3 ps
  in the second), and the hold repair pays for the moves with hundreds of
  buffers.
- The full route's estimate of the tree misses the detailed routes by up
  to 19 ps at a bank's clock pin, the cause of most of the repair.
