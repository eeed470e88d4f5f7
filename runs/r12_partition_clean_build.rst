r12: partition from an empty build folder, straps off the pin turns
===================================================================

``make signoff`` was started on a clean clone with an empty build folder.
The partition's stages were built first by ``make views-partition
gds-partition``, which was restarted four times at the repair stage while
that stage was fixed (commits 8cbee10 to deaa9af); every stage before it
ran once, at commit 8cbee10, and was reused by content afterwards. The RTL
is the frozen one of commit f05d048.

Straps
------

In run r09 eight of the router's ten final markers were M3 shorts and
spacing errors between pin wires and the via stacks of the first M5 strap
pair at x = 1.07 um, beside the spine-edge pins. The pair now stands at
x = 3.23 um (``m5_strap`` offset in ``flow/partition/settings.tcl``), and
the router runs on 12 threads. It ended clean after 9 rounds in 31 minutes,
against 10 markers after 24 rounds in 67 minutes:

::

   [INFO DRT-0199]   Number of violations = 17575.   (round 0)
   ...                                    1638, 1160, 82, 31, 31, 4, 4
   [INFO DRT-0199]   Number of violations = 0.
   Routing: 0 markers left by the detailed router
   Timing: detailed route at SS, setup WNS 29.4 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
   Timing: detailed route at FF, setup WNS 189.9 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -3.7 ps

The SRAM-pin markers of r09 did not come back either.

Repair stage
------------

The only miss was hold at FF, -1.5 ps on two endpoints at an SRAM's write
data. ``repair_timing -hold`` with the 5 ps margin put in 207 buffers. The
first runs of the stage then failed in the router:

::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_slot_buffer.ahead_line\[234\]_reg/SE does not have access point

That flop and its scan enable net were untouched by the repair. Locking
the unchanged cells during legalization (the touched nets fell from 1,403
to 414), unrouting the pin's net, and unrouting all 148 nets within 2 um
of it all failed again in the same session. Threshold swaps on the hold
paths were tried as well and left out: they found no cell to slow on the
two paths into the SRAM. The stage now writes the unrouted database and
routes it in an OpenROAD session of its own (``flow/common/eco_route.tcl``).
The first session stopped on the same pin; the second, with that pin's net
unrouted, passed it and stopped on another (an SI pin of
``g_lane[0].u_lane.u_brick_fifo.entry[2392]_reg``); the third, with both
nets unrouted, routed clean in 15 minutes:

::

   Routing: g_lane\[1\].u_lane.u_slot_buffer.ahead_line\[234\]_reg/SE has no access point, net5006 is unrouted for the next attempt
   Routing: g_lane\[0\].u_lane.u_brick_fifo.entry\[2392\]_reg/SI has no access point, net9408 is unrouted for the next attempt
   [INFO DRT-0199]   Number of violations = 762.   ... 529, 527, 2
   [INFO DRT-0199]   Number of violations = 0.

The stage allows four sessions; a fifth pin would stop it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 final
     - r12 global route
     - r12 detailed route
     - r12 final
   * - setup WNS at SS
     - -4.7 ps (sign-off)
     - +23.7 ps
     - +29.4 ps
     - +29.9 ps
   * - hold WNS at SS / FF
     - +9.9 / -1.1 ps (sign-off)
     - +11.5 / +4.5 ps
     - +6.0 / -1.5 ps
     - +10.1 / +3.9 ps
   * - router markers
     - 10
     - n/a
     - 0
     - 0
   * - worst clock-pin slew (SS)
     - 62.3 ps
     - 69.6 ps
     - 68.6 ps
     - 68.6 ps
   * - cells
     - 39,272
     - 38,475
     - 38,475
     - 38,682

The views give a register clock latency of 231.0 to 278.9 ps (mean
257.2 ps) at SS, and six of 14,279 clock pins over 60 ps of slew at SS, the
worst 68.6 ps at a leaf buffer of lane 1's slot buffer; at FF three pins
are over, at most 62.3 ps. The tree was not rebuilt for it in this run.
Fill took 148,577 cells.

Sign-off
--------

The first run of ``make signoff-partition`` on this build (``signoff run
signoff/ebc_partition.toml -j 4 --record``, 31 minutes, beside the top's
flow) ended SIGNOFF FAIL with 24 checks passed, and its only failures were
the three rows that r09 had left in ``signoff/pending``:

::

   FAIL  lvs          7 of 8 items passed, 126 s
           fail pending/*: nothing fails under the pending row ebc_partition:lvs: remove the row
   FAIL  slack        36 of 37 items passed, 296 s
           fail pending/*: nothing fails under the pending row ebc_partition:slack: remove the row
   FAIL  routing      6 of 7 items passed, 1349 s
           fail pending/*: nothing fails under the pending row ebc_partition:routing: remove the row

With the rows removed (commit e82eed5) the second run passed every check:

::

   PASS  slack        36 of 36 items passed, 374 s
   PASS  routing      6 of 6 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 1776 s
   SIGNOFF PASS ebc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +29.9 ps (func, SS), hold slack +3.9 ps (func,
FF), IR drop 0.38% (2.7 mV), power 54.4 mW at the workload, lines and
branches 100% covered, 26 of 30 mutants and 18 of 20 control mutants
killed. The drc check ran its deck on 50 of the die's 247 windows.
