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

Next
----

- The balance on each extraction targets the latest sink, so each pass
  moves the whole tree later (target 616.0 ps in the first pass, 642.3 ps
  in the second), and the hold repair pays for the moves with hundreds of
  buffers.
- The full route's estimate of the tree misses the detailed routes by up
  to 19 ps at a bank's clock pin, the cause of most of the repair.
