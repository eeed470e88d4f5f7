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

Not finished at the time of this record; its figures follow below when
the run ends.
