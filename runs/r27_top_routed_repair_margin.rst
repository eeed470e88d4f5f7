r27: the routed repair with the full route's hold margin
========================================================

Trial r26 showed the estimate holding through detailed routing: after the
routed repair's balance only one endpoint missed hold, by 1.0 ps at FF,
yet the repair added 378 cells, because its 15 ps hold margin took every
endpoint that the routes left between 0 and 15 ps. In this trial the
routed repair keeps 8 ps of hold margin, the full route's
(``flow/top/eco.tcl``, commit 3d0a891); its setup margin stays 25 ps.

The stages ``eco``, ``eco_extract``, ``eco_again`` and ``finish`` ran by
their scripts on a copy of trial r26's detailed route (``5_2_route.odb``
and its extraction), in a build folder of its own, with r23's partition
views. This is a trial of the flow and not a build of one commit from a
clean checkout. Neither GDS nor sign-off was run on it. A first start of
the same stages was ended with the session before its routing had ended,
and has no result. The trial
folder's name was used before for the full route's 20 ps margin, whose
result record r26 gives.

The repair
----------

Up to the hold repair the stage did what it did in trial r26 (the same
database, the same scripts): 10 delay buffers balanced the tree to
553.1 ps, and one endpoint then missed hold, by 1.0 ps at FF. With the
8 ps margin:

::

   Timing: extracted balance at FF, setup WNS 207.9 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   Timing: 1 cells changed only their threshold voltage and keep their wires
   Timing: 144 nets gained or lost a pin of a cell that stays, and are rerouted
   Timing: 163 nets rerouted after the repair

The cells were counted by name between the detailed route's database and
the repair's (``5_4_eco.odb``): 73 added (38 named ``hold``, 24 ``wire``,
10 ``clock_delay`` and 1 ``clock_split``), 1 changed in threshold voltage
only, and none removed. Trial r26 had added 378.

Where the added cells stand, against the pin edges of the banks (west
edge x = 160.5 um for banks 0 and 1, east edge x = 193.7 um for banks 2
and 3; the keep-out without rows reaches 4.3 um from each edge): 13 of
the 73 lie within 10 um of a pin edge, and 21 within 20 um. The nearest
11 (5.8 to 7.0 um) are slew buffers on the west write-data branches
(``write_data_west_27`` and ``_67`` to bank 1's ``wd_in``), at the
branch repeaters beside bank 0.

The 163 nets were routed in one router session against the real
capacity, keeping every other route: 1,789, 97, 59, 39, 39, 2, 2 and 0
markers. The second pass found nothing to repair:

::

   Timing: first repair routed at SS, setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   Timing: first repair routed at FF, setup WNS 212.3 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps
   Timing: the first pass's routed result has no marker, no slack miss and no pin over a limit, no second repair

The finish stage read:

::

   Clock: final, worst clock-pin slew 52.7 ps at u_spine.g_bank\[2\].u_bank.u_sram_clock/Y, 0 of 3967 pins over 60 ps
   Timing: final at SS, setup WNS 39.0 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 212.3 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps

Hold at FF came out 3.9 ps under the 8 ps margin on the repair's own
routes, against 5.9 ps under 15 ps in trial r26 with 771 rerouted nets.
The spine registers' arrivals spread 509.2 to 606.7 ps after the balance
(72.7 ps before it), since the balance delays only the early roots.

The layout holds 24,225 cells without taps and fill (5,876 taps).

The repair stage took 73 minutes, against about 40 in trial r26, since
the clean build's partition was routing beside it; its router process ran
at a lower priority from its 25th minute.

What is left
------------

- GDS and sign-off were not run on this trial. The clean build of commit
  3d0a891 (run r28) carries the same margin.
- Hold at FF after the repair is +4.1 ps in the flow's own extraction;
  sign-off's extraction of the same layout was not read.
