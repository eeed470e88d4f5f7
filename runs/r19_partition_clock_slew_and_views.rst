r19: the partition with a clock-path limit and slew-indexed views
================================================================

The partition was built again from its floorplan on, in a build folder of
its own, by ``make final-partition gds-partition``; synthesis was reused
by content. Two attempts ran: r19a at commit 6403c9a, stopped in its
repair stage, and r19 at commit ef55b3e.

Cause
-----

Run r12's layout had six clock pins over 60 ps at SS (68.6 ps at most),
all leaf-buffer inputs on one net under lane 1's slot buffer, where a
``BUFx12`` drove six leaf buffers over a box of 48.9 by 22.4 um. The tree
was repaired to 50 ps on the placement estimate only, and the routes made
the net slower. The constraints set no clock-transition limit.

The partition's timing views held each input check as a single value,
taken with no slew at the pin, and gave the pins no slew limit. On run
r18's final top the partition input pins read up to 290.6 ps at SS
(2,736 pins, 969 of them over 150 ps). Timed on run r12's layout with
its inputs at 250 ps, the worst input path still met setup by 35.7 ps, and
the input checks moved by up to 50 ps between 5 and 250 ps (``obs_data[0]``
setup from -118.6 to -68.5 ps, hold from 147.6 to 97.5 ps).

Changes
-------

- The SDCs of both modes set ``set_max_transition 60 -clock_path``.
- The clock drivers of pins over 50 ps on the global routes, and over
  57 ps on the extracted routes of the repair stage, take the next size
  (``flow/common/clock_slew.tcl``).
- ``flow/partition/views.tcl`` writes each corner's model at input slews
  of 5, 50, 125 and 250 ps and joins the input checks into tables indexed
  by the constrained pin's slew; every input pin gets a ``max_transition``
  of 250 ps, the clock pin 60 ps. Each view names its run and commit, and
  the SDC is written for each mode.

Attempt r19a: inputs closed at 0 to 250 ps
------------------------------------------

The first attempt also replaced the inputs' driving cell by
``set_input_transition -max 250 -min 0``, to close the partition at the
views' limit. The tree met the limit on the routes (worst clock pin at SS
57.5 ps after the tree, 61.3 ps on the repaired global routes and 56.2 ps
after detailed routing, against 68.6 ps in run r12), but:

::

   FAIL  sdc          18 of 20 items passed, 72 s
         fail driver/func: ctl_edges[0], ctl_edges[10], ctl_edges[11] and 677 more: no set_driving_cell for both edges, min and max

(sign-off's early run in CI), since the partition's port entries in its
sign-off configuration name a ``BUFx4_ASAP7_75t_R`` driver. The 0 ps lower
bound also gave the hold repair more to do on the input paths: after
detailed routing setup missed by 25.5 ps at SS on 61 ``obs_data``
registers, each behind four hold buffers whose first stage took 75 ps from
the 250 ps edge. The attempt was stopped in its repair stage.

The constraints now drive every input by ``BUFx4_ASAP7_75t_R`` again, as
in run r12. The views' tables carry the inputs' slew to the top, which
then times each partition input at the slew that it gives the pin.

Attempt r19
-----------

With the inputs driven by ``BUFx4_ASAP7_75t_R`` again, the partition was
built from its floorplan to GDS (the flow's stages ran from a copy of the
repository holding the files of commit ef55b3e), and ``make
views-partition RUN=r19`` wrote its views in the main build folder, where
synthesis ran again by content and gave the same netlist.

The worst clock pin at SS by stage: 51.2 ps after the tree (placement
estimate), 69.6 ps on the first global route and 65.0 ps after one driver
was upsized there, and 64.3 ps on the detailed route's extraction, at the
same leaf inputs as in run r12. The repair stage upsized that net's
driver again, and the final layout reads 52.7 ps at SS, 46.7 ps at TT and
44.3 ps at FF, with no clock pin over 60 ps at any corner (the views'
reports). The detailed router ended clean after 17 rounds:

::

   17435 1677 1143 77 36 36 16 11 11 9 8 8 8 8 8 8 0

The repair added 220 hold buffers and rerouted 442 nets; its first
routing session stopped on a scan input without an access point
(``g_lane[1].u_lane.u_brick_fifo.entry[2157]_reg/SI``, DRT-1231), and the
second, with that net unrouted, ended with no marker (765, 525, 520, 0).

.. list-table::
   :header-rows: 1

   * - figure
     - run r12
     - run r19
   * - setup at SS, final
     - +29.9 ps
     - +31.0 ps
   * - hold at SS / FF, final
     - +10.1 / +3.9 ps
     - +12.5 / +4.1 ps
   * - worst clock pin at SS / TT / FF
     - 68.6 / 63.6 / 62.3 ps
     - 52.7 / 46.7 / 44.3 ps
   * - clock pins over 60 ps at SS
     - 6 of 14,279
     - 0 of 14,279
   * - cells (without taps), area
     - 38,682, 6,805 um2
     - 38,695, 6,807 um2
   * - input checks in the views
     - single values, no slew limit
     - tables over 5 to 250 ps, 250 ps limit

The own clock-slew check (``make clock-slew-final`` with the partition
alone) passes on this layout in both modes at every corner, at the figures
above. Sign-off of this layout (``make signoff-partition SIGNOFF_JOBS=4``, beside
the top's next run) had passed every check that had ended after 51
minutes: lock, placement, size, structure, grid, design, lvs, macros,
equiv, crossings, parasitics, electrical (13 items), slack (36 items),
corners, power, routing, exceptions, constrained, clocks (10 items), sdc,
bench, coverage, ir, rtl and gatesim. Its drc and mutants checks had not
ended when the run was stopped, so it gave no verdict and wrote no row to
``runs/signoff.csv``; the partition is not signed off on this layout until
a full run ends SIGNOFF PASS.

Sign-off was then run again in full on the same layout (``make
signoff-partition SIGNOFF_JOBS=4``, sign-off 1.6d, commit 15490f2, beside
the top's detailed routing). It ended in 51 minutes with

::

   SIGNOFF PASS ebc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.031006 hold_slack_ns=0.004124 cell_area_um2=6806.8 power_mw=80.683
            wire_length_um=2.9266e+05 bench_bricks_per_kcycle=2700

drc and mutants among the passes (drc 3 of 3 items, mutants 2 of 2). The
power figure rose from 54.4 mW (run r12) to 80.7 mW: the sequential
power went from 2.6 to 20.0 mW and the combinational from 1.3 to 10.1 mW,
with the same 2.6 mW of tree and 47.9 mW of SRAMs. The activity file
shows why: ``scan_en`` toggled 2.12e9 times a second (run r12: never),
since the bench's check that ``pkt_ready`` does not follow the inputs
within a cycle moved every input, ``scan_en`` too, twice a cycle in the
workload run as well. The bench leaves the workload run's inputs still
from commit 8d4315d on; this sign-off's power and drop
figures count those moves.
