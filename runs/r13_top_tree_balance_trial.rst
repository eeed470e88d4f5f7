r13: the top's tree balanced on the global routes (trial)
========================================================

The top's clock tree and global route stages of commits 363dc34 to 5b24d33
were run on the placed top of run r10 (with that run's partition views),
in a scratch folder, to try the changes before the clean build reached
them. The trial decided the changes to the tree and to the global-route
stage; its databases are not used further.

Cause
-----

On the routed top of r10 the tree had drifted from its placement estimate
by branch. The quarter-height arms of the spread, 93 um each, were one net
from the feed and showed up to 195 ps of slew; the east bands came 60 to
110 ps later than at the tree, the west ones 10 to 50 ps; bank 2's clock
came 90 ps after its registers; and the north partition chains were 50 ps
late already at the tree, since the spine branch was delayed before the
chains were built, on an estimate of their delay from the trunk.

::

   Clock: final, 2772 spine registers at 439.3 to 580.9 ps, mean 508.4 ps, spread 141.5 ps
   Clock: final, u_part_ne clk at 272.5 ps   u_part_se 181.0 ps
   clk_spread_e_s  BUFx16f  A 328.7 ps, slew at A 195.3 ps  (driven over 93 um from clk_feed_e_3)

Fix
---

``flow/top/cts.tcl`` puts a repeater on every spread arm over 50 um, moves a
clock gate across the stack when three quarters of its registers are on
the other side (bank 2 and 3's output gates and the parser's load gate),
and delays the spine branch while a chain is late. ``flow/top/global_route.tcl``
then balances the tree again on the global routes: every branch, bank leaf
and partition chain early by more than three quarters of a delay buffer
against the latest branch gets delay buffers ahead of its root, in up to
four rounds with incremental routing, and the constraints are read again.

::

   Clock: spine branch delayed for a chain 39.5 ps late, registers now at 506.4 ps on average
   Clock: route balance round 1, branch means 518.6 to 577.6 ps, 23 roots delayed
   Clock: route balance round 4, branch means 563.2 to 586.8 ps, 8 roots delayed
   Clock: global route balanced, 2772 spine registers at 545.9 to 611.9 ps, mean 580.6 ps, spread 66.0 ps

A first try of the global-route stage also held back M4 to M6 in the banks'
pin strips with ``set_global_routing_region_adjustment``; the router warned
``GRT-0113`` (capacity underflow to 65,535) and counted M4 at 574% more
tracks than it has, so the adjustment was dropped. A second try crashed in
``insert_buffer`` (SIGFPE in ``dpl::Opendp::pointOffMacro``) before the
legalizer had run in the session; the stage now legalizes once first.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 global route, repaired
     - r13 clock tree
     - r13 global route, balanced and repaired
   * - spine register clock spread
     - 142.0 ps
     - 67.4 ps
     - 66.0 ps
   * - partition clk pins
     - 187.4 to 270.0 ps
     - 237.2 to 254.5 ps
     - 321.4 to 332.7 ps
   * - setup WNS at SS
     - -1,002.1 ps
     - +6.2 ps
     - -161.5 ps
   * - hold WNS at SS / FF
     - -71.7 / -79.7 ps
     - +19.8 / +9.9 ps
     - -12.0 / -15.7 ps
   * - worst clock-pin slew
     - 270.9 ps
     - 100.6 ps
     - 230.2 ps

Global routing needed 22 extra rounds and ended with no overflow. The
worst setup paths at global route ran from a bank's read-data register
through one BUFx16f that drove 66 fF to the four partitions, whose far
end read 539 ps; ``repair_design`` now cuts wires at 120 um at placement,
global route and the repair stage. The worst clock-pin slew stays on the
crossing net of bank 3's output gate, whose 7 west registers are still fed
across the stack.
