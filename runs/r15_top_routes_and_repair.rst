r15: the top's global route in stages, full route before detailed routing
=======================================================================

The top was built on from the clock tree of run r14 (its ``4_cts.odb``),
in the same build folder, by ``make global-route-top`` and ``make
final-top`` at commits bd8f700 to f1288b0 (and the later ones named
below). Trials ran beside it in scratch folders on copies of its
databases and on the routed top of run r10; they decided the changes and
their databases are not used further.

Global route in two stages
--------------------------

The first route is now a stage of its own that saves the route with
``write_global_route_segments``; the tree's balance and the repair read it
back with ``read_global_route_segments``. Read back, the routes gave the
same slack to the tenth of a picosecond and the same track use over the
bank stack as in the session that made them:

::

   Routing: 1 congested gcells after global routing
   Timing: global route at SS, setup WNS -441.3 ps, TNS -34510.9 ps, hold WNS -56.1 ps, TNS -1198.0 ps
   Timing: global route read back at SS, setup WNS -441.3 ps, TNS -34510.9 ps, hold WNS -56.1 ps, TNS -1198.0 ps

The first route took 35 minutes (``GRT-0303``, 00:34:58). Its worst paths
were electrical: a crossbar select register (``SDFHx1``) driving 56 fF
with a slew of 555 ps, and a ``NAND2x1`` driving 39 fF into a partition
pin at 520 ps.

Balance and repair
------------------

With the target held at the first round's latest branch, the balance
ended after three rounds without the latency creep of run r14, and with
``-allow_congestion`` on the incremental starts the whole stage, balance
and repair, took 14 minutes, where the repair of run r14 stopped with
``GRT-0232`` after 40:

::

   Clock: route balance round 1, branch means 528.5 to 605.5 ps, 22 roots delayed
   Clock: route balance round 3, branch means 587.3 to 605.5 ps, 0 roots delayed
   Clock: global route balanced, 2772 spine registers at 556.7 to 612.3 ps, mean 598.8 ps, spread 55.7 ps
   Clock: global route balanced, u_part_ne clk at 348.8 ps   u_part_nw 341.5   u_part_se 353.1   u_part_sw 355.0
   [INFO RSZ-0038] Inserted 818 buffers in 506 nets.
   [INFO RSZ-0038] Inserted 110 buffers in 84 nets.
   Timing: global route repaired at SS, setup WNS 8.5 ps, TNS 0.0 ps, hold WNS -7.3 ps, TNS -48.4 ps
   Timing: global route repaired at FF, setup WNS 68.7 ps, TNS 0.0 ps, hold WNS -15.9 ps, TNS -485.0 ps

Detailed routing on the incremental guides (stopped)
----------------------------------------------------

The detailed router on the guides that the balance and repair left
converged far worse than on the guides of run r10, and was stopped after
its third round:

::

   r10:  Number of violations = 10222, 1370, 861, 93, 87
   r15:  Number of violations = 38342, 19213, 16537

Most of the 16,537 markers were on M2 and M3 (shorts and end-of-line
keep-outs). The guides had 299,459 boxes against 342,686 after the first
route, with 968 more nets; the 3,163 nets that the incremental routes
changed had 52,529 boxes against 106,719 before, most of the loss on M4
to M7, and over the bank stack M6 held 54,879 tracks against 114,067 after
the first route. A trial of the detailed router on the first route's own
guides (the netlist before repair) gave 15,708, 1,863 and 1,367 markers in
three rounds, close to r10. A new stage, ``flow/top/global_reroute.tcl``,
therefore routes the repaired netlist in full before detailed routing.

The full route of the repaired netlist
--------------------------------------

::

   Routing: 5 congested gcells after the full route of the repaired netlist
   Routing: full route of the repaired netlist, M6 over the bank stack 114909 of 172339 tracks in use (66.7%), worst gcell 111.1%
   Clock: full route, 2772 spine registers at 555.4 to 627.2 ps, mean 596.2 ps, spread 71.9 ps
   Timing: full route at SS, setup WNS -439.8 ps, TNS -201051.6 ps, hold WNS -5.6 ps, TNS -6.1 ps
   Timing: full route at FF, setup WNS -0.6 ps, TNS -0.6 ps, hold WNS -27.7 ps, TNS -553.2 ps

It took 41 minutes. M6 over the stack came back to the first route's use,
so the incremental routes had reckoned the repaired nets shorter than a
full route makes them: 380 pins now break the 320 ps slew limit (worst
1.43 ns) and setup misses by 439.8 ps, where the incremental estimate had
met it. The repair stage on the routed top is left to mend them on the
extracted parasitics.

Repair stage on the routed top, trials on r10's layout
------------------------------------------------------

``flow/top/eco.tcl`` had not run before. On the routed top of run r10 its
hold repair, held to ten passes, stopped with ``RSZ-0064`` at -33.3 ps
after 403 buffers; without the pass limit it met hold with 588 buffers
(+5.7 ps at SS, +5.0 ps at FF on that layout). Its incremental route of
the 1,745 touched nets then maze-routed for over 20 minutes without an
end, and for 15 more with five rounds against congestion; with the gcells'
capacity taken as unlimited (``-infinite_cap``) it gave all 1,930 touched
nets their guides in 2 seconds.

Detailed routing on the full route
----------------------------------

On the full route's guides the detailed router converged as on r10's and
left 212 markers after its last round, in 36 minutes on 12 threads:

::

   Number of violations = 16350, 2007, 1718, 260, 212
   Routing: 212 markers left by the detailed router

Extracted, the tree came out about 200 ps earlier than the global routes
had estimated it, and unevenly, so that hold failed at both corners:

::

   Clock: detailed route, 2772 spine registers at 341.7 to 448.6 ps, mean 392.2 ps, spread 106.9 ps
   Clock: detailed route, u_part_ne clk at 207.5 ps   u_part_nw 207.3   u_part_se 295.4   u_part_sw 294.4
   Timing: detailed route at SS, setup WNS -369.4 ps, TNS -131957.6 ps, hold WNS -83.6 ps, TNS -1550.6 ps
   Timing: detailed route at FF, setup WNS 58.8 ps, TNS 0.0 ps, hold WNS -81.0 ps, TNS -8525.5 ps

Repair on the routed top
------------------------

The first repair on the routed top met setup but stopped hold repair at
its limit of 5% of the cells in buffers (``RSZ-0060``, 1,383 buffers, hold
still at -33.7 ps). The repair stage now first balances the tree again on
the extracted parasitics, to the latest sink (551.2 ps, the south
partitions' registers). A first version delayed each bank's leaf as well
as the branch above it, which put the banks' clocks 150 ps after the
target (691.1 to 707.5 ps) and left hold at -76.4 ps after 1,393 buffers;
the branches now come first and the leaves and chains after them:

::

   Clock: extracted balance round 1, target 551.2 ps, 25 roots delayed by 160 buffers
   Clock: extracted balance round 2, target 551.2 ps, 1 roots delayed by 1 buffers
   Clock: extracted balance round 3, target 551.2 ps, 2 roots delayed by 6 buffers
   Clock: extracted balance, 2772 spine registers at 492.4 to 566.9 ps, mean 542.0 ps, spread 74.5 ps
   Clock: extracted balance, u_part_ne clk at 278.3 ps   u_part_nw 278.2   u_part_se 295.4   u_part_sw 294.4
   Clock: extracted balance, banks' clk at 552.5 to 570.0 ps
   Timing: extracted balance at SS, setup WNS -363.0 ps, TNS -149069.8 ps, hold WNS -19.7 ps, TNS -67.6 ps
   Timing: extracted balance at FF, setup WNS 62.8 ps, TNS 0.0 ps, hold WNS -14.4 ps, TNS -96.1 ps
   [INFO RSZ-0038] Inserted 158 buffers in 201 nets.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   Timing: 936 nets rerouted after the repair

The repair's own figures count the new nets' wires as nothing; the finish
stage times the result on a new extraction.

The detailed router of the repair stage took 27 minutes for four rounds;
its first session ended with one net unrouted, a delay buffer's net that
the incremental route had left without guides, and wrote nothing. Such
nets now get a guide over their pins. The second session ended with 356
markers (``Routing: 356 markers left after the repair``).

Final layout and the tree's nets without parasitics
---------------------------------------------------

The finish stage, which extracts anew, timed a tree far from the one
that the repair stage had balanced:

::

   Finish: 596522 fill cells, build/tehachapi_ebc/6_final.odb and build/tehachapi_ebc/6_final.def written
   Clock: final, 2772 spine registers at 671.1 to 771.0 ps, mean 738.4 ps, spread 99.9 ps
   Clock: final, u_part_ne clk at 416.9 ps   u_part_nw 420.4   u_part_se 343.9   u_part_sw 343.6
   Clock: final, worst clock-pin slew 226.4 ps at u_spine.g_bank__2__.u_bank.u_output_gate.u_icg_w/A, 29 of 4208 pins over 60 ps
   Timing: final at SS, setup WNS -321.6 ps, TNS -122428.6 ps, hold WNS -61.3 ps, TNS -8762.2 ps
   Timing: final at FF, setup WNS 69.1 ps, TNS 0.0 ps, hold WNS -57.6 ps, TNS -19923.7 ps

Cause: the tree's nets made by the clock tree stage carry their driver's
name (``clk_root`` drives net ``clk_root``), and a SPEF read back into
OpenSTA leaves such a net without parasitics. In the detailed-route
stage's report ``clk_root/Y`` drove 4.1 fF, in the final one 32.2 fF. The
finish stage renames these nets before it extracts, so only its figures
were right. Renamed and extracted, the routed database before the repair
reads:

::

   renamed 79
   Clock: renamed, extracted, 2772 spine registers at 550.9 to 606.1 ps, mean 585.6 ps, spread 55.2 ps
   Clock: renamed, extracted, u_part_ne clk at 345.0 ps   u_part_nw 348.7   u_part_se 344.1   u_part_sw 343.8
   Timing: renamed, extracted at SS, setup WNS -378.6 ps, TNS -148271.0 ps, hold WNS -15.7 ps, TNS -61.6 ps
   Timing: renamed, extracted at FF, setup WNS 58.2 ps, TNS 0.0 ps, hold WNS -28.0 ps, TNS -1349.9 ps

So the tree balanced on the global routes held after detailed routing
(partitions' registers at about 601 to 606 ps against the spine's mean of
585.6 ps), and the extracted balance of the repair stage, working on the
unannotated tree, added 167 delay buffers that made the spine late
against the partitions by 60 to 140 ps in the final layout. The
detailed-route stage now renames the nets before it writes its database
and SPEF (commit 143dd64); this final layout was built before that
change, and the top's stages from detailed routing on are to run again.

Sign-off
--------

``make signoff`` (commit 2e9c240) found both levels built, ran the
partition's sign-off on 4 jobs beside the top's on 8, and then the own
checks. The partition's run ended SIGNOFF PASS again on its r12 layout
(27 passed, 2,247 s). The top's run (2,397 s):

::

   SIGNOFF FAIL tehachapi_ebc (not signed off): 21 passed; failed: ir, levels; open: routing, drc, lvs, slack, clocks, electrical

- slack: setup -321.6 ps at SS (725 of 9,329 endpoints, -122.3 ns in
  all), from ``u_spine.g_lane[2].u_queue.head_valid_reg`` to
  ``u_spine.g_bank[0].u_arbiter.head_brick[8]_reg``; -62.3 ps at TT;
  hold -61.3 ps at SS and -57.6 ps at FF (851 endpoints at FF), and the
  output hold of ``scan_out[6]`` at -3.0 ps at FF;
- electrical: 73 pins over the 320 ps slew limit at SS, worst
  ``_20765_/B1`` at 0.977 ns;
- clocks: port skew 64.2 ps at SS and 50.2 ps at TT against 47.05 ps;
- routing: 350 markers, 295 of them within 15 um of the bank stack's east
  edge (x = 185.1 um) at y = 140 to 220 um and 52 at its west edge;
- drc: 29 markers in 7 rules at the same places, on the 259 of 1,292
  windows that the deck read; lvs: 71 shorts;
- ir: the drop is 1.78% (12.4 mV), under the 2% limit, so the check
  failed only on its pending row, which is now removed;
- levels: "no run of its own has judged this GDS": the partition's run
  had not ended when the top's began. Run alone afterwards
  (``--only levels``, its own folder) the check passed, and ``make
  signoff`` now starts the top's run once the partition's has ended.

The top's power reads 45.6 mW, against 262.2 mW in run r10; sign-off notes
that the partitions count only as far as their timing views state power.
The cause of the difference was not looked into.

Own checks
----------

Run by the same ``make signoff`` on the final layouts of both levels:

::

   flat-timing: FAIL, 4 of 2 x 2 sessions failed
   Flat: func at SS, setup WNS -321.6 ps, TNS -146905.5 ps, 1084 failing; hold WNS -72.5 ps, TNS -12501.2 ps, 421 failing
   Flat: func at FF, setup WNS 53.0 ps, TNS 0.0 ps, 0 failing; hold WNS -61.8 ps, TNS -23463.0 ps, 1005 failing
   Flat: shift at FF, setup WNS 1892.2 ps, TNS 0.0 ps, 0 failing; hold WNS -61.8 ps, TNS -21989.7 ps, 932 failing
   flat-timing-bad: PASS, the check failed on setup as expected
   SCAN PASS: 20 chains
   xcheck-final-bad: PASS, the reset check failed on the open reset as expected
   worst round trip 4 cycles, limit 8

scan-final, scan-final-bad, xcheck-final, xcheck-final-bad,
round-trip-final, round-trip-final-bad, layout-final (SLVT 0.0% in the
partition and 1.2% at the top) and layout-final-bad passed. The run ended
after 79 minutes:

::

   FAILED signoff-top
   FAILED flat-timing
   signoff: 10 passed, 2 failed

Next
----

The top's stages from detailed routing on are to run again with the
tree's nets renamed before the routed SPEF is written, so that the repair
stage balances the tree that detailed routing made.
