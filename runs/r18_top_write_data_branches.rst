r18: the top with write-data branches a side and driven partition inputs
========================================================================

The top was built again from its floorplan on, in a build folder of its
own, by the stages of ``make final-top``; each stage ran with the files
that commit 2437261 holds (the floorplan and placement changes are commit
5ba629c, the repair at global route cd50cf4, the routed repair 2437261).
Synthesis was reused by content from run r17, and the partition is run
r12's signed-off layout with its views. Commit e8b9de2 later merged the
routed repair's two loops that give nets a driving buffer into one
procedure, with the same cells and names.

Cause
-----

Most of run r17's router markers lay where the bank stack's M6 was fullest,
beside the pins of bank 2 (east edge, y = 140 to 170 um). On the routed
layout of run r17, 1,731 signal nets had pins on both sides of the stack
within its height, so that they had to cross it on M6, the only horizontal
layer over the banks. By their sources (each net traced back through
buffers):

- 619 from the banks' return registers and 366 partition ``obs_data``
  nets, the crossbar's crossing, which the plan allows for;
- 421 from the inverters after the parser's beat registers, and 46 more
  named ``bank_write_data``: the banks' write data, 290 of them with
  bank write-data pins. The parser's 256 beat registers feed all four
  banks, two with pins facing west and two facing east, so a bit left as
  one net crossed the stack, and the placer put its buffers on either side.
  The plan's M6 budget had no row for them.

The markers' nets were mostly these write-data nets, for example a
``BUFx3`` at x = 150 um driving bank 2's ``wd_in[19]`` on the east edge
and a gate on the west side.

Flat timing failed by 102.7 ps while the top read -9.3 ps. The partition's
timing view holds its input checks as single values, taken with no slew at
its pins, and gives the pins no slew limit, so no repair at the top looked
at them. On run r17's final layout and parasitics the slews at the
partition input pins (2,736, clock pins left out) were spread as follows:

::

   slew (ps)   0-100  100-200  200-300  300-400  over 400
   pins        1,056      786      507      231       156

and the worst flat path came through a ``NAND2x1`` whose pin net read
430 ps, after which a hold buffer inside the partition took 170.6 ps.

Changes
-------

- Floorplan (commit 5ba629c): each write-data bit gets one buffer for the
  west banks and one for the east banks, and the beat registers, their
  inverters and the 512 buffers are held in a region south of the stack,
  whose west and east edges lie in the channels. Timing-driven global
  placement removed all 512 buffers as redundant in a first attempt, and
  global placement diverged (GPL-0307) with the buffers in two regions of
  their own; the buffers are now marked do-not-touch for global placement
  only, since hold repair after the tree stopped on them otherwise
  (RSZ-3009).
- Repair at global route (commit cd50cf4): every net whose slew at a
  partition input exceeds 250 ps gets a ``BUFx6f`` at its driver.
- Repair on the routed top (commit 2437261): setup margin 25 ps and hold
  margin 15 ps (10 and 5 before); nets still over the slew limit and
  partition inputs over 290 ps get a driving ``BUFx6f``; a cell that only
  changed its threshold voltage keeps its wires.

Trial of the routed repair
--------------------------

On a copy of run r17's routed layout, the repair with the new margins and
the driving buffers for nets over the slew limit (without the partition
inputs and the threshold rule) gave after its finish stage:

::

   Timing: 26 nets over the slew limit after the repair given a driving buffer
   Timing: 1705 nets rerouted after the repair
   Routing: 805 markers left after the repair
   Timing: final at SS, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS -0.3 ps, TNS -0.3 ps
   Timing: final at FF, setup WNS 71.7 ps, TNS 0.0 ps, hold WNS -4.0 ps, TNS -5.7 ps

against -9.3 ps, -6.6 ps at FF, 55 slew misses and 578 markers in run
r17; 5 pins stayed over the slew limit (worst 377 ps). The trial's
database is not used further.

Placement
---------

::

   Write data: 256 bits split into west and east branches, 256 beat registers held south of the stack
   Region write_data holds 1024 cells at x = 141.48 to 195.48, y = 21.60 to 74.89
   Placed with 512 write-data branch buffers kept from the resizer

Nets with pins on both sides of the stack within its height, counted on
the placed database (3_4_place.odb) by the same script as above:

::

   y band (um)   80  100  120  140  160  180  200  220  240
   run r17       61  161  255  349  248   95  264  213   72   (1,719; 330 with write-data pins)
   run r18       67   89  189  245   95   95  136  191   92   (1,200; none)

Global route
------------

::

   Routing: 0 congested gcells after global routing
   Routing: global route, M6 over the bank stack 96355 of 172339 tracks in use (55.9%), worst gcell 100.0%
   Timing: 257 nets into partition inputs over 250 ps of slew given a driving buffer
   Timing: global route repaired at SS, setup WNS 6.5 ps, TNS 0.0 ps, hold WNS 12.8 ps, TNS 0.0 ps
   Routing: 0 congested gcells after the full route of the repaired netlist
   Routing: full route of the repaired netlist, M6 over the bank stack 98681 of 172339 tracks in use (57.3%), worst gcell 100.0%
   Timing: full route at SS, setup WNS 6.5 ps, TNS 0.0 ps, hold WNS -6.9 ps, TNS -16.4 ps
   Timing: full route at FF, setup WNS 67.7 ps, TNS 0.0 ps, hold WNS -8.6 ps, TNS -33.9 ps

Against run r17's full route: 5 congested gcells to none, M6 over the
stack from 66.7% (worst gcell 111.1%) to 57.3%, setup at SS from
-216.0 ps to +6.5 ps.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 9688, 1544, 1065, 320, 301
   Routing: 301 markers left by the detailed router
   Timing: detailed route at SS, setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 0.6 ps, TNS 0.0 ps
   Timing: detailed route at FF, setup WNS 70.6 ps, TNS 0.0 ps, hold WNS -10.4 ps, TNS -57.8 ps

Setup at SS from -197.1 to +11.4 ps against run r17, but 301 markers
against 221. They lie at the stack's edges at y = 110 to 215 um, most on
M6 at x = 180 to 185 um (y = 140 to 160 um) and x = 150 um. Their nets are
now the east write-data branches, which the repair at placement cut at
160 um with ``BUFx12f`` repeaters that stand south of the stack under its
own x range. The global route of one of them (``net551``, from x = 173 um,
y = 84 um to bank 2's ``wd_in[11]``) runs north over the stack on M7 at
x = 173 um, turns east on M6 at y = 159 um and drops to the pin at its
edge, so the east branches still reach bank 2's pins across the stack's
M6, only from above. The crossbar's return nets and select lines make the
rest.

Repair on the routed top
------------------------

::

   Clock: extracted balance round 1, target 549.5 ps, 25 roots delayed by 30 buffers
   Timing: extracted balance at SS, setup WNS 11.4 ps, TNS 0.0 ps, hold WNS -1.9 ps, TNS -1.9 ps
   Timing: extracted balance at FF, setup WNS 70.6 ps, TNS 0.0 ps, hold WNS -12.1 ps, TNS -43.7 ps
   [INFO RSZ-0046] Found 425 endpoints with hold violations.
   Timing: 0 nets over the slew limit after the repair given a driving buffer
   Timing: 26 nets into partition inputs over 290 ps of slew given a driving buffer
   Timing: 1 cells changed only their threshold voltage and keep their wires
   Timing: 1189 nets rerouted after the repair
   [INFO DRT-0199]   Number of violations = 44034, 3114, 1829, 1218, 1179, 1141, 1087
   Routing: 1087 markers left after the repair

The repair added 512 cells (416 hold buffers for the 15 ps hold margin,
although the repair's last message counts 39, 33 tree delay buffers, 37
slew buffers, 26 partition-input drivers), resized one and moved none. The
first routing session stopped in its third round on a pin without an access
point that the repair had not touched (``u_spine.bank_data[754]_reg/SI``,
DRT-1231); the stage unrouted that pin's net and routed again in a second
session, whose rounds are quoted. The router's markers rose from 301 to
1,087: 828 within the stack's x range, most at x = 180 to 185 um, and 259
east of it, most at y = 130 to 165 um, where bank 2's read-data pins are
and the east write-data branches reach its pins over the stack.

Final layout
------------

::

   Clock: final, 2772 spine registers at 510.9 to 562.8 ps, mean 546.4 ps, spread 51.9 ps
   Clock: final, u_part_ne clk at 290.7 ps   u_part_nw 283.9   u_part_se 292.6   u_part_sw 293.9
   Timing: final at SS, setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 70.5 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

All 512 write-data branch buffers and the 257 partition-input drivers of
the repair at global route are in the final database.

Trial: hold margin 5 ps
-----------------------

A copy of this run's detailed route was repaired again with the hold
margin at 5 ps, to see whether the 416 hold buffers made the markers. The
repair then found 54 hold endpoints and inserted 53 hold buffers, 477 nets
were rerouted (after the same DRT-1231 stop and a second session), and:

::

   Routing: 1054 markers left after the repair
   Timing: final at SS, setup WNS 11.4 ps, TNS 0.0 ps, hold WNS 6.8 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 70.6 ps, TNS 0.0 ps, hold WNS -0.1 ps, TNS -0.1 ps

The markers come from the routing of the repaired nets, whatever their
number, not from the hold buffers, so the 15 ps margin stays. The trial's
layout was not signed off and is not used further.

Sign-off
--------

``make signoff-top SIGNOFF_JOBS=4`` ran the top's sign-off on the final
layout with ``--record``, beside the trial above; the partition's run of
run r17 (the same layout, SIGNOFF PASS) served its levels check.

::

   SIGNOFF FAIL tehachapi_ebc (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: no miss in either mode at any corner; the check failed only on
  its pending row, which no longer applied and is removed. The flow's
  final report reads setup +11.2 ps at SS (``pkt_data[2]`` to
  ``pkt_ready``) and hold +8.4 ps at FF;
- electrical: 1 pin over the 320 ps slew limit in every mode and corner
  (``wire98/A``, 333.7 ps at SS), against 55 in run r17;
- routing: 1,095 markers, 421 of them shorts (309 on M6), against 583 and
  303; lvs: 27 shorts, as in run r17, one of which joins VSS to three
  signal nets and one of which joins two west write-data branches;
- drc: 205 markers in 8 rules (M5.S.2, M6.AUX.3, M6.S.1, M6.S.2, M7.S.2
  and V4, V5 and V6 spacing) on the deck's 259 of 1,292 windows, at the
  router markers, against 61 in 5 rules;
- ir 1.63% (11.4 mV), under the 2% limit; clocks, power (261.86 mW, each
  partition at its run's 54.38 mW), levels and the other checks passed;
  24 checks passed in all, 90 minutes at 4 jobs.

Own checks
----------

Run by their make targets on the final layouts of both levels, each step
as ``make signoff`` runs it:

::

   Flat: func at SS, setup WNS 5.0 ps, TNS 0.0 ps, 0 failing; hold WNS 10.2 ps, TNS 0.0 ps, 0 failing
   Flat: func at FF, setup WNS 70.5 ps, TNS 0.0 ps, 0 failing; hold WNS 3.9 ps, TNS 0.0 ps, 0 failing
   Flat: shift at SS, setup WNS 1830.2 ps, TNS 0.0 ps, 0 failing; hold WNS 10.2 ps, TNS 0.0 ps, 0 failing
   Flat: shift at FF, setup WNS 1889.5 ps, TNS 0.0 ps, 0 failing; hold WNS 3.9 ps, TNS 0.0 ps, 0 failing
   SCAN PASS: 20 chains
   worst round trip 4 cycles, limit 8
   Vt: pass SLVT share 0.0% of 38682 cells, at most 25%
   Vt: pass SLVT share 0.1% of 22844 cells, at most 25%
   layout-final: PASS, SLVT share and floorplan targets met at both levels

All ten steps passed: flat timing, scan shift through the 4 partition and
20 top chains, the four-state reset simulation, the round trip and the
layout checks on the final layouts, and each bad-input companion failed as
it must (flat timing with the partition's capacitances times four failed
with setup -755.2 ps on 28,866 endpoints and hold -79.0 ps on 337; a broken
scan chain, an open reset, late returns to ``u_part_sw``, and partition
cells swapped to SLVT). Flat timing, which failed by 102.7 ps in run r17,
now passes: the nets into partition pins over 250 ps of slew were driven at
global route (257 nets) and on the routed layout (26 more).

Trial: branch buffers moved into the channels
----------------------------------------------

In a scratch folder from this run's floorplan, global placement was
followed by a move of each side's 512 branch buffers into its channel
below the stack (x = 6 to 18 um beyond the stack's edge, y = 2 to 14 um
below it); in this run the placer had spread them over x = 150 to 193 um,
208 of the west and 172 of the east buffers under the stack's own x range. The first global route then read M7 over the
stack's three southern strips at 52.8 to 55.8% against 63.7 to 65.2%, and
every other strip within 2 points; M6 over the stack stayed at 56.0%. The
branches still ran west under the stack: their repeaters (``wire551`` at
x = 172.1 um, y = 83.9 um for ``write_data_east_11``) were inserted by the
repair inside timing-driven global placement, while the buffers stood in
their region, and did not move with them. The trial was stopped after the
repair at global route and its databases are not used further.

Next
----

The markers now sit where the east write-data branches reach bank 2's pins
across the stack's M6 from above, beside that bank's read-data pins. The
branches and their repeaters should stand in the east channel, so that the
branches run north beside the stack and enter the pins on M4 from the
east: for that the repeaters that timing-driven placement inserts on the
branches must go with the buffers, or be removed and inserted again after
the move. The repair stage's routing should be given guides that respect
the gcells' capacity. Neither has been done.
