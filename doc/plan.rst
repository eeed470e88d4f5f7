Tehachapi-EBC plan
==================

Tehachapi-EBC is the roadmap edge-blocking checker of the manipulator
motion-planning processor. The planner stores the swept volumes of up to 512
roadmap edges in the checker, and for every new obstacle map the checker tells
the graph-search core which of those edges the map blocks. The workspace is a
32x32x32 voxel grid cut into 128 bricks of 256 voxels, and an edge is blocked
when one of its bricks shares a set voxel with the obstacle brick of the same
index.

The design is built in ASAP7 for one clock at 1.0625 GHz (941 ps). Four
copies of one hardened partition hold the edge records and do the checking,
with two lanes in each partition. A spine between the partitions holds the
obstacle frames in four banks, returns obstacle bricks to the eight lanes,
parses the inbound packet stream and merges the results. You load the edge
store once and then send obstacle frames back to back, and the checker returns
one result for every stored edge in each frame. Formats, ports, ordering and
the port view of reset are given in the interface specification
(*Tehachapi-EBC interface*) and are not repeated here.

Levels, clock and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``tehachapi_ebc``
     - spine logic (``ebc_spine``), four ``fakeram7_64x256`` obstacle banks,
       four partition instances
   * - partition
     - ``ebc_partition``
     - eight ``fakeram_256x128`` edge-store SRAMs and ``LANES`` lanes

Each level has its own sign-off configuration, and the partition is signed
off on its own before the top. It is instantiated without parameter
overrides, so its sizing parameter ``LANES`` and the depths below are set in
the package ``ebc_pkg``.

There is one clock, ``clk``, and it has the same name in every constraint
file.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
     - use
   * - ``func``
     - 0.941 ns
     - 0
     - checking
   * - ``shift``
     - 10 ns
     - 1
     - scan shift through all 20 chains

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation and an uncertainty of 30 ps for
setup and 8 ps for hold.

Data layout
-----------

The record format and the mapping of slots, lines and bricks onto SRAM words
are given in the interface specification, sections Edge records, Edge store
layout and Obstacle frames. Four properties of that layout shape the
hardware.

A row of a partition is four ``fakeram_256x128`` SRAMs read together as one
512-bit line of eight slots, and one line a cycle is the walker's fetch rate.
With ``LANES`` = 2, lane ``r`` walks row ``r``. With ``LANES`` = 1 the lane
walks row 0 and then row 1 with a 12-bit slot address, so a partition holds
128 records whatever ``LANES`` is.

A record can start at any slot and a brick can span two lines, so the walker
keeps two lines in its slot buffer.

An ordinary record takes 32 slots (64 records in the 2,048 slots of a row).
With one header, one descriptor per brick and one to four quads per brick,
such a record holds 7 to 15 bricks. A brick takes 2 to 5 slots, so a fetch of
8 slots a cycle keeps ahead of the rebuilder's one brick a cycle.

Brick ``b`` lies in bank ``b mod 4``. Consecutive brick indices go to
different banks, so the requests of a compact swept volume spread over all
four banks.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - port registers
     - capture every input in a flip-flop within one gate of its pin, and
       drive every output from a flip-flop
   * - record walker
     - fetches one line a cycle of its row into a three-line slot buffer and
       finds each record's header and descriptors
   * - brick rebuilder
     - takes a descriptor and its quads and forms one 256-bit brick a cycle,
       with zero quads where the mask bit is clear
   * - request issuer
     - sends the brick index to the spine against request credits and pushes
       the rebuilt brick, tagged with its edge, into the brick FIFO
   * - brick FIFO
     - holds the rebuilt bricks in issue order, 12 entries a lane
   * - block checker
     - ANDs each returned obstacle brick with the FIFO head and OR-reduces the
       result to a hit bit
   * - report buffer
     - holds finished edges until report credits allow them out, 12 entries
       a lane

Each lane works through its records in order. Returns come back in issue
order, so each return pops exactly one FIFO entry. At the first hit of an
edge the lane reports the edge as blocked and marks it dropped. Later entries
of that edge are still popped with their returns, but their results are
ignored, and entries of later edges, which the walker may already have
issued, are checked as usual. If the walker is still inside the dropped
record it jumps to the next header, whose slot address it knows from the
record length, and otherwise it carries on. An edge with no hit is reported
as clear after its last brick, so every record gives exactly one report.
The edge tag counts only records that have bricks, so the entries between
the FIFO head and the walker belong to at most 12 tags in a row and a 4-bit
tag never aliases, even when a long run of empty records passes the walker
while a brick is in flight. The slot buffer holds three lines (current,
next and one fetched ahead) because an SRAM read takes two cycles from the
walker's address, and two lines cannot keep up with five-slot bricks at one
brick a cycle. A
lane is done when it has reported all its records and has no brick
outstanding.

Brick request pipeline
~~~~~~~~~~~~~~~~~~~~~~

The round trip of a request is counted from the clock edge that loads the
lane's request register to the edge that loads the returned brick into the
lane's input register. Without contention it runs as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
     - place
   * - 0
     - lane's request register (``req_valid``, ``req_brick``), one credit
       spent, rebuilt brick pushed into the FIFO
     - partition, zone A
   * - 1
     - lane's request queue
     - spine, beside the bank stack
   * - 2
     - bank arbiter grants the queue head, so the bank's SRAM address
       register, the spine's credit register and the first crossbar select
       register load
     - spine, beside the bank stack
   * - 3
     - bank output register, and the second select register beside the
       lane's multiplexer
     - spine
   * - 4
     - the brick passes the trunk and the lane's 4:1 multiplexer and loads
       the lane's input register
     - partition, zone A

The round trip is 4 cycles for every lane and bank, the far lane to the far
bank included, against the bound of 8. A conflict adds only queue wait.
Because each queue is in order and the latency after the grant is fixed,
returns to one lane come back in issue order.

The crossbar select pipeline has exactly as many registers as the data path
from the grant to the multiplexer, which is now two (the SRAM's address
register and the bank output register). Every return stage added in layout
adds one register to both, and the last select register always sits beside
the multiplexer. Up to four stages can be added before the round trip reaches
8. A stage on the return path costs only latency and one FIFO entry, but a
stage on the request or credit wires also uses credit slack.

Credits and depths
~~~~~~~~~~~~~~~~~~

A request credit spent at edge 0 comes back as follows. The queue captures the
request at edge 1, the grant at edge 2 pops it and loads the spine's credit
register, and the lane's input register captures ``req_credit`` at edge 3.
The issuer counts that captured credit in the same cycle, so the credit can
be spent again at edge 4. The loop is therefore 4 cycles, and four credits
would allow exactly one request a cycle with no slack at all.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - request credits and queue depth (``CREDITS``)
     - 8
     - twice the 4-cycle credit loop, which leaves 4 cycles of slack for
       stages added on the request or credit wires and for a head that waits
       at a busy bank
   * - brick FIFO (``FIFO_DEPTH``)
     - 12
     - at most 8 entries whose credits are out, plus 1 whose credit is
       already back while its brick waits in the input register, makes 9,
       and the other 3 cover three return stages added in layout
   * - report buffer
     - 12
     - as deep as the brick FIFO, because each FIFO entry can complete at
       most one edge
   * - report credits (``REPORT_CREDITS``)
     - 4
     - one for each entry of the lane's queue in the result merge

The issuer checks FIFO space as well as credits, so a FIFO that is too
shallow costs throughput and never correctness.

Returns cannot be stalled, so a hit or a last brick must always find room
for its report. The issuer sends a brick only while the free entries of the
report buffer cover every edge with bricks outstanding, the edge of that
brick included. When ``res_ready`` is held low the merge fills, the report
credits run out, and the lanes stop issuing once their report buffers are
reserved. No result is lost.

Reports are rare next to bricks, because an ordinary record holds 7 to 15
bricks. Four report credits therefore never set the rate in ordinary traffic.

Records with no bricks
~~~~~~~~~~~~~~~~~~~~~~

A record whose brick count is 0 finishes in the walker, not in the checker,
and is reported as clear. The walker writes that report only into a free
entry of the report buffer beyond those reserved for edges with bricks
outstanding, and only in a cycle in which the checker writes no report. An
empty record therefore never takes an entry that a returning brick needs,
and a long run of empty records with ``res_ready`` low waits for room
instead of overflowing the buffer.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - reset pipeline
     - registers ``rst_n`` at its pin and sends one more stage to each region
       and to each partition
   * - packet parser
     - decodes the ``pkt_*`` stream at the south end, writes frame beats to
       the banks, splits load beats into 128-bit ``ld_*`` writes and takes
       the configuration
   * - frame control
     - tracks the frame being written, the one waiting and the one checked,
       starts a check with ``ctl_start`` and holds the parser as the
       interface specification's ordering rules require
   * - request queues
     - one per lane, ``CREDITS`` deep, in order
   * - bank arbiters
     - one per bank, each granting one queue head that targets its bank a
       cycle in round robin, with a frame write taking priority
   * - obstacle banks
     - four ``fakeram7_64x256`` behind ``ebc_obstacle_bank``, each with an
       output register beside it
   * - crossbar
     - for each lane a 256-bit 4:1 multiplexer beside that lane's partition
       pins, with its select pipeline
   * - result merge
     - collects lane reports against credits, packs up to four into each
       ``res_data`` beat at the north end and marks the last beat of a frame

Frame control takes the end of a check from the lanes' ``ctl_done``, not from
a result, so a frame whose counts are all zero still ends and gives its one
marked beat. Configuration and loads are held while a check runs or a frame
waits, and the record counts reach the lanes with ``ctl_start``.

Throughput
----------

The goal is a sustained average of 2.4 bricks a cycle across the array at
``LANES`` = 2, and 1.8 at ``LANES`` = 1. Only the bricks that the reference
model's order of checking requires are counted, which are every descriptor
of an edge up to and including its first hit, one with a zero mask too.

The four banks set the ceiling. Each bank grants one lane a cycle, and a lane
whose head request loses waits with the rest of its queue behind it. With
every lane always holding a request for a uniformly random bank, this
head-of-line blocking leaves the figures in the first row below.

.. list-table::
   :header-rows: 1

   * - step
     - 8 lanes
     - 4 lanes
     - rests on
   * - bank-limited ceiling
     - 3.26
     - 2.62
     - derived from saturated round-robin arbitration of four banks
   * - after discarded grants (about 13%)
     - 2.84
     - 2.28
     - estimate, with a third of the edges blocked
   * - expected, after headers, line boundaries and restarts
     - 2.6 to 2.8
     - 1.9 to 2.2
     - estimate from cycle models of this pipeline with 8 credits
   * - goal
     - 2.4
     - 1.8
     - requirement

Discarded grants are the bricks that a lane had already requested for an
edge before its hit came back. They still take bank cycles. The margin over
the goal is near 10% (2.6 against 2.4), so every stage added to the request
pipeline must be justified. If the measured figure falls short, the next step
is to drop a lane's queued requests for a dropped edge in the spine.

You read the measured figure from the testbench's workload run, which prints
``FIGURE bricks_per_kcycle N``. It fills every row to at least 90% with 64
records of 8 to 12 bricks, each brick with 1 to 3 non-zero quads and an
index drawn uniformly from 0 to 127, and sends six frames back to back. Each
frame sets single obstacle bits, each in a brick chosen uniformly among the
bricks of an edge picked at random, until about a third of the edges are
blocked. An edge that has such a bit in a brick of the same index is
blocked there too, so the first hits spread evenly over the records'
bricks. The figure is the required bricks of frames 2 to 6 divided by the
cycles from the end beat of frame 1 to that of frame 6. With
``+first_hit=1`` added to the run, every blocked edge is hit at its first
brick, and seeds 1 to 3 give 2.25 to 2.28 bricks a cycle at ``LANES`` = 2
and 1.83 to 1.84 at ``LANES`` = 1 (set in ``ebc_pkg``), against 2.64 to
2.70 and 2.13 to 2.16 without it.

Reset
-----

The only reset is ``rst_n``, synchronous and active low, because no ASAP7
scan flip-flop has an asynchronous reset. It is registered at its pin, goes
through one spine stage that fans out to each spine region and each
partition, and passes two more stages inside each partition. Its port view
is given in the interface specification, section Reset. You must hold
``rst_n`` low for at least 16 cycles, derived as follows.

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1

   * - contribution
     - cycles
   * - pin register, spine stage and two partition stages, after which every
       register is in reset
     - 4
   * - longest transfer that reset must clear, a brick request, which is
       answered within the 8-cycle bound
     - 8
   * - margin for stages added on the reset or handshake wires in layout
     - 4
   * - minimum low time of ``rst_n``
     - 16

The spine enters and leaves reset two cycles ahead of the partitions, so a
request, return or report launched just before reset can still be in flight
when the first stage releases. Holding ``rst_n`` for the full round-trip
bound after every register is in reset makes every such transfer end in a
register that is still held.

.. list-table:: State after reset
   :header-rows: 1

   * - state
     - value
   * - request credits of each lane
     - 8
   * - report credits of each lane
     - 4
   * - request queues, brick FIFOs, report buffers, merge queues
     - empty
   * - frame control
     - no frame written, waiting or checked
   * - record counts
     - 0
   * - ``ctl_done`` of every lane
     - high
   * - ``pkt_ready``, ``res_valid``
     - low until the last partition stage has released
   * - edge-store SRAMs and obstacle banks
     - not cleared

Clocking and scan
-----------------

The clock pin is at the spine's south end, beside the ``pkt_*`` pins. A trunk
carries the clock up the spine to the root of the top's tree at the south
end of the bank stack. From there one feed runs up each side of the stack
to mid-height, where a tree of equal arms spreads the clock north and south
along that side, so that the parser at the south end and the merge at the
north end are the same distance from the root. No clock net but the short
one after a clock gate with registers on both sides crosses the stack,
because the banks block M1 to M4 there and the near lanes' buses fill M6.
Arms longer than 50 um carry a repeater, and a clock gate that stands across
the stack from most of its registers is moved to their side.
The tree feeds each partition's ``clk`` pin, which sits in the middle of
the partition's spine edge, through a buffer chain up its side, and the
spine's register groups. It is balanced so that the spine
registers facing a partition are clocked with that partition's internal
insertion delay taken into account, as flat timing shows it. The balance is
set twice: on the placement estimate when the tree is built, and again on
the global routes, where delay buffers ahead of every early branch, bank
leaf and partition chain bring each to the latest branch of the first
round, which stays the target for the later rounds.

The top's global routing runs in three stages: the first route, which takes
about 35 minutes over the crowded bank stack and is saved with its segments;
the tree's balance and the repair of slew and setup, which read the route back
from the segments and reroute only the nets that change, every incremental
route allowing the congestion that the first route let through; and a full
route of the repaired netlist, with layers assigned by resistance on the
placement estimate's slack, on which the tree is balanced again and slew,
setup and hold are repaired, and whose guides the detailed router takes. The
partition's timing views give every data input a 250 ps ``max_transition`` and
hold its input checks in tables over 5 to 250 ps of input slew, so each repair
holds the slew at a partition input to that limit as it does at any other pin.
On the routed layout a repair stage balances the tree again on the extracted
parasitics and repairs slew, setup (25 ps margin) and hold (8 ps margin), and
gives a driving buffer to each net still over a slew limit. The nets that it
changes are estimated on placement, and each gets guides of its own before it
is routed again: a net whose pins span more than 20 um runs on M4 to M7
between its pins. A cell that changed only its threshold voltage keeps its
wires.

Port budgets at both levels count from the mean clock arrival at the port
registers, so the insertion delay cancels at each level and does not eat
into a budget. Counted from the clock pin instead, the 612 ps partition
output budget would leave 299 ps for 200 to 250 ps of tree plus the
clock-to-output delay.

Clock gates use ``ICGx1_ASAP7_75t_R`` behind the wrapper ``ebc_clock_gate``,
with ``scan_en`` on the test enable, so every gated register shifts in scan
mode. Scan uses ``SDFHx1`` flip-flops inserted by the project's own script,
four chains in each partition and four in the spine. Top chains 0 to 15 pass
straight to the partitions, four each, and chains 16 to 19 run through the
spine. The mapping of chains to partitions is given in the interface
specification, section Scan.

Floorplan
---------

Grid and tracks
~~~~~~~~~~~~~~~

Both outlines, the spine, the channel between the partition pairs and every
partition placement offset are multiples of 8.64 um, the least common
multiple of the row height and the routing pitches.

.. list-table::
   :header-rows: 1

   * - item
     - direction
     - pitch (um)
     - pitches in 8.64 um
   * - cell row
     - 
     - 0.270
     - 32
   * - M1, M3
     - vertical
     - 0.036
     - 240
   * - M2
     - horizontal
     - 0.036, in a fixed pattern within each row
     - 
   * - M4
     - horizontal
     - 0.048
     - 180
   * - M5
     - vertical
     - 0.048
     - 180
   * - M6
     - horizontal
     - 0.064
     - 135
   * - M7
     - vertical
     - 0.064
     - 135
   * - M8
     - horizontal
     - 0.080
     - 108
   * - M9
     - vertical
     - 0.080
     - 108

Mirroring an instance maps a track at ``o + kp`` to ``H - o - kp``. Since
the outline is a whole number of pitches, the set of tracks stays the same
only for an offset ``o`` of 0 or half a pitch. The platform's offsets fail
this test (M4 starts at 0.012 um), and would put the M4 pins of the MX and
R180 instances at 0.036 um modulo 0.048 um, half a pitch off the top's
tracks. Both levels therefore define their own routing tracks with an offset
of half a pitch on every layer. M2 keeps the platform's pattern, which
repeats in every 0.27 um row and is symmetric within it, and the outline
holds a whole number of rows.

The SRAMs have their M4 pins at 0.012 um modulo 0.048 um from their origin.
Every SRAM is therefore placed with its y origin at 0.012 um modulo 0.048 um,
which puts its pins on the half-pitch tracks. The SRAMs are placed only in R0
and MY, which leave the pins' y positions unchanged.

Partition outline
~~~~~~~~~~~~~~~~~

The partition master (R0) has its spine edge on the west, and its data flows
east to west: SRAM rows, rebuild, FIFO, check, spine.

.. list-table::
   :header-rows: 1

   * - zone, from the spine edge
     - width (um)
     - contents
   * - zone A
     - 34.72
     - port registers, brick FIFOs, block checkers, request and report logic
   * - SRAM column 1 (MY, pins east)
     - 16.72
     - one SRAM of each row
   * - channel 1
     - 16
     - walker, slot buffer and rebuilder
   * - SRAM column 2 (R0, pins west)
     - 16.72
     - one SRAM of each row
   * - SRAM column 3 (MY, pins east)
     - 16.72
     - one SRAM of each row
   * - channel 2
     - 12
     - pins of columns 3 and 4 and their repeaters
   * - SRAM column 4 (R0, pins west)
     - 16.72
     - flush with the east edge
   * - total
     - 129.6
     - 15 times 8.64 um

Zone A was planned at 28 um. With four 16.72 um columns and the two
channels the sum is 122.88 um, and the next multiple of 8.64 um is 129.6 um.
The remaining 6.72 um go to zone A, which needs them most, because the two
brick FIFOs alone are 6,144 bits. As scan flip-flops (0.36 um\ :sup:`2` each)
they take about 2,240 um\ :sup:`2`, which is 36% of zone A's
6,300 um\ :sup:`2`.

Lane 0 takes the south row of four SRAMs and lane 1 the north row. Each row
is 84 um high, so the two rows take 168 um, and 181.44 um (21 times 8.64 um)
leaves 13.44 um for the halos at the north and south edges and between the
rows. The next smaller multiple, 172.8 um, would leave only 4.8 um.

The outline holds 23,515 um\ :sup:`2`, of which the eight SRAMs take
11,236 um\ :sup:`2`. The remaining 12,279 um\ :sup:`2`, less the halos, hold
6,385 um\ :sup:`2` of standard cells at the starting utilization of 52%, or
0.27 um\ :sup:`2` for each of 24,000 cells. Both figures are estimates until
the first synthesis. At RTL freeze the outline is set so that standard cells
(logic, buffers and taps) fill 52% of the core area outside the macros and
their halos, and it is then fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f05d048. With it the placed partition fills
53.1% of the core area outside the SRAMs and their halos (run r05), one
point above the 52% target and inside the floorplan check's band of 47% to
57%. No other outline on the 8.64 um grid comes nearer: one unit less in
width breaks the sum of the SRAM columns and channels, one unit less in
height leaves 4.8 um for the SRAM halos, and one unit more in either
direction brings it to 48% or less. The outlines are therefore fixed
as follows.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um\ :sup:`2`)
     - grid units of 8.64 um
   * - ``ebc_partition``
     - 129.60 by 181.44
     - 23,514.6
     - 15 by 21
   * - ``tehachapi_ebc``
     - 354.24 by 371.52
     - 131,607.2
     - 41 by 43

The clock tree, timing repair and routing add cells after placement (the
partition reached 62.6% after its tree and repair in run r07), so
utilization is judged on the placed design. A later RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names that reason.

One change has been made since the freeze. Finding E3 of the
*Tehachapi-EBC design review* found that ``pkt_data[3:0]`` reached
``pkt_ready`` through four gates, a path from an input to an output that
chip integration cannot accept. The packet parser now takes each header
beat into its beat register and decodes it there, so ``pkt_ready`` comes
from registers only (*Tehachapi-EBC interface*, "Header register"). The
partition is not affected. The top's outline widened by two units of
spine (see "Top outline") after the freeze, with the partition's outline
unchanged.

Top outline
~~~~~~~~~~~

The spine is 95.04 um (11 times 8.64 um) wide and runs north to south
through the middle of the top. Two partitions sit on each side, with an
8.64 um channel between the north and south pairs, so the top is 354.24 um
by 371.52 um (41 and 43 times 8.64 um).

The spine was first 77.76 um (9 units) wide, which left 17.9 um of rows
between each bank's pin edge keep-out and the partitions. There the bank's
521 pins meet the crossbar's wires, the return registers and the write-data
branches, and the first global route of run r18 used 93% of the M3, 93% of
the M5 and 91% of the M7 tracks beside bank 2's pins, where the detailed
router left its markers. A global route of the same netlist with the spine
at 10 units read 90%, 92% and 86% there, and at 11 units 82%, 85% and 75%,
and setup at SS -4.3 ps against -13.1 ps (runs r20a and r20b). The spine
is therefore 11 units wide, and the rows beside each pin edge are 26.6 um
wide.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - lower-left corner (um)
   * - ``u_part_ne``
     - NE
     - R0
     - 224.64, 190.08
   * - ``u_part_se``
     - SE
     - MX
     - 224.64, 0
   * - ``u_part_nw``
     - NW
     - MY
     - 0, 190.08
   * - ``u_part_sw``
     - SW
     - R180
     - 0, 0

The four obstacle banks (33.25 um by 46.8 um each) are stacked on the spine's
center line at mid-height, two with pins facing west and two facing east. The
stack is 187.2 um high and spans about 92.2 um to 279.4 um, which leaves
30.9 um on each side for the request queues, arbiters, bank output registers
and crossbar. The grant loop stays beside the stack.

Mirroring puts lane 0 of every instance next to the horizontal center line,
so the four lane 0s are the near lanes and the four lane 1s the far lanes.
The near lanes' pin groups lie alongside the bank stack and the far lanes'
groups lie beyond its ends.

Each side's bank output registers drive that side's half of a trunk of 1,024
wires north and south along the spine on M5 and M7. A far lane's multiplexer
taps both halves beside the lane's pins, crossing the spine where no macro
blocks the lower layers. The stack blocks M1 to M4 beside the near lanes, so
for each near lane the two banks of the far side are pre-selected on their
own side, and a single 256-bit bus crosses the stack on M6. The trunk is
vertical and the taps are horizontal, so the opposite pin order of the
mirrored north and south partitions costs no crossing. The parser sits at the
south end beside the ``pkt_*`` pins and the result merge at the north end
beside the ``res_*`` pins.

The frame write data comes from the parser's 256 beat registers and goes to
all four banks, whose write-data pins face west (banks 0 and 1) and east
(banks 2 and 3). Each bit therefore gets one buffer for each side's pair of
banks, and the beat registers, their output inverters and both buffers are
held south of the stack, so that each side's branch runs north in its own
channel and no write-data wire crosses the stack. Left as one net a bit, the
write data crossed the stack on M6 beside the banks' pins, where the router's
markers lay (run r17).

Pins
~~~~

Every partition signal pin is on M4 on the spine edge. The pin count below
covers every port bit of the partition port table of the interface
specification at ``LANES`` = 2.

.. list-table::
   :header-rows: 1

   * - edge (R0)
     - signal pins
   * - west (spine edge)
     - 726 (682 inputs, 44 outputs)
   * - north, south, east
     - 0

The supply pins are the partition's M6 straps and lie over its area, not on
an edge. The spine edge is 181.44 um long, which is 3,780 M4 tracks at
0.048 um. Spread evenly, 726 pins would get 5.2 tracks each. The pins are
placed on every fourth track (0.192 um) in three groups, so they use 139.4 um
of the edge, and the final layout leaves 6.86 um between groups (run r22).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - center, from the south edge (R0)
   * - lane 0
     - the lane 0 bits of ``ctl_done``, ``ctl_edges``, ``req_*``,
       ``obs_*`` and ``report_*``, and the scan pins of chains 0 and 1
     - 291
     - 42.31 um, beside the south row
   * - shared
     - ``clk``, ``rst_n``, ``scan_en``, ``ld_*`` and ``ctl_start``
     - 144
     - 90.74 um
   * - lane 1
     - the lane 1 bits of the same ports as lane 0, and the scan pins of
       chains 2 and 3
     - 291
     - 139.18 um, beside the north row

The top has 367 pins, all on M5 within the spine's width. The south edge
holds the ``pkt_*`` stream (258 pins), ``clk``, ``rst_n``, ``scan_en`` and
the scan pins of chains 4 to 7 and 12 to 19 (285 pins). The north edge holds
the ``res_*`` stream (66 pins) and the scan pins of chains 0 to 3 and 8 to 11
(82 pins), so that each partition's chains leave at the end nearest it. The
285 south pins fit in the M5 tracks across the spine with more than five
tracks each.

Routing budgets
~~~~~~~~~~~~~~~

The top takes a third of the M6 tracks over each partition for its own
buses. Of the partition's 21 units of 8.64 um in height, units 1, 4, 7, 10,
13, 16 and 19 (counted from 0 at the south edge) are left open to the top,
held by routing blockages in the partition and left open in its abstract.
Over the whole height that is 945 of 2,835 tracks. The partition's VDD and
VSS straps sit in the other 14 units. The open units are symmetric about
the partition's middle, so the MX and R180 instances show the top the same
bands, and a horizontal M6 wire crossing the spine stays in open tracks on
both sides.

.. list-table::
   :header-rows: 1

   * - crossing
     - wires
     - tracks available
     - use
   * - near-lane taps over the bank stack, M6
     - 1,024
     - about 2,500
     - 41%
   * - the same in the first plan, without pre-selection
     - 2,048
     - about 2,500
     - 82%
   * - far-lane taps north or south of the stack, M4 and M6
     - 1,024
     - about 3,360
     - 30%
   * - trunk along each side of the spine, M5 and M7
     - 512
     - 1,417
     - 36%
   * - partition M6 over one SRAM row, heaviest column
     - about 400
     - about 730
     - 55%

The stack is 187.2 um high, which is 2,925 M6 tracks at 0.064 um. The straps
are taken to need about 15% of them until the spine's grid is drawn, which
leaves about 2,500. Four near lanes each need one 256-bit bus across the
stack, 1,024 wires in all. Without pre-selection each near lane would need
both far-side banks, 2,048 wires. The banks' write data takes none of these
tracks, since each side's banks have a branch of their own; on the layout of
run r17, which had one net a bit, 290 nets that reach the banks' write-data
pins had pins on both sides within the stack's height.

The two far lanes of one end both cross the spine in the 92.16 um beyond the
stack, which offers 1,920 M4 and 1,440 M6 tracks. Each takes the other
side's 512 trunk wires across.

In the partition, every signal that runs east to west crosses an SRAM column
on M6, the only horizontal layer above the SRAMs' M4. An 84 um SRAM row holds
1,312 M6 tracks, of which about 730 remain after the top's bands and the
partition's straps. Over column 1 a row carries its lane's rebuilt brick to
the FIFO (256 wires) and the load bus (128 data and about 20 address and
control wires), and over columns 2 and 3 it carries the read data of columns 3
and 4 (256 wires) and the same load bus. The wire counts are estimates until
the first placement.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - partition
     - M1 to M6, with a third of M6 left to the top
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
   * - top
     - M1 to M7
     - M8 and M9, fed from bumps on M9, down to the partition pins and the
       spine grid

The static IR-drop limit of 3% of the supply on each rail is shared between
the levels because their drops add. The partition is allowed 1%, fed at its
M6 supply pins, and the top 2%, fed from the bumps on M9, which are listed as
the supply sources of its analysis. The bumps of each net sit on every fifth
M9 strap of that net, 43.2 um apart along it. Each bump is a 16 um pad, so
it lands on its strap over 16 um and is listed as nine points 2 um apart.

.. list-table:: SRAM power for the drop analysis (estimates, at full read rate)
   :header-rows: 1

   * - macro
     - power
     - count
     - total
   * - ``fakeram_256x128``
     - 3 mW
     - 8 per partition, 32 in all
     - 24 mW per partition, 96 mW
   * - ``fakeram7_64x256``
     - 5 mW
     - 4
     - 20 mW
   * - all SRAMs
     - 
     - 36
     - 116 mW

In the top's drop analysis every partition instance's supply pins are loaded
with the partition's full power (SRAMs, logic and clock) from the
partition's own power run, and the check fails if an instance has no load.
The eight SRAMs of a partition alone draw 24 mW, and 96 mW for the four
instances, which is most of the top's load. An analysis that left them out
would pass a grid that cannot carry the real current.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget in ``func``
     - reason
   * - ``pkt_valid``, ``pkt_data``, ``pkt_ready``
     - 380 ps
     - the voxelizer abuts the south end
   * - ``res_valid``, ``res_data``, ``res_ready``
     - 470 ps
     - the search core is across the die
   * - ``rst_n``
     - 470 ps
     - registered at its pin
   * - every partition signal port
     - 612 ps outside the partition
     - first published budget
   * - scan ports at both levels
     - 4 ns in ``shift``
     - 

Every budget is the external input or output delay, counted from the mean
clock arrival at the port registers. The first published partition budget
gives the outside 65% of the period (612 ps) for inputs and outputs alike.
The inside keeps 329 ps, or 299 ps after the setup uncertainty, which covers a
flip-flop next to every pin. The final partition budgets are published in the
partition's sign-off configuration, and you should take them from there.

Sizing by lanes
---------------

``LANES`` is 1 or 2 and is planned at 2. It is chosen at the first synthesis
as the value whose partition comes nearest 24,000 cells. The estimates are
24,000 cells for the partition and 16,000 for the spine, about 112,000
placed cells in all. The store holds 128 records per partition at
either value, and the throughput goal is 2.4 bricks a cycle at two lanes and
1.8 at one.

The first synthesis (run r01) gives 27,365 cells for the partition at
``LANES`` = 2 and 15,530 at ``LANES`` = 1, so ``LANES`` is 2. The spine has
13,641 cells at ``LANES`` = 2.

The table gives the sizes as synthesized and on the final layouts, where
``flow/report/cell_classes.tcl`` sorts every cell by the step that made it.
The flow adds taps, the clock tree, hold buffers and repair buffers (port,
wire-length, slew and setup buffers, and the top's write-data branches),
and its repairs remove or merge some of the synthesized cells. Fill cells
are not counted. The locked ``cells`` figures of sign-off's size check (48,000
for the partition and 32,000 for the top) are planned ceilings, set at twice
these estimates because synthesis settings alone move the count by half,
and the check allows synthesized cells up to 1.5 times them.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - final, from synthesis
     - tree
     - hold
     - repair
     - taps
     - final, total
   * - ``ebc_partition`` (run r30)
     - 24,000
     - 27,368
     - 25,383
     - 1,737
     - 9,589
     - 1,986
     - 4,285
     - 42,980
   * - spine of ``tehachapi_ebc`` (run r30)
     - 16,000
     - 15,793
     - 14,499
     - 555
     - 2,068
     - 6,636
     - 5,876
     - 29,635

The spine's total includes one tie cell. The four partitions and the
spine hold 201,555 cells on the final layouts of run r30, against the
estimate of about 112,000 placed cells. Most of the difference is hold
buffers (40,424), taps (23,016) and repair buffers (14,580), which the
estimate did not count, and the synthesized partition's 14% over its
estimate.

Verification
------------

The top-level testbench tests all four partitions in place, from the
interface specification, with the reference model as its scoreboard. Its
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1

   * - run or check
     - what it shows
   * - ``smoke``
     - every record form, load forms and no-operation packets
   * - ``workload``
     - full store, a third of the edges blocked, frames back to back, and
       the throughput figure ``bricks_per_kcycle``
   * - ``reset`` (two seeds)
     - 16-cycle resets in every phase of traffic, ports low in reset, an
       access in the first cycle after it, load and frame body beats moved
       at the first edge that samples ``rst_n`` low (the load beat writes
       neither of its pairs, the frame beat completes no frame), and the
       store as each cut load left it, checked before it is loaded again
   * - ``stalls``
     - long ``res_ready`` stalls in hit-heavy traffic and ``pkt_valid`` gaps
   * - ``banks``
     - consecutive requests of one lane to banks with different data, and
       every lane on one bank
   * - ``records``
     - records of 1 to 3 bricks that hit on their first brick, and long runs
       of records with no bricks while ``res_ready`` is low
   * - ``order``
     - frames with all counts 0 or one row empty, and configuration and loads
       right behind frames
   * - ``random`` (two seeds)
     - random records, loads, frames, gaps and stalls
   * - ``datapath``
     - a walk of single obstacle bits through every FIFO entry, quad position
       and bank, and loads in shuffled order with pairs written twice
   * - ``headers``
     - each header kind held in the header register and released, a beat in
       the first cycle after the release, back-to-back headers and a reset
       during a held header
   * - every run but ``workload``
     - ``pkt_ready`` unchanged within a cycle while ``pkt_valid`` and
       ``pkt_data`` change between clock edges (the workload, which gives
       the activity for power, keeps its inputs still)
   * - ``make round-trip``
     - the round trip of every lane against every bank, at most 8 cycles
   * - ``make model``
     - the request protocol and the frame hand-off in Murphi
   * - top IR drop (sign-off's ir check)
     - each partition instance loaded with its own full power, and a failure
       when an instance has no load

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - rests on
     - checked by
   * - clock
     - 1.0625 GHz (941 ps), setup at SS 0.63 V 100 C, hold at SS and FF,
       5% OCV, uncertainty 30 ps setup and 8 ps hold
     - requirement
     - sign-off timing at both levels, flat timing of both levels
   * - modes
     - ``func``, and ``shift`` at 100 MHz with ``scan_en`` at 1
     - requirement
     - sign-off timing in each mode, scan shift simulation of every chain
   * - I/O budgets
     - ``pkt_*`` 380 ps, ``res_*`` 470 ps
     - requirement
     - sign-off port budgets of the top
   * - partition budgets
     - 612 ps outside, first published
     - derived, final figures in the partition's configuration
     - sign-off port budgets of the partition, flat timing
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
     - requirement
     - own script
   * - static IR drop
     - 3% per rail, 1% partition and 2% top
     - requirement, split derived
     - sign-off ir at each level
   * - round trip
     - 4 cycles, bound 8, from every lane
     - derived, counted edge by edge
     - testbench measurement at each partition's ports
   * - throughput
     - at least 2.4 bricks a cycle at ``LANES`` = 2, 1.8 at 1
     - requirement, expected 2.6 to 2.8 as an estimate
     - workload run, ``FIGURE bricks_per_kcycle``
   * - reset
     - ``rst_n`` low for at least 16 cycles
     - derived
     - testbench reset runs at that length
   * - utilization
     - 52% standard cells outside macros and halos, at RTL freeze
     - requirement
     - own floorplan check
   * - M6 reservation
     - a third of the tracks over each partition
     - requirement
     - own floorplan check
   * - size
     - partition about 24,000 cells, spine about 16,000
     - estimate
     - first synthesis

The findings of the design review, and the test or run that covers each, are
listed in *Tehachapi-EBC design review*.
