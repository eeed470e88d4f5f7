r30: both levels rebuilt and signed off for the parser's reset-edge change
==========================================================================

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

- ``make views-partition gds-partition RUN=r30``, started at commit
  1847c07 (18:28 to 20:23), since the partition's RTL and flow are the
  same as at the current commit; the clone had moved to commit 1986737,
  which changes only the spine's parser, before the views stage, so the
  partition's views name commit 1986737 in their headers;
- ``make synth-top RUN=r30`` at commit 1986737;
- ``make final-top RUN=r30`` at commit 27df7c3, which took the
  partition's stages as built (only its synthesis ran again, on the
  changed spine file, and gave the same netlist).

The top's GDS was written at 23:47. On the next day the clone was made
again from commit 56c4807, whose RTL and flow files are those of commit
6bc0b6d (the commits after it change only documents and records), with
``build/`` linked to the same cache folder, and ``make signoff RUN=r30``
ran there from 01:07 to 02:59. Every stage's stamp matched its inputs, so
no stage of either level was built again; only the top's check of its
routed repair (``eco_again``), which writes no database, ran again and
read the same figures.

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

The final layout holds 29,635 cells without fill
(``flow/report/cell_classes.tcl``): 14,499 from synthesis, 555 in the
tree, 2,068 hold buffers, 6,636 repair buffers, 5,876 taps and 1 tie cell,
against 30,092 in run r29.

Sign-off
--------

``make signoff RUN=r30`` ended with ``signoff: 18 passed, 0 failed``. The
partition's sign-off (4 jobs, 63 minutes) gave its figures of runs r28
and r29:

::

   SIGNOFF PASS ebc_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's (8 jobs, 53 minutes, beside the top's views and the own
checks):

::

   figures: bench_cycles=18172 bench_bricks_per_kcycle=2700 bench_workload_start_ns=9423 bench_workload_end_ns=17081 synth_cells=15793 die_area_um2=1.3161e+05 core_area_um2=1.3161e+05 cell_area_um2=3411.3 wire_length_um=6.8964e+05 power_mw=262.21 period_ns=0.941 setup_slack_ns=0.025086 hold_slack_ns=0.007701 timed_endpoints=18812 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tehachapi_ebc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +25.1 ps at SS (``u_spine.g_bank[0].u_arbiter.head_brick[14]_reg``
to ``u_spine.g_lane[0].u_queue.u_queue.entry_above[24]_reg``) and hold
+7.7 ps at FF (``pkt_data[97]`` to ``u_spine.bank_write_data[97]_reg``),
against +38.8 and +6.0 ps in run r29. Worst slew 287.6 ps at
``place11793/A`` against 320 ps. Static drop 1.31% (9.15 mV, ``VSS``)
against 2%, each partition copy loaded with its 54.4 mW. Power 262.2 mW.
Mutants 29 of 30 and 18 of 20; coverage 501 of 501 lines and 177 of 177
branches. Lock was not applicable because the clone has no lock beside
it; ``signoff lock`` in the project's own checkout gave ``LOCK PASS``.
The figures that the top's run wrote to ``runs/signoff.csv`` replace run
r29's (synthesized cells, setup, hold, cell area, wire length and power);
the partition's are unchanged.

``signoff run --release`` then ran on the same layouts, each level in a
folder of its own, side by side (top on 8 jobs, 52 minutes; partition on
6 jobs, 42 minutes, 03:01 to 03:54), and checked the record against the
figures above:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tehachapi_ebc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ebc_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

Each passed on the final layouts and netlists and failed on its bad
input:

- flat timing, four copies: func setup +7.0 ps at SS (``pkt_valid`` to
  ``u_spine.bank_write_addr[0]_reg``) and hold +4.1 ps at FF (the
  partition's own ``ahead_line[182]_reg/SI``), shift met by more, 0
  failing endpoints; run r29 read +18.9 and +4.1 ps;
- scan shift of the final netlists (4 chains of the partition, 20 of the
  top), four-state reset, and the round trip (4 cycles for all 32 pairs);
- SLVT share 0.0% (partition) and 0.2% (top), floorplan checks of both
  levels;
- clock-path slew: no pin over 60 ps at SS, TT or FF in either mode (worst
  52.7 ps in the partition and 53.2 ps at the top, at SS);
- the bump list equals the one read from the final layout.

The integration notes were regenerated from this build (``make
integration-notes RUN=r30 NOTES_BUILD=build NOTES_COMMIT=56c4807``, with
the round trip on the RTL from ``make round-trip`` at commit 56c4807), and
the layout pictures with ``make pictures``.

Result
------

Both levels of the current RTL pass sign-off, from a new layout of the
top; the partition's layout gives run r23's figures. Against run r29 the
top's setup at sign-off is 13.7 ps lower and flat setup 11.9 ps lower, on
other paths, and hold at FF 1.7 ps higher. The layouts are in
``/var/cache/tehachapi-ebc/r30``, outside the repository.
