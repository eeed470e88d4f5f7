r20: the spine's width, judged at global route and routed at 11 units
=====================================================================

Two trials of the top ran from the floorplan to the first global route,
each in a build folder of its own, with the spine 10 units (r20a) and 11
units (r20b) wide. Both took run r18's synthesized netlist (commit
2437261, reused by content) and run r12's partition views, so the figures
compare with run r18 (9 units) and with each other, not with a later
netlist. Trial r20b then went on through the repair at global route, the
full route, detailed routing and the repair on the routed layout with the
top flow of commit 9e08e6c, its stages run by hand on the same build
folder, with the constraints of run r18.

Cause
-----

Each bank brings 521 pins on a 46.8 um edge, with a 3.24 um pin keep-out
and, at 9 units, 17.9 um of rows between it and the partitions. There the
crossbar's crossing nets, the return registers and the east write-data
branches meet. The first detailed route of run r18 left 301 markers, most
of them beside bank 2's pins (x = 180 to 186 um, y = 130 to 165 um), and
the repair stage's routing raised them to 1,087. The vertical layers were
full there on the first global route, the horizontal ones not: the rows
beside each bank's pin edge used these shares of their tracks, and the
number of full gcells in them (of 3,198 at 9 units):

::

   bank 2 (east edge)  M2 64.9%   M3 92.7% (1,177)  M4 49.8%  M5 92.8% (1,274)  M6 34.9%  M7 91.2% (1,279)
   bank 1 (west edge)  M2 57.5%   M3 85.0%   (502)  M4 48.6%  M5 87.4%   (810)  M6 31.2%  M7 84.7% (1,022)

Global route
------------

.. list-table::
   :header-rows: 1

   * - spine
     - rows beside a pin edge
     - bank 2 edge, M3 / M5 / M7
     - full gcells there on M5
     - M5 / M6 / M7 over the stack
     - setup at SS
     - hold at FF
   * - 9 units (r18)
     - 17.9 um
     - 92.7 / 92.8 / 91.2%
     - 1,274 of 3,198
     - 88.4 / 55.9 / 65.8%
     - -13.1 ps
     - -36.3 ps
   * - 10 units (r20a)
     - 22.2 um
     - 89.9 / 91.5 / 86.1%
     - 1,260 of 3,854
     - 84.7 / 53.4 / 54.8%
     - -9.4 ps
     - -29.3 ps
   * - 11 units (r20b)
     - 26.6 um
     - 81.5 / 85.3 / 74.7%
     - 1,002 of 4,428
     - 81.6 / 52.2 / 50.4%
     - -4.3 ps
     - -14.0 ps

No trial left a congested gcell. The placer fills the wider rows with the
same logic, so a unit of spine buys less than its share of tracks; the
second unit took the edge's vertical layers down by 6 to 11 points. The
spine is 11 units (95.04 um) wide from commit 9e08e6c on, and the top's
outline is 354.24 by 371.52 um.

Routing at 11 units
-------------------

The repair at global route read setup +8.0 ps at SS and hold -11.2 ps at
FF. The full route moved the partitions' clock pins by up to 28 ps; the
tree was balanced again on it and 17 hold buffers mended hold, so that the
detailed router started from setup +12.0 ps and hold +21.8 ps at SS,
+7.9 ps at FF (run r18 started it from hold -8.6 ps at FF, with no repair
after its full route). The detailed router's markers by round:

::

   round       0      1     2     3     4     5     6     7     8     9    10    11    12
   r18     9,688  1,544 1,065   320   301
   r20b    9,167  1,137   638   187   156   154   147   137   135    90    55    46

Run r18 stopped after round 4; r20b runs up to 16 rounds.

After 16 rounds the router left 4 markers (run r18: 301 after 4 rounds):
three M4 spacing markers where the lowest output pin of a bank
(``sram_data[0]``) meets the abutting bank below it, at three of the four
bank joints, and one M6 short at the stack's west edge (x = 161.2 um,
y = 146.5 um). The banks are now stacked 0.48 um apart (commit e5d65ad).
The tree's worst clock pin read 74.0 ps at SS after detailed routing, at
bank 0's east output gate, whose ``BUFx24`` drive buffer reaches both of
the bank's gates across the stack; this trial's repair at global route
did not yet split such nets.

Setup held on the detailed route (+17.9 ps at SS), but hold at FF fell
from +7.9 ps on the full route to -23.2 ps (TNS -2,240 ps), on the write
data into banks 0 and 2: their clock pins came 21 and 22 ps later at SS
than the full route had estimated (547.9 and 549.3 ps against 526.8 and
526.9 ps), while banks 1 and 3 moved by 3 to 9 ps. The repair on the
routed layout balanced the tree on the extraction with 29 delay buffers,
which left hold at -4.9 ps at FF, and then added 73 repair and 407 hold
buffers (hold margin 15 ps), so that 1,034 nets were rerouted. On guides
from a global route of the whole layout the router's rounds ran 2,299,
509, ... 3 markers, against 44,034 at the first round of run r18's repair.
The first routing session stopped on a scan input without an access point
(``res_data[29]_reg/SI``, DRT-1231); in the second, with that pin's net
unrouted, the router ended at 3 markers but left a net unrouted, and the
stage stopped (``eco_route: the design has unrouted nets``). The trial
ends there; its databases are not used further.

Pictures
--------

The bank stack with 20 um around it after the first detailed route, each
router marker drawn as a red square of 1 um (``make -f ci.mk
stack-picture`` on each run's ``5_2_route.odb`` and ``route_drc.rpt``):
run r18 at 9 units (301 markers, left) and trial r20b at 11 units (4
markers, right). Grey cells are unnamed gates, cyan the return registers,
pink the lane queues, olive the bank logic.

.. image:: ../doc/images/tehachapi_ebc_stack_r18.png
   :width: 45%

.. image:: ../doc/images/tehachapi_ebc_stack_r20b.png
   :width: 45%

Next
----

- The late bank clocks after detailed routing: the repair at the full
  route should keep hold margin on the banks' write data for a bank clock
  that the routes estimate up to 22 ps early, or the bank leaves should be
  routed in a way the estimate follows.
- The repair on the routed layout changes hundreds of cells at a 15 ps
  hold margin; with a second pass now in the flow, its first pass can take
  a smaller margin.
- A pin that loses its access point when the repair places a cell beside
  it still stops the repair's routing.
