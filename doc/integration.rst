Tehachapi-EBC integration notes
===============================

Tehachapi-EBC is the edge-blocking checker of the manipulator
motion-planning processor. It takes obstacle frames, edge-store loads and
configuration on a 256-bit packet stream from the voxelizer, and returns
the blocked state of every stored roadmap edge on a 64-bit result stream to
the graph-search core. You place it as one hard block, ``tehachapi_ebc``,
in ASAP7 with one clock at 1.0625 GHz (941 ps). Inside it, four mirrored
copies of the hardened partition ``ebc_partition`` sit around a spine that
holds the obstacle banks, the crossbar, the packet parser and the result
merge. The port protocols are given in the interface specification
(*Tehachapi-EBC interface*), and these notes give what you need to place,
supply, clock, reset and time the block.

Every figure names the run that made it. The top is run r18 (commit
2437261). The partition is run r12, whose layout was signed off again
unchanged in run r17. Run r18 is not signed off, so read the section Known
limits before you use its layout.

These notes have not yet been brought to the current design. Since run
r18, ``pkt_ready`` comes from registers only, the spine is 11 units wide
(the top's outline 354.24 by 371.52 um, with the bump list that
``signoff/tehachapi_ebc.bumps.toml`` holds), both trees meet the 60 ps
clock-path limit, and the partition is run r19's layout (run r22 built
the same layout from a clean checkout), whose timing views carry input
checks indexed by slew and a 250 ps limit at every input pin. Run r22
signed off both levels of the current design; the pin maps, latencies
and budgets below are still those of runs r12 and r18 and have not been
measured again on run r22's layouts.

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - outline (um)
     - area (um\ :sup:`2`)
     - grid units of 8.64 um
     - orientations
   * - ``tehachapi_ebc``
     - 336.96 by 371.52
     - 125,187.4
     - 39 by 43
     - R0, MX, MY and R180
   * - ``ebc_partition``
     - 129.60 by 181.44
     - 23,514.6
     - 15 by 21
     - R0, MX, MY and R180, all four used in the top

Both outlines are whole numbers of routing pitches on every layer, and
both levels define their tracks with an offset of half a pitch on every
layer but M2, whose pattern repeats in every cell row. A mirrored
copy therefore keeps every pin on a track of the same set. You must place
the block so that its tracks fall on yours, which holds for a lower-left
corner on a multiple of 8.64 um in a parent whose tracks are also offset
half a pitch. Rotations by 90 degrees are not allowed, because the layers
keep their preferred directions. The top was built and timed in R0 only.
Mirroring does not change its timing, but MX and R180 move the packet
stream to the north edge and the results to the south edge.

All 367 signal pins of the top lie on M5 within the spine's width, 0.024 um
wide and 0.24 um deep, on every third M5 track (0.144 um). In R0 the packet
stream and the clock are on the south edge, where the voxelizer abuts, and
the result stream is on the north edge.

.. list-table:: Top pin map in R0, each group from west to east (run r18)
   :header-rows: 1

   * - edge
     - x (um)
     - pins, in order
   * - south
     - 147.61 to 148.64
     - ``scan_in[12]``, ``scan_out[12]`` and so on to ``scan_out[15]``
   * - south
     - 149.21 to 167.50
     - ``pkt_data[0]`` to ``pkt_data[127]``
   * - south
     - 167.64 to 167.93
     - ``pkt_valid``, ``clk``, ``pkt_ready``
   * - south
     - 168.07 to 186.36
     - ``pkt_data[128]`` to ``pkt_data[255]``
   * - south
     - 186.94 to 189.40
     - ``rst_n``, ``scan_en``, then ``scan_in[n]``, ``scan_out[n]`` for
       chains 16 to 19 and 4 to 7
   * - north
     - 162.20 to 163.24
     - ``scan_in[8]``, ``scan_out[8]`` and so on to ``scan_out[11]``
   * - north
     - 163.80 to 168.55
     - ``res_data[0]`` to ``res_data[31]``, ``res_valid``, ``res_ready``
   * - north
     - 168.70 to 174.76
     - ``res_data[32]`` to ``res_data[63]``, then chains 0 to 3

The partition's 726 signal pins (682 inputs, 44 outputs) lie on M4 on its
spine edge, which is west in R0, on every fourth M4 track (0.192 um). You
need its pin map and the placement of its copies only to read flat timing
or the layout.

.. list-table:: Partition pin map in R0, from the south (run r12)
   :header-rows: 1

   * - group
     - y (um)
     - pins, in order
   * - lane 0
     - 14.47 to 70.15
     - ``obs_data[0]`` to ``[42]``, ``scan_in[0]``, ``scan_out[0]``,
       ``obs_data[43]`` to ``[255]``, ``obs_valid[0]``, ``req_valid[0]``,
       ``req_brick[0]`` to ``[6]``, ``req_credit[0]``, ``report_valid[0]``,
       ``report_edge[0]`` to ``[8]``, ``report_blocked[0]``, ``scan_in[1]``,
       ``scan_out[1]``, ``report_credit[0]``, ``ctl_done[0]``,
       ``ctl_edges[0]`` to ``[7]``
   * - shared
     - 77.02 to 104.47
     - ``rst_n``, ``scan_en``, ``ctl_start``, ``ld_valid``, ``ld_addr[0]``
       to ``[10]``, ``ld_data[0]`` to ``[63]``, ``clk`` (92.18 um),
       ``ld_data[64]`` to ``[127]``
   * - lane 1
     - 111.34 to 167.02
     - the lane 0 order reversed, from ``ctl_edges[15]`` to
       ``obs_data[256]``

.. list-table:: Partition copies in the top
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
     - top scan chains
   * - ``u_part_ne``
     - R0
     - 207.36, 190.08
     - 0 to 3
   * - ``u_part_se``
     - MX
     - 207.36, 0
     - 4 to 7
   * - ``u_part_nw``
     - MY
     - 0, 190.08
     - 8 to 11
   * - ``u_part_sw``
     - R180
     - 0, 0
     - 12 to 15

Supply and layers
-----------------

The block has one supply domain, ``VDD`` and ``VSS`` at a nominal 0.7 V,
with no power switch. It takes its supply from bumps on its own M9 straps,
so you route no supply to its edge.

.. list-table:: Supply pins (runs r18 and r12)
   :header-rows: 1

   * - level
     - layer
     - shapes
   * - top
     - M9
     - 39 straps a net, 1.6 um wide, running north to south from y = 4.64
       to 369.12 um, 8.64 um apart for each net (``VDD`` at
       x = 5.44 + 8.64k um, ``VSS`` at 1.12 + 8.64k um)
   * - top
     - M8
     - 43 straps a net across the whole width, the mesh under M9
   * - partition
     - M6
     - 28 straps a net across the whole width, 0.288 um wide, two pairs in
       each 8.64 um unit not left open to the top, met by the top's M7
       straps

The drop analysis feeds the top from bumps on every fifth M9 strap of each
net, 43.2 um apart along the strap. Your bump map must supply at least
these points, mirrored with the block if you place it mirrored.

.. list-table:: Supply bumps in R0 (run r18)
   :header-rows: 1

   * - net
     - columns, x (um)
     - rows, y (um)
     - bumps
   * - ``VDD``
     - 5.44 + 43.2k, for k = 0 to 7
     - 21.6 + 43.2j, for j = 0 to 8
     - 72
   * - ``VSS``
     - 1.12 + 43.2k, for k = 0 to 7
     - 21.6 + 43.2j, for j = 0 to 8
     - 72

Each bump is taken as a 16 um pad along its strap and listed as nine
points 2 um apart. The bumps of the top row reach past the straps' ends, so
only the points over a strap are kept there, which gives 616 points for
``VDD`` and 600 for ``VSS``.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - supply
     - left open
   * - top
     - M1 to M7
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh over the whole
       outline
     - none, so keep every layer from M1 to M9 clear over the outline
   * - partition
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
     - M6 in seven bands of 8.64 um (y = 8.64 to 17.28, 34.56 to 43.20,
       60.48 to 69.12, 86.40 to 95.04, 112.32 to 120.96, 138.24 to 146.88
       and 164.16 to 172.80 um in R0), a third of the tracks, which the top
       uses for its own buses

The static drop limit of the specification is 3% of the supply on each
rail. The drops of the two levels add, so the partition is allowed 1% at
its M6 straps and the top 2% from the bumps. Both analyses are static, with
ideal supplies at the bumps or straps, so the drop in your package and
bumps must be budgeted apart. The SRAM power behind them is the
specification's estimate (3 mW for each ``fakeram_256x128`` and 5 mW for
each ``fakeram7_64x256`` at full read rate), so the figures are estimates.

.. list-table:: Static drop at the workload (estimates)
   :header-rows: 1

   * - rail
     - partition, limit 1% (run r12)
     - top, limit 2% (run r18)
     - sum, limit 3%
   * - ``VDD``
     - 0.37% (2.56 mV)
     - 1.51% (10.6 mV)
     - 1.88%
   * - ``VSS``
     - 0.38% (2.69 mV)
     - 1.63% (11.4 mV)
     - 2.01%

The sum adds the worst points of the two levels, which need not lie in the
same place, so it bounds the drop from above.

Clock and scan
--------------

``clk`` is the only clock, 941 ps in functional mode and 10 ns in scan
shift. The block has no clock output, divider or generated clock, and you
need no clock gate outside it.

Inside the block the clock takes about half a period to reach the
registers, so your clock tree must deliver ``clk`` early by that much, as
to any hard macro with a built tree. The port budgets below count from the
mean arrival at the top's registers, 511.2 ps after ``clk`` at SS and
306.1 ps at FF (run r18, top with the partition's timing views). The 450
port registers lie within 14.7 ps of that mean at SS, against the 47 ps
that sign-off allows.

.. list-table:: Clock latency from the ``clk`` pin, in ps (run r18 with four copies of run r12)
   :header-rows: 1

   * - sinks
     - count
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - spine registers
     - 2,772
     - 478.6
     - 511.5
     - 526.0
     - 282.2
     - 306.2
     - 317.1
   * - obstacle banks
     - 4
     - 525.7
     - 531.7
     - 537.5
     - 316.3
     - 320.1
     - 322.5
   * - partition registers
     - 42,900
     - 500.8
     - 533.3
     - 558.5
     - 310.4
     - 324.9
     - 349.3
   * - edge-store SRAMs
     - 32
     - 527.5
     - 542.5
     - 554.2
     - 324.9
     - 337.1
     - 350.3
   * - every register
     - 45,672
     - 478.6
     - 531.9
     - 558.5
     - 282.2
     - 323.8
     - 349.3

Each latency is the midpoint of the early and the late arrival at the
clock pin, which takes out the 5% on-chip variation of the constraints.
The banks and SRAMs load their leaf buffers as their typical-only views
state, so their rows are estimates. The
figures come from flat timing in OpenSTA, with the final netlists and
extracted parasitics of both levels. The partition's own tree adds 254.5 to
302.5 ps (mean 280.8 ps) at SS and 153.5 to 185.4 ps (mean 165.5 ps) at FF
from its ``clk`` pin (run r12, the partition alone), and the top delivers
``clk`` to the four partition pins at 271.7 to 281.5 ps at SS and 168.6 to
175.7 ps at FF.

.. list-table:: Clock tree
   :header-rows: 1

   * - part
     - top (run r18)
     - partition (run r12)
   * - entry
     - ``clk`` pin on the south edge at x = 167.78 um
     - ``clk`` pin on the spine edge at y = 92.18 um (R0)
   * - trunk
     - 3 buffers over 90.6 um to the root at the south end of the bank
       stack (168.48, 90.18 um)
     - none
   * - distribution
     - a spine branch with one feed of 3 buffers up each side of the
       stack to mid-height, then a tree of equal arms to 16 taps, one for
       each of eight bands a side, and local trees below the taps
     - 31 branch roots (30 clock gates and one free-running root) balanced
       against each other, with a tree below each
   * - partition feeds
     - a buffer chain from the root to each partition's ``clk`` pin, 9
       buffers to the north copies and 11 to the south copies
     - 
   * - SRAM clocks
     - each bank on a leaf buffer of its own, 17 to 19 buffers from
       ``clk``
     - a chain to each SRAM, 8 or 9 buffers from ``clk``
   * - buffers and gates
     - 559 buffers, 9 ``ICGx1`` clock gates
     - 1,743 buffers, 30 ``ICGx1`` clock gates
   * - buffers from ``clk`` to a register
     - 15 to 19
     - 7
   * - worst clock-pin slew, flow's final report
     - 76.9 ps, 3 of 3,916 pins over 60 ps
     - 68.6 ps, 6 of 14,279 pins over 60 ps

The constraints of runs r12 and r18 set no limit on clock transitions.
Sign-off's clock check reads the slew at the register clock pins at TT and
passes at both levels (22.9 ps at the top, 19.4 ps in the partition).

Scan shift runs at 100 MHz with ``scan_en`` held at 1, through 20 chains of
``SDFHx1`` flip-flops. These flip-flops have only an inverted output, so a
chain of odd length returns its data inverted at ``scan_out``.

.. list-table:: Scan chains (runs r18 and r12)
   :header-rows: 1

   * - chains
     - place
     - flip-flops
     - data at ``scan_out``
   * - 4n, 4n + 1, 4n + 2 (n = 0 to 3)
     - partition copy n, in the order of the table of copies
     - 2,681 each
     - inverted
   * - 4n + 3 (n = 0 to 3)
     - partition copy n
     - 2,682 each
     - true
   * - 16 to 19
     - spine
     - 693 each
     - inverted

A full load therefore takes 2,682 shift cycles (26.8 us at 100 MHz). The
scan shift simulation of run r18 shifted through all 20 chains of the final
layouts with no error. In shift mode every port has 4 ns, and flat timing
closes there too (section Port budgets). Both modes hold ``scan_en``
constant, so no path from it is timed. You must change it only while
``clk`` is stopped, or allow it cycles to settle, since its delay to the
45,672 scan flip-flops and 129 clock gates has not been measured.

Reset
-----

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. You must hold it low for at least 16 cycles of ``clk``, with
``scan_en`` at 0. The derivation is in the plan (*Tehachapi-EBC plan*,
section Reset), and the full port view in the interface specification
(*Tehachapi-EBC interface*, section Reset). The four-state reset simulation
of run r18 held ``rst_n`` low for 16 cycles from an unknown state and found
no unknown control output in the 64 cycles after release.

.. list-table:: Ports in and after reset
   :header-rows: 1

   * - port
     - while ``rst_n`` is low
     - after ``rst_n`` rises
   * - ``clk``
     - must run, at either period
     - 
   * - ``scan_en``
     - must be 0, or the flip-flops take their scan inputs and the reset
       is lost
     - 0 in functional mode
   * - ``pkt_ready``
     - low from the first rising edge that samples ``rst_n`` low, and can
       still be high in that cycle
     - high at most 4 cycles after the first edge that samples ``rst_n``
       high (4 cycles in the simulation)
   * - ``pkt_valid``, ``pkt_data``
     - ignored, and a beat moved in the cycle in which ``rst_n`` first
       goes low is lost
     - the first beat must be a header
   * - ``res_valid``
     - low from the first rising edge that samples ``rst_n`` low
     - low until the first result beat
   * - ``res_data``
     - not reset, any value
     - valid only while ``res_valid`` is high
   * - ``res_ready``
     - ignored
     - 
   * - ``scan_out``
     - no defined value in functional mode
     - no defined value in functional mode

Reset clears the record counts to zero and returns every credit. It does
not clear the edge store or the obstacle banks, so loaded records survive
a reset.

Port budgets
------------

Every budget is an external input or output delay in functional mode,
counted from the mean clock arrival at the level's registers. You drive
each input as a ``BUFx4_ASAP7_75t_R`` would and load each output with
4 fF, and ``res_valid`` and ``res_data`` with 10 fF. In scan shift every
port has 4 ns.

The packet interface is being changed so that ``pkt_ready`` depends on
registers only. A header beat is always taken into the beat register, and
it is held there while frame control cannot take it, with ``pkt_ready``
low. No path then runs from ``pkt_data`` to ``pkt_ready``. The rows of
the packet interface below describe this behaviour. Its figures are to
be measured on the next run, because the layout of run r18 still holds the
combinational path.

.. list-table:: Top port budgets (run r18)
   :header-rows: 1

   * - interface
     - ports
     - budget
     - worst path inside, setup at SS
     - setup at SS
     - hold at FF
     - flat setup at SS, hold at FF
   * - packet stream in
     - ``pkt_valid``, ``pkt_data[255:0]``
     - 380 ps input, into the header and beat registers
     - to be measured on the next run
     - to be measured on the next run
     - to be measured on the next run
     - to be measured on the next run
   * - packet stream out
     - ``pkt_ready``
     - 380 ps output, from registers only
     - to be measured on the next run
     - to be measured on the next run
     - to be measured on the next run
     - to be measured on the next run
   * - result stream in
     - ``res_ready``
     - 470 ps input
     - ``res_ready`` to the enable of ``u_spine.u_merge.u_res_gate``
     - +27.2 ps
     - +21.1 ps
     - +5.0 ps, +37.5 ps
   * - result stream out
     - ``res_valid``, ``res_data[63:0]``
     - 470 ps output
     - ``res_data[48]_reg`` to ``res_data[48]``
     - +243.3 ps
     - +53.1 ps
     - +265.4 ps, +36.7 ps
   * - reset
     - ``rst_n``
     - 470 ps input
     - ``rst_n`` to ``u_spine.u_merge.port_rst_n_reg``
     - +48.5 ps
     - +21.8 ps
     - +26.4 ps, +38.2 ps
   * - scan in
     - ``scan_in[19:0]``
     - 470 ps input, 4 ns in shift
     - ``scan_in[4]`` to ``u_part_se/scan_in[0]``
     - +156.6 ps
     - +16.9 ps
     - not taken
   * - scan out
     - ``scan_out[19:0]``
     - 470 ps output, 4 ns in shift
     - ``u_part_ne/scan_out[0]`` to ``scan_out[0]``
     - +162.3 ps
     - +63.7 ps
     - not taken
   * - scan enable
     - ``scan_en``
     - constant in each mode
     - not timed
     - 
     - 
     - 

The 380 ps and 470 ps budgets are the specification's. Before the change,
run r18 read +11.2 ps of setup at SS from ``pkt_data[2]`` to ``pkt_ready``
(139.8 ps of the 151 ps that two 380 ps budgets and the uncertainty leave)
and +43.9 ps of hold at FF from ``pkt_data[1]``. Into the spine's
registers it read +31.3 ps of setup at SS (``pkt_valid`` to
``u_spine.bank_write_addr[1]_reg``) and +14.0 ps of hold at FF.

Flat timing takes the top's port budgets from the mean over all 45,672
registers, 532.0 ps at SS, which is 20.8 ps later than the top alone. Its
input paths therefore read less slack, and ``res_ready`` at +5.0 ps is the
worst setup path of the flat design.

The partition's budgets are published in its sign-off configuration and
apply to every signal port alike.

.. list-table:: Partition port budgets (run r12, flat with run r18)
   :header-rows: 1

   * - interface
     - ports
     - worst path inside, setup at SS
     - setup at SS
     - hold at FF
     - flat setup at SS, hold at FF
   * - edge-store loads and control in
     - ``rst_n``, ``ld_valid``, ``ld_addr``, ``ld_data``, ``ctl_start``,
       ``ctl_edges``
     - ``ld_data[114]`` to ``ld_data_q[114]_reg``
     - +103.4 ps
     - +8.4 ps
     - +289.6 ps, +19.7 ps
   * - control out
     - ``ctl_done``
     - ``g_lane[0].u_lane.done_reg`` to ``ctl_done[0]``
     - +199.0 ps
     - +36.6 ps
     - +402.8 ps, +47.2 ps
   * - brick returns and credits in
     - ``obs_valid``, ``obs_data``, ``req_credit``
     - ``obs_data[342]`` to ``g_lane[1].u_lane.obs_data[86]_reg``
     - +77.4 ps
     - +6.8 ps
     - +75.2 ps, +19.1 ps
   * - brick requests out
     - ``req_valid``, ``req_brick``
     - ``req_brick[10]_reg`` to ``req_brick[10]``
     - +179.8 ps
     - +29.7 ps
     - +366.6 ps, +31.5 ps
   * - report credits in
     - ``report_credit``
     - ``report_credit[1]`` to ``g_lane[1].u_lane.report_credit_reg``
     - +116.6 ps
     - +10.1 ps
     - +421.1 ps, +33.3 ps
   * - edge reports out
     - ``report_valid``, ``report_edge``, ``report_blocked``
     - ``report_edge[13]_reg`` to ``report_edge[13]``
     - +174.8 ps
     - +30.5 ps
     - +413.0 ps, +19.7 ps
   * - scan in
     - ``scan_in[3:0]``
     - ``scan_in[3]`` to ``g_lane[1].u_lane.obs_data[7]_reg``
     - +100.3 ps
     - +8.7 ps
     - +96.9 ps, +29.0 ps
   * - scan out
     - ``scan_out[3:0]``
     - ``g_lane[1].u_lane.obs_data[107]_reg`` to ``scan_out[3]``
     - +182.1 ps
     - +28.8 ps
     - +179.2 ps, +61.7 ps

Every group has 612 ps outside and 329 ps inside in functional mode. The
flat figures are the worst paths through that group's pins in any of the
four copies.

The split of the period follows from where the long wires are. Both levels
count their budgets from the mean clock arrival at their registers, and the
top clocks the spine's registers that face a partition with that
partition's insertion delay in view, so the trees cancel and only path
delay is shared out. Inside, every input lands in a flip-flop within one
gate of its pin and every output leaves a flip-flop directly. Outside lie
the spine's clock-to-output delay, its trunk along the spine, the lane's
4:1 multiplexer and the tap to the partition's pins for the returned
bricks, and the request queues and the result merge for the other groups.
The outside therefore gets 65% of the period.

.. list-table:: Partition budget derivation
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - outside, input and output delay (65% of the period, rounded)
     - 612
   * - inside
     - 329
   * - setup uncertainty
     - 30
   * - left inside for one gate and its wire, the setup or clock-to-output
       time and the port register's offset from the mean
     - 299
   * - port register offset allowed by sign-off (5% of the period)
     - 47
   * - port register offset measured at SS (run r12)
     - 25.9
   * - most of the 299 ps used by a group at SS (returned bricks, run r12)
     - 221.6

Flat timing of run r18 with four copies of the run r12 partition and the
extracted parasitics of both levels confirms the budgets. It meets setup
and hold in both modes at SS and FF, with +5.0 ps of setup at SS and
+3.9 ps of hold at FF in functional mode, and +1,830.2 ps of setup at SS
and +3.9 ps of hold at FF in shift. No path across a partition's pins has less than +75.2 ps of
setup at SS or +19.1 ps of hold at FF. On the worst of them, from a
crossbar select register to lane 0 of ``u_part_se``, the multiplexer's
output switches 605.5 ps after the mean clock arrival at that copy's
registers, within its 612 ps.

Power
-----

Power is taken at TT in functional mode from the testbench's workload run,
with a full edge store, about a third of the edges blocked and frames sent
back to back. The activity comes from a simulation without cell delays, so
glitch power is left out. Each SRAM counts what its typical-only Liberty
view states and the specification's estimate of its power, given in the
section Supply and layers, so every figure that contains an SRAM is an
estimate.

.. list-table:: Power at the workload, TT
   :header-rows: 1

   * - level
     - part
     - power (mW)
     - run
   * - partition
     - standard cells (clock 2.57, registers 2.59, logic 1.29)
     - 6.45
     - r12
   * - partition
     - eight edge-store SRAMs (estimate)
     - 47.94
     - r12
   * - partition
     - total (estimate)
     - 54.38
     - r12
   * - top
     - spine standard cells (clock 3.52, registers 3.08, logic 5.57)
     - 12.18
     - r18
   * - top
     - four obstacle banks (estimate)
     - 32.15
     - r18
   * - top
     - four partitions at 54.38 mW each (estimate)
     - 217.53
     - r12
   * - top
     - total (estimate)
     - 261.86
     - r18

The top used 4,490.8 nJ over the 17,149.7 ns of the workload. The static
drop in the section Supply and layers was taken with these loads.

Round trip
----------

A lane's request reaches its bank and the brick returns to the lane in a
fixed number of cycles when no other lane contends for the bank. The
round-trip testbench (``make round-trip`` on the RTL, ``make
round-trip-final`` on the final netlists) sends one request from every
lane of every partition to every bank and counts the cycles from the
request to the returned brick. The specification allows at most 8.

.. list-table:: Round trip in cycles, without contention
   :header-rows: 1

   * - partition, lane
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - ``u_part_ne``, lane 0
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_ne``, lane 1
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_se``, lane 0
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_se``, lane 1
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_nw``, lane 0
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_nw``, lane 1
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_sw``, lane 0
     - 4
     - 4
     - 4
     - 4
   * - ``u_part_sw``, lane 1
     - 4
     - 4
     - 4
     - 4

The same 4 cycles hold for all 32 pairs on the final netlists of run r18
(Verilator, zero delay) and on the RTL with the header register (commit
78f5dfc).

Known limits
------------

- The top is not signed off. Sign-off of run r18 left routing, DRC, LVS
  and electrical checks open: 1,095 router markers (421 shorts, 309 of
  them on M6), 205 DRC markers in 8 rules on the 259 of 1,292 windows that
  the deck read, 27 shorts traced through the GDS (one of which joins
  ``VSS`` to three signal nets), and one pin over the 320 ps slew limit.
  Most of them lie at the east edge of the bank stack beside bank 2's pins.
  Do not tape out the GDS of run r18. The partition of run r12 passed
  every check.
- The layout of run r18 still has the path from ``pkt_data[3:0]`` to
  ``pkt_ready``, which takes 139.8 ps inside the block. If you integrate
  that layout, the voxelizer must meet the 380 ps budgets of ``pkt_data``
  and ``pkt_ready`` in the same cycle.
- ``make views-top`` writes the top's abstract, Liberty for SS, TT and FF,
  netlist, SPEF and an SDC for each mode from the final database, each
  with a header that names its run and commit. Run on run r18's layout,
  the views timed as its sign-off did. In those timing views the
  ``max_clock_tree_path`` value (270 ps at SS) is the latency to the
  partitions' clock pins and ``min_clock_tree_path`` (461 ps) that to the
  spine registers, so do not read the two as the range of insertion delay.
- Timing was closed at SS (0.63 V, 100 C), TT and FF only. The SRAMs and
  banks have typical views only, which the constraints derate by 10% either
  way, so every path through them is an estimate.
- The port budgets assume a ``BUFx4_ASAP7_75t_R`` at every input and 4 fF
  (10 fF on the result stream) at every output. A stronger load or a
  slower input edge takes slack from the paths above.
- The drop analysis is static and rests on estimated SRAM power. No
  dynamic drop was analysed.
- ``scan_en`` is not timed in either mode.
- A few clock pins exceed 60 ps of slew (76.9 ps at the top, run r18, and
  68.6 ps at SS in the partition, run r12). The constraints of those runs
  set no limit on clock transitions.
- The DRC and LVS checks take the SRAMs and banks as black boxes with
  their LEF pins, and ASAP7 has no LVS deck, so no device was extracted.
- The reserved result bits (bit 10 of each result field and bits 55 to 49
  of the beat) are constant 0.

Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - source
   * - outlines, pin maps, supply shapes, layers
     - r18, r12
     - the top's final DEF and the partition's LEF abstract
   * - bumps
     - r18
     - the supply list that the top's power-grid stage writes for the drop
       analysis
   * - static drop, power, port offset, clock-pin slew at TT, open checks
     - r12 (again in r17), r18
     - the sign-off records of both levels
   * - clock latency, flat slack by group
     - r18 with r12
     - OpenSTA 3.1 on the sign-off netlists and extracted parasitics, all
       four partition netlists linked, one corner a session, the top's
       functional constraints with the clock propagated
   * - port slack by group
     - r12, r18
     - the same OpenSTA sessions on the partition alone, and on the top
       alone with the partition's timing views
   * - clock tree structure, clock-pin slew at SS
     - r18, r12
     - the clock network traced through the final netlists, and the flow's
       clock and final reports
   * - scan chains, reset
     - r18, r12
     - the scan stage's chain lists, the scan shift simulation and the
       four-state reset simulation on the final layouts

These OpenSTA sessions read the platform's Liberty files as the flow
reads them. Their overall slacks agree with the flat timing check of run
r18 (setup and hold in functional mode, +5.0 ps and +10.2 ps at SS,
+70.5 ps and +3.9 ps at FF). Sign-off's own timing can differ from them by
a picosecond or two, and it reads +25.8 ps at SS on the ``res_ready`` path
against +27.2 ps here.
