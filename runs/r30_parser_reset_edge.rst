r30: both levels rebuilt for the parser's reset-edge change (unfinished)
=======================================================================

Why
---

Commit 1986737 changes the spine's packet parser so that a beat that
moves at the first edge that samples ``rst_n`` low leaves no trace. Before
it, a load body beat taken at that edge had its low pair written and its
high pair dropped, so the edge store held a record torn between two
packets; the reset run of commit 27df7c3 fails on that RTL with both
seeds. The signed-off layouts of runs r28 and r29 hold the old parser, so
the top must be laid out again. The partition's RTL is unchanged.

How it ran
----------

The build folder was empty: no database of an earlier run was on the
machine. In a clone with ``build/`` a link to an empty cache folder:

- ``make views-partition gds-partition RUN=r30`` at commit 1847c07
  (18:28 to 20:23), since the partition's RTL and flow are the same as at
  the current commit;
- ``make synth-top RUN=r30`` at commit 1986737;
- ``make final-top RUN=r30`` at commit 27df7c3, which took the
  partition's stages as built (only its synthesis ran again, on the
  changed spine file, and gave the same netlist).

The top's GDS was written at 23:47. The sign-off runs and own checks
(``make signoff RUN=r30``) have not run yet.

Partition
---------

The partition's routed repair met the DRT-1231 stop of run r19 at
``g_lane[1].u_lane.u_brick_fifo.entry[2157]_reg/SI`` and routed again,
and its finish stage gave run r23's figures (the byte comparison of the
DEF with run r23's was not made, since no database of run r23 is left):

::

   Cells: 38695 cells, 6807 um2, LVT 74.5%, RVT 25.5%, SLVT 0.0%, utilization 62.2%
   Timing: final at SS, setup WNS 31.0 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 192.1 ps, TNS 0.0 ps, hold WNS 4.1 ps, TNS 0.0 ps

Top
---

Synthesis gave 15,793 spine cells, against 15,781 in run r28. The first
``make final-top`` stopped in the floorplan:

::

   Write data: 256 bits split into west and east branches, 255 beat registers held south of the stack
   Error: floorplan.tcl, 244 Found 255 beat registers for 256 write-data bits

Synthesis had put a ``BUFx2`` between ``bank_write_data[1]_reg`` and its
output inverter, since that bit also feeds the header decode (read from
``1_synth.v``). Commit 6bc0b6d makes the floorplan step back through
buffers to the register, and the region south of the stack again holds
1,024 cells (256 registers, 256 inverters and two branch buffers a bit).

Up to the detailed route the top read:

::

   Timing: clock tree at SS, setup WNS 25.4 ps, TNS 0.0 ps, hold WNS -52.0 ps, TNS -4781.2 ps
   Timing: timing repair at SS, setup WNS 17.5 ps, TNS 0.0 ps, hold WNS 20.6 ps, TNS 0.0 ps
   Timing: timing repair at FF, setup WNS 179.3 ps, TNS 0.0 ps, hold WNS 14.9 ps, TNS 0.0 ps
   Timing: global route repaired at SS, setup WNS 20.2 ps, TNS 0.0 ps, hold WNS -43.4 ps, TNS -150.0 ps
   Timing: full route at SS, setup WNS 21.2 ps, TNS 0.0 ps, hold WNS -6.8 ps, TNS -8.8 ps
   Timing: full route at FF, setup WNS 223.3 ps, TNS 0.0 ps, hold WNS -15.7 ps, TNS -32.8 ps

Run r28's full route had read setup +19.7 ps and hold +1.2 ps at FF. Here
the full route's hold repair stopped after 3 buffers:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3 hold buffers.

The misses are scan inputs of the parser's load registers, whose clock
gate (``u_load_gate``) comes 80 ps after the launching registers' gate
(``u_counts_gate``). The worst, ``ctl_edges[53]_reg`` to
``ld_addr[9]_reg/SI``, has 782.7 ps of setup slack at SS (placement
estimate of the full route's database, -20.8 ps hold at FF there). On
the same database and estimate, the routed repair's own hold command
(``repair_timing -hold -setup_margin 25 -hold_margin 8
-max_buffer_percent 5``) met every endpoint with 33 buffers, the worst at
+8.0 ps, so no flow change was made for it.

The detailed route ran from 21:39 to 23:13 and reached no marker in its
13th round (11,062, 1,442, ... 84, 6, 0). The routed repair added 18 slew
buffers and 54 hold buffers, changed one cell in threshold voltage only,
and rerouted 152 nets in one router session to no marker; its second pass
found nothing to repair:

::

   Timing: detailed route at SS, setup WNS 22.2 ps, TNS 0.0 ps, hold WNS -9.7 ps, TNS -11.6 ps
   Timing: detailed route at FF, setup WNS 233.1 ps, TNS 0.0 ps, hold WNS -16.9 ps, TNS -72.4 ps
   Timing: final at SS, setup WNS 25.1 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 235.6 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps

These are the flow's own figures; the final hold at FF is 6.6 ps under
the repair's 8 ps margin.

Open
----

The top's views, both sign-off runs, every own check on the final
layouts and ``--release``.
