r14: top from an empty build folder on the signed-off partition
===============================================================

The top was built in the build folder of run r12, on the partition's final
views, by ``make signoff`` (commit deaa9af) and then ``make final-top``
(commits 20fdda9 and bebe1fc), each restart reusing the stages before the
one that had changed. The RTL is the frozen one of commit f05d048.

Placement and clock tree
------------------------

Synthesis gave 15,703 spine cells. The tree of run r13 put the four
partition clocks within 14 ps of their target on the placement estimate,
after delaying the spine branch once for a chain 23.9 ps late:

::

   Clock: clock tree, 2772 spine registers at 478.0 to 533.8 ps, mean 519.2 ps, spread 55.9 ps
   Clock: clock tree, u_part_ne clk at 262.4 ps   u_part_nw 264.4   u_part_se 250.9   u_part_sw 252.5
   Timing: timing repair at SS, setup WNS 12.9 ps, TNS 0.0 ps, hold WNS 16.8 ps, TNS 0.0 ps
   Timing: timing repair at FF, setup WNS 71.9 ps, TNS 0.0 ps, hold WNS 13.5 ps, TNS 0.0 ps

Global route
------------

The first build cut wires at 120 um already at placement. The resizer
warned that a limit under 151 um adds delay (RSZ-0065) and put 1,441
buffers on 845 nets, and global routing then left 77 gcells over capacity
after 30 extra rounds, against the stage's limit of 20:

::

   Routing: 77 congested gcells after global routing
   Error: global_route.tcl, 138 global_route: 77 gcells overflow, more than 20

``make signoff`` recorded the top's step as failed and went on to the own
checks, each of which started the top's global route again; it was
stopped. Placement now repairs with the resizer's own limits, and wires
are cut at 160 um on the global routes and in the repair stage. The second
build's first route left one congested gcell, which the stage allows, and
the first incremental route of the tree balance then stopped with
``GRT-0116``, since incremental routes did not allow congestion; they do
now. The third build routed with one congested gcell after 30 extra rounds
and balanced the tree in four rounds:

::

   Routing: 1 congested gcells after global routing
   Clock: global route, 2772 spine registers at 510.7 to 610.9 ps, mean 578.2 ps, spread 100.3 ps
   Clock: route balance round 1, branch means 528.5 to 605.5 ps, 22 roots delayed
   Clock: route balance round 4, branch means 627.8 to 668.0 ps, 25 roots delayed
   Clock: global route balanced, 2772 spine registers at 630.3 to 684.0 ps, mean 659.8 ps, spread 53.7 ps
   Clock: global route balanced, u_part_ne clk at 397.8 ps   u_part_nw 419.4   u_part_se 402.3   u_part_sw 403.7
   Timing: global route balanced at SS, setup WNS -439.6 ps, TNS -25177.3 ps, hold WNS -17.8 ps, TNS -195.7 ps
   Timing: global route balanced at FF, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS -18.9 ps, TNS -934.7 ps

The latest branch came later in every round (605.5, 619.6, 644.6 and
668.0 ps), because each round's incremental routes moved other clock nets
too, so the tree's latency grew by 140 ps over the four rounds. A target
fixed at the first round's latest branch would keep it, and the stage
now holds it there. The worst clock-pin slew, 152.1 ps, is on the crossing net of bank 2's
output gate, whose west registers are fed across the stack.

The repair after the balance (``repair_design`` with wires cut at 160 um,
then setup repair, under incremental routing) ran on one thread without a
line of progress and stopped after 40 minutes inside ``repair_design``,
86 minutes into the stage:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 222 GRT-0232

``global_route`` sets the router's congestion flag afresh at every call,
and ``-start_incremental`` had been given without ``-allow_congestion``,
so the routes that the resizer's edits started ran with congestion
forbidden on a route that had one congested gcell. The incremental starts
now allow congestion too, the balance holds the first round's target, and
the stage is split in two: the first route, saved with its segments, and
the balance and repair, which read the route back from them.

Detailed routing, the repair stage on the routed top,
fill, GDS, the top's sign-off, flat timing and the other own checks did
not run on this build.
