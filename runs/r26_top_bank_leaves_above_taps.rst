r26: the banks' leaves above the taps, and incremental routes by resistance
============================================================================

Trial r25 left bank 2's clock pin 29 ps after the registers' mean on the
full route, because the bank's leaf hung below a band's tap and took the
delays that balanced the band. In this trial each bank's leaf hangs on the
spread above the taps (``flow/top/cts.tcl``). The stages from the clock
tree to the finish ran one after another by their scripts from r23's
placed database (``3_4_place.odb``), in a build folder of its own, with
r23's partition views. This is a trial of the flow and not a build of one
commit from a clean checkout. Neither GDS nor sign-off was run on it.

The tree stage
--------------

A first try took the spread net with the latest arrival within 60 um of
each bank's clock pin. It hung banks 0 and 1, whose clock pins face west,
on nets of the east spread, whose wires would cross the stack. The stage
was stopped, and the feed is now taken on the pin's side of the stack
only. The second try:

::

   Clock: u_spine.g_bank\[3\].u_bank.u_sram on a leaf buffer from clk_spread_e_n_s at 322.5 ps, 1.4 um away
   Clock: u_spine.g_bank\[2\].u_bank.u_sram on a leaf buffer from clk_spread_e_n_s at 322.5 ps, 2.6 um away
   Clock: u_spine.g_bank\[1\].u_bank.u_sram on a leaf buffer from clk_spread_w_n_s at 317.0 ps, 3.2 um away
   Clock: u_spine.g_bank\[0\].u_bank.u_sram on a leaf buffer from clk_spread_w_s_n at 309.4 ps, 3.3 um away
   Clock: banks round 1, 14 delay buffers against the registers' mean 463.5 ps

The banks' clock pins came at 458.8 to 464.9 ps against the registers'
mean of 463.5 ps.

The full route: incremental routes off the upper layers
-------------------------------------------------------

The full route's stage first ended at setup -28.8 ps at SS, against
+11.4 ps after its balance. Its setup repair had cloned a buffer onto
``net11713``, a 121 um net from the ``pkt_valid`` logic towards the
``bank_write_addr`` registers. The full route, which assigns layers by
resistance, had put that net on M5 for 62.7 um of guides (M3 49.6 um).
The incremental route that followed the repair assigns layers without that
rule, and put it back on M3 for 123.1 um. The new wire cost about 40 ps.

The balances on the full route, its repair's incremental route, and the
global route of the routed repair now take ``-resistance_aware`` as the
full route does. The full route's stage run again:

::

   Timing: full route balanced at SS, setup WNS 19.7 ps, TNS 0.0 ps, hold WNS -7.2 ps, TNS -22.1 ps
   Timing: full route balanced at FF, setup WNS 211.6 ps, TNS 0.0 ps, hold WNS -15.6 ps, TNS -216.5 ps
   [INFO RSZ-0032] Inserted 197 hold buffers.
   Timing: full route at SS, setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps
   Timing: full route at FF, setup WNS 211.6 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps

Before the hold repair, 52 endpoints missed hold at FF (a session that
stopped after the balance): 47 of them were bank inputs, 36 of those
bank 0's write-data inputs, down to -15.6 ps. The SRAM model asks 50 ps
of hold at each input, and the write-data registers reach those inputs
through only an inverter and a repeater.

A second trial from the same first routes (trial folder r27) repaired
hold on the full route with a 20 ps margin, beyond the routed repair's
15 ps. It found 1,225 endpoints within 20 ps at FF, and stopped at its
limit of 2% of the cells (597 hold buffers, RSZ-0060). That change was
not kept.

Detailed routing and the routed repair
--------------------------------------

The detailed router ran its 16 rounds in 2 hours 39 minutes. It ended at
18 markers (10,152, 1,432, 893, 259, 239, 225, 209, 204, 192, 174, 151,
139, 107, 98, 54, 54, 18), which the repair's routing then cleared. This
time, unlike trial r24, the estimate held:

.. list-table::
   :header-rows: 1

   * - 
     - full route
     - detailed route
   * - setup at SS
     - +19.7 ps
     - +23.1 ps
   * - hold at FF
     - +1.2 ps
     - -7.0 ps, TNS -13.8 ps
   * - spine registers, mean
     - 560.5 ps
     - 539.7 ps
   * - banks 0 to 3
     - 561.9, 543.1, 568.4, 563.9 ps
     - 544.6, 522.4, 549.2, 548.6 ps
   * - partitions
     - 288.5 to 296.0 ps
     - 277.9 to 284.5 ps

In trial r24 the detailed route had left hold at FF at -14.5 ps, TNS
-175.3 ps. The routed repair balanced the tree to 553.1 ps with 10 delay
buffers. After that, one endpoint missed hold, by 1.0 ps at FF:

::

   Timing: extracted balance at FF, setup WNS 207.9 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -1.0 ps
   [INFO RSZ-0046] Found 338 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 280 hold buffers.

The repair still added hundreds of cells, because its 15 ps hold margin
lies above the full route's 8 ps. Every endpoint that the routes left
between 0 and 15 ps came back to it, most of them bank inputs. The cells
were counted by name between the detailed route's database and the
repair's: 378 added (343 named ``hold``, 10 ``clock_delay``, 24 ``wire``
and 1 ``clock_split``), 1 resized, and none removed. The repair itself
reported 280 hold buffers; the 63 other ``hold`` cells were not traced.
771 nets were rerouted in one router session, which ended at 0 markers.
The second pass found nothing to repair. The finish stage read:

::

   Clock: final, worst clock-pin slew 52.9 ps at u_spine.g_bank\[2\].u_bank.u_sram_clock/Y, 0 of 3967 pins over 60 ps
   Timing: final at SS, setup WNS 39.2 ps, TNS 0.0 ps, hold WNS 27.8 ps, TNS 0.0 ps
   Timing: final at FF, setup WNS 212.3 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps

The layout holds 24,530 cells without taps and fill.

What is left
------------

- The routed repair's hold margin (15 ps) covered the routes of repairs
  of hundreds of cells (run r17). With the estimate now holding through
  detailed routing, only one endpoint needed repair. A routed repair with
  the full route's 8 ps margin was started from this trial's detailed
  route, and had not ended when this record was written.
- Detailed routing took 16 rounds and 2 hours 39 minutes, and did not
  reach 0 markers on its own.
- Trial r25's detailed route (commit ca14355) was stopped in its second
  round to free the machine for this trial. It has no result.
