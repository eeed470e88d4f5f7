Tehachapi-EBC interface
=======================

Tehachapi-EBC tells the graph-search core which roadmap edges a new obstacle
map blocks. You load up to 512 edge records into the edge store once, then
send obstacle frames. The checker tests every stored edge against each frame
and returns one result for each edge. This document gives everything that is
seen at the ports of the top level ``tehachapi_ebc`` and of the hardened
partition ``ebc_partition``. Sizes come from the package ``ebc_pkg``.

Data model
----------

The workspace is a 32x32x32 voxel grid cut into 128 bricks of 256 voxels. A
brick is handled as a 256-bit word, and bit ``i`` of the word is voxel ``i``
of the brick. How voxels map to bricks and bits is shared by the voxelizer and
the planner, and the checker does not depend on it. A brick is split into four
64-bit quads, and quad ``q`` is bits ``64q+63`` to ``64q``.

An edge is blocked when, for some brick of its swept volume, the AND of the
edge's brick and the obstacle brick of the same index is non-zero. An edge
that is not blocked is clear.

Edge records
~~~~~~~~~~~~

The edge store holds edge records as 64-bit slots. A record is one header
slot, then one descriptor slot for each brick, each descriptor followed by
one slot for every set bit of its quad mask, in ascending quad order. Quads
whose mask bit is clear are zero.

.. list-table:: Header slot
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - edge ID (0 to 511)
   * - 27:16
     - record length in slots, header included
   * - 39:32
     - brick count (0 to 128)
   * - all others
     - reserved, write 0

.. list-table:: Descriptor slot
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - brick index (0 to 127)
   * - 11:8
     - quad mask, bit ``q`` set when quad ``q`` follows
   * - all others
     - reserved, write 0

The record length must equal 1 plus the brick count plus the number of set
mask bits. A descriptor with a zero mask is legal and stands for an all-zero
brick, which never hits. A brick index may appear more than once in a record.
A record with a brick count of 0 (an empty swept volume) is legal, and its
edge is reported as clear. Reserved bits are ignored.

Records follow each other without gaps, starting at slot 0 of a row. A record
lies within one row and can start at any slot, so a brick can span two lines.
The behaviour for records that break these rules is not defined.

Edge store layout
~~~~~~~~~~~~~~~~~

Each partition holds two rows of 2,048 slots. A row is four
``fakeram_256x128`` SRAMs read together as 256 lines of 512 bits. Slot ``s``
of a row (11 bits) lies in line ``s[10:3]``, SRAM ``s[2:1]`` and half
``s[0]`` of that SRAM's 128-bit word, where half 0 is bits 63 to 0. A row
holds at most 255 records (the width of the count), and a partition holds
up to 128 records of the ordinary size.

With ``LANES`` = 2, lane ``r`` walks the records of row ``r``. With
``LANES`` = 1, the one lane walks row 0 and then row 1.

Obstacle frames
~~~~~~~~~~~~~~~

The spine holds two obstacle frames in four ``fakeram7_64x256`` banks. Brick
``b`` of frame buffer ``f`` lies in bank ``b mod 4`` at word ``{f, b div 4}``.
One buffer can be written while the other is checked.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - the only clock, 941 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``pkt_valid``
     - in
     - 1
     - packet beat valid
   * - ``pkt_data``
     - in
     - 256
     - packet beat
   * - ``pkt_ready``
     - out
     - 1
     - packet beat accepted when high together with ``pkt_valid``
   * - ``res_valid``
     - out
     - 1
     - result beat valid
   * - ``res_data``
     - out
     - 64
     - result beat
   * - ``res_ready``
     - in
     - 1
     - result beat taken when high together with ``res_valid``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Both streams follow the usual valid and ready rules. A beat moves in a cycle
in which valid and ready are both high at the rising edge of ``clk``. Once
``res_valid`` is high, ``res_data`` holds its value and ``res_valid`` stays
high until the beat is taken. ``pkt_ready`` is driven from registers only,
so no input port (``pkt_valid``, ``pkt_data`` or any other) reaches it within
a cycle. It does not wait for ``pkt_valid``. The sender can raise or drop
``pkt_valid`` in any cycle, and the checker takes a beat only in a cycle in
which both are high.

Packets
-------

Every packet starts with a header beat. Its opcode is ``pkt_data[3:0]``.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - beats after the header
   * - 1
     - frame
     - 128
   * - 2
     - edge-store load
     - beat count given in the header
   * - 3
     - configuration
     - 0
   * - 0, 4 to 15
     - no operation
     - 0

Header bits not named below are ignored.

Header register
~~~~~~~~~~~~~~~

While the checker waits for a header and is open (released from reset and
not in the cycle after a load body beat), ``pkt_ready`` is high and a header
beat of any opcode moves into a header register. The header takes effect in
the next cycle, and you can send the packet's body beats from that cycle on,
so no idle cycle separates a header from its first body beat. A frame packet
therefore takes 129 cycles of the stream, and a configuration or
no-operation header takes one.

.. list-table:: Header that takes effect at once
   :header-rows: 1

   * - rising edge
     - ``pkt_ready``
     - beat moved
   * - ``t``
     - 1
     - frame header, into the header register
   * - ``t+1``
     - 1
     - brick 0, as the header takes effect
   * - ``t+2`` to ``t+128``
     - 1
     - bricks 1 to 127

A header that frame control cannot take yet stays in the header register.
This is a frame header while both frame buffers are in use, or a load or
configuration header while a check runs or a frame waits (see the ordering
rules below). ``pkt_ready`` is then low from the cycle after the header beat
moved. It rises again in the cycle in which the header takes effect, at the
second rising edge after the one at which the result beat (bit 48 set) that
ends the last frame blocking it is taken, and the next beat can move at that
edge.

.. list-table:: Frame header held while two frames are outstanding
   :header-rows: 1

   * - rising edge
     - ``pkt_ready``
     - beat moved
   * - ``t``
     - 1
     - frame header, into the header register
   * - ``t+1`` to ``e+1``
     - 0
     - none (the checked frame's last result beat is taken at edge ``e``)
   * - ``e+2``
     - 1
     - brick 0, as the header takes effect

A header that moves at edge ``e`` itself is held in the same way.

Frame packet
~~~~~~~~~~~~

``pkt_data[15:8]`` of the header is the frame tag. Beat ``k`` after the
header is brick ``k`` of the obstacle map (bricks 0 to 127 in order). The
checker writes the frame into a free buffer, and starts its check once the
frame is complete, every lane is idle and the last result beat of the
previous frame has been sent. Every frame packet starts exactly one check,
and frames are checked in the order in which they arrive.

Edge-store load packet
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Load header
   :header-rows: 1

   * - bits
     - field
   * - 5:4
     - partition (0 to 3)
   * - 26:16
     - start pair address ``p``
   * - 41:32
     - beat count minus 1 (1 to 1,024 beats)

A pair is 128 bits: slots ``2k`` and ``2k+1`` of one row. Pair address
``p[10]`` is the row and ``p[9:0]`` is the slot address divided by two. Each
beat writes two pairs, ``p`` from bits 127 to 0 and ``p+1`` from bits 255 to
128, and the next beat continues at ``p+2``. Within a pair, bits 63 to 0 are
the even slot. Starting from an even pair, a beat therefore carries four
consecutive slots, slot ``4j+i`` in bits ``64i+63`` to ``64i``. Pair
addresses wrap from 2,047 to 0 in the same partition. ``pkt_ready`` is low
in the cycle after each load body beat and high again in the next.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The header holds the record count of every row: partition ``n``, row ``r``
at bits ``32 + 16n + 8r + 7`` to ``32 + 16n + 8r``. A check walks exactly
that many records from slot 0 of each row. The counts are zero after reset.

Results
-------

Each result beat carries up to four edge results and the tag of the frame
being checked.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
   * - ``12i+11`` to ``12i``
     - result field ``i`` (``i`` = 0 to 3)
   * - 48
     - last beat of the frame
   * - 55:49
     - 0
   * - 63:56
     - frame tag from the frame's header

.. list-table:: Result field
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - edge ID from the record header
   * - 9
     - blocked
   * - 10
     - 0
   * - 11
     - present

Every record counted by the configuration gives exactly one result in every
check. A beat can hold results of any lanes and partitions in any fields, and
fields whose present bit is 0 carry nothing and are 0. Every beat without bit
48 carries at least one result. The beat with bit 48 set is the frame's last,
and it can carry results or none. A frame whose counts are all zero gives
exactly one beat, with bit 48 set and no results. All results of a frame come
before any result of the next frame. No bound is given on the time from a
frame's last beat to its last result beat beyond the throughput goal
(*Tehachapi-EBC plan*, section Throughput).

Ordering and shared resources
-----------------------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - results within a frame
     - order is free; the set of results is defined
   * - two lanes on one bank
     - round robin between the lanes' queue heads; a lane that loses waits,
       and no lane's requests are reordered
   * - frame write against lane reads of one bank
     - the write goes first and the read waits a cycle; they never touch the
       same frame buffer
   * - frame packet while one frame is checked and another waits
     - the header moves into the header register and is held there
       (``pkt_ready`` low) until the checked frame's last result beat has
       been taken
   * - load or configuration while a check runs or a frame waits
     - the header moves into the header register and is held there until no
       check runs and no frame waits, so a check always uses the counts and
       records that stood when its frame arrived
   * - load and lane read on one partition row
     - cannot happen at the top; at the partition's ports the load goes first
       and the read is repeated
   * - back-pressure on ``res_ready``
     - lanes keep checking until their report buffers fill, then stop
       issuing; no result is lost
   * - back-pressure on ``pkt_valid``
     - a gap inside a packet only delays it

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin and
reaches every register through a short register pipeline, two stages of it
inside each partition. Hold ``rst_n`` low for at least 16 cycles of ``clk``.

Reset empties both frame buffers' states, the request queues, the brick
FIFOs and the report buffers, discards any packet in progress and any header
held in the header register, clears the record counts to zero and returns
every credit. After reset the checker waits for a new header. Reset does not
clear the SRAMs, so records loaded before a reset stay in the store, except
that a load packet cut short by the reset has written only the pairs before
it.

``pkt_ready`` and ``res_valid`` are low from the first rising edge of
``clk`` at which ``rst_n`` is sampled low, and ``res_valid`` stays low until
the reset pipeline has released every register. ``pkt_ready`` is low up to
the third rising edge after the first edge that samples ``rst_n`` high and
high at the fourth, where a beat can move. In the cycle in which ``rst_n``
first goes low they can still be high, because the pin is registered before
it reaches them, and a beat moved in that cycle is lost with the reset. The
first beat after reset must be a header.

Partition ports
---------------

The partition's ports below are given for ``LANES`` = 2. Lane ``l`` uses bit
``l`` of each one-bit-per-lane port, bits ``7l+6`` to ``7l`` of
``req_brick``, bits ``256l+255`` to ``256l`` of ``obs_data`` and bits
``9l+8`` to ``9l`` of ``report_edge``. ``ld_*`` and ``ctl_edges`` do not
depend on ``LANES``. Every input is captured in a flip-flop next to its pin,
and every output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - pipelined reset from the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``ld_valid``
     - in
     - 1
     - edge-store write
   * - ``ld_addr``
     - in
     - 11
     - ``{row, SRAM[1:0], word[7:0]}``
   * - ``ld_data``
     - in
     - 128
     - word to write
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse that starts a check
   * - ``ctl_edges``
     - in
     - 16
     - record count of row 0 (bits 7:0) and row 1 (15:8), sampled with
       ``ctl_start``
   * - ``ctl_done``
     - out
     - ``LANES``
     - lane done
   * - ``req_valid``
     - out
     - ``LANES``
     - brick request
   * - ``req_brick``
     - out
     - ``7*LANES``
     - brick index of the request
   * - ``req_credit``
     - in
     - ``LANES``
     - one request credit returned
   * - ``obs_valid``
     - in
     - ``LANES``
     - returned obstacle brick
   * - ``obs_data``
     - in
     - ``256*LANES``
     - obstacle brick
   * - ``report_valid``
     - out
     - ``LANES``
     - edge result
   * - ``report_edge``
     - out
     - ``9*LANES``
     - edge ID of the result
   * - ``report_blocked``
     - out
     - ``LANES``
     - the edge is blocked
   * - ``report_credit``
     - in
     - ``LANES``
     - one report credit returned

Requests and returns
~~~~~~~~~~~~~~~~~~~~

A lane holds ``CREDITS`` (8) request credits after reset. It spends one for
each cycle in which it raises ``req_valid``, and gets one back for each cycle
in which ``req_credit`` is high. The spine returns a credit when the request
leaves its queue for a bank. For every request the spine later raises
``obs_valid`` for one cycle with the obstacle brick of the requested index in
the frame under check. Returns to one lane come in the order of its requests
and cannot be stalled.

The round trip is counted in cycles as seen at the partition's pins. A
request whose ``req_valid`` is high in cycle ``c`` and whose brick arrives
with ``obs_valid`` high in cycle ``d`` has a round trip of ``d - c + 1``
cycles, the cycle in which the lane's input register loads it. Without
contention it is 4 cycles for every lane and bank, against a bound of 8.
Under contention a request waits in its queue, so the round trip then has no
fixed bound.

Reports
~~~~~~~

A lane holds ``REPORT_CREDITS`` (4) report credits after reset. It spends
one for each cycle in which it raises ``report_valid``, and gets one back for
each cycle in which ``report_credit`` is high. Each record gives exactly one
report: blocked at its first hit, or clear after its last brick, or clear
without any request when it has no bricks. Later bricks of a blocked edge
that are already in flight are discarded.

A lane issues a record's first brick only while its report buffer has an
entry for every edge with bricks outstanding, that one included, and it
reports a record with no bricks only into an entry beyond those. Report
credits can therefore stay at 0 for any time without a report being lost,
and the lane simply stops issuing.

Check control
~~~~~~~~~~~~~

``ctl_done`` is high after reset. When ``ctl_start`` is captured at clock
edge ``t``, ``ctl_done`` of every lane is low from edge ``t+1`` to at least
edge ``t+3``. A lane raises it again when it has sent the reports of all its
records and has no request outstanding, and never in the same cycle as its
last ``report_valid``. ``ctl_start`` must only be sent while every lane is
done, and ``ld_valid`` only while no check runs.

The spine must never take the stale high level of ``ctl_done`` from before
a start as the end of that check, so it ignores ``ctl_done`` until the low
level that follows ``ctl_start`` has reached its own done register. Its paths from
``report_valid`` and from ``ctl_done`` to the result merge have the same
number of registers, so the last report of a lane always reaches the merge
before that lane's done.

Scan
~~~~

In functional mode ``scan_en`` is 0. With ``scan_en`` at 1 each chain shifts
one flip-flop per cycle from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
15 of the top run through the partitions, four each (partition ``n`` takes
top chains ``4n`` to ``4n+3``), and chains 16 to 19 run through the spine.
The scan flip-flops (``SDFHx1``) have only an inverted output, so a chain can
invert data. The order and length of each chain are given in the
implementation notes of each level. Scan shift overwrites the edge store and
both frame buffers, so you must load the store again after it.
