Tehachapi-EBC design review
===========================

Before any design work the plan was reviewed against the requirements. Each
finding was worked through as a concrete failing case and then fixed in the
plan. The table below keeps that result, with the test or run that covers
each finding, and names no people. Findings E1 and E2 were found later, by
reading the plan against the requirements, and were fixed in the same way.
Finding E3 was found after RTL freeze, by reading the top's worst path
against what chip integration can accept at a hardened block's ports.

Testbench runs are named by their ``+test`` argument, and other runs by their
make target or sign-off check. Results are recorded in ``runs/``, and a cover
marked as not run yet has no result so far.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Edge 20 has two bricks, edge 21 one and edge 22 three. The lane has
       issued 20.b0, 20.b1, 21.b0 and 22.b0 when 20.b0 returns with a hit.
       Restarting the walker at edge 21's header checked edge 21 twice (65
       reports for 64 records), and dropping every FIFO entry paired later
       returns with the wrong bricks.
     - high
     - Each FIFO entry carries its edge's tag. A hit marks only its own edge
       dropped, whose later entries are popped with their returns and
       ignored. The walker jumps to the next header only if it is still
       inside the dropped record.
     - ``+test=records`` (records of 1 to 3 bricks that hit on their first
       brick), request model (``make model``)
   * - R2
     - Frame A is checked while frame B waits, and a configuration behind B
       was applied at once, so B was checked with the new counts on the old
       store. A load taken between A's end and B's ``ctl_start`` rewrote
       records that B was about to walk.
     - high
     - The parser holds configuration and loads unless no check runs or
       waits, using frame control's state and the lanes' ``ctl_done``. The
       counts are sampled with ``ctl_start``.
     - ``+test=order`` (configuration and loads right behind frames),
       hand-off model (``make model``)
   * - R3
     - With ``LANES`` = 1 each lane owned four SRAMs, so the four partitions
       held only 256 edges and four SRAMs in each partition served nothing.
     - high
     - The store is two rows per partition (128 records) whatever ``LANES``
       is. One lane walks row 0 and then row 1 with a 12-bit slot address,
       and ``ld_*`` and ``ctl_edges`` do not depend on ``LANES``.
     - cell count of the first synthesis in ``runs/``, ``+test=workload`` at
       the chosen ``LANES``
   * - R4
     - The bank stack blocks M1 to M4 beside the four near lanes, and each
       near lane needed all 1,024 bank bits, so 2,048 wires crossed the stack
       on M6, 82% of its tracks after straps.
     - high
     - For each near lane the two banks of the far side are pre-selected on
       their own side and one 256-bit bus crosses, 1,024 wires or 41% of the
       tracks.
     - global route of the top with its use of each layer over the bank
       stack (run r18, where the banks' write data has a branch for each
       side's banks and no longer crosses: M6 55.9% of the tracks over the
       stack, no congested gcell; run r20b, with the spine at 11 units: M6
       52.2%, no congested gcell)
   * - R5
     - The credit loop is 4 cycles, so 4 credits allowed exactly one request
       a cycle, and every stage added on the request or credit wires cut the
       rate (1.6 to 1.7 bricks a cycle at one lane with four added stages,
       against 1.8).
     - high at one lane, medium at two
     - ``CREDITS`` = 8 with queues to match, a brick FIFO of 12 entries, and
       an issuer that checks FIFO space as well as credits.
     - ``+test=workload`` (``FIGURE bricks_per_kcycle``), request model
       (``make model``)
   * - R6
     - If one register is counted differently, the lane's select runs one cycle
       ahead of its brick after back-to-back grants from banks 0 and 1, and
       the lane checks against the wrong bank's brick.
     - medium
     - The select pipeline has exactly as many registers as the data path
       from the grant to the multiplexer, and one more for each added return
       stage.
     - ``+test=banks`` (one lane's consecutive requests to different banks
       holding different data)
   * - R7
     - The saturated ceilings were given as 3.4 and 2.9 bricks a cycle, but
       are 3.26 for eight lanes and 2.62 for four, and about 13% of grants go
       to bricks of edges that have already hit.
     - medium
     - Figures corrected, leaving a margin near 10%. If the figure falls
       short, queued requests of a dropped edge are dropped in the spine.
     - ``FIGURE bricks_per_kcycle`` of ``+test=workload``, recorded at the
       trial netlist
   * - R8
     - With ``res_ready`` low the merge fills and a lane's report credits
       reach 0 while bricks are in flight. Two edges that hit on their first
       brick then have nowhere to go, and returns cannot wait, so results
       were lost.
     - medium
     - A report buffer per lane as deep as the brick FIFO, and an issuer
       that stops while the buffer lacks room for every edge with bricks
       outstanding.
     - ``+test=stalls`` (long ``res_ready`` stalls in hit-heavy traffic)
   * - R9
     - With every record count 0 no lane reports, so no beat carries the end
       mark. The check never ends, the next frame cannot be written and
       ``pkt_ready`` stays low.
     - medium
     - The end of a check is taken from the lanes' done state, and the merge
       sends one marked beat with no results for an empty frame.
     - ``+test=order`` (all counts 0, and one row empty)
   * - R10
     - The least common multiple of the row height and the pitches is
       8.64 um, so a 6 um channel was impossible. With the platform's track
       offsets an MX or R180 instance puts its M4 pins half a pitch off the
       top's tracks, and no outline height fixes both M4 and M6.
     - medium
     - Outline and offsets on 8.64 um, an 8.64 um channel, and tracks of
       both levels offset by half a pitch.
     - floorplan checks of both levels (pins on the top's tracks in all four
       orientations, in CI), routing and DRC of the top (run r18: no marker at
       a partition's pins; the 1,095 router markers lie at bank 2's pins,
       where the rows were too narrow, see finding R4's run r20b; run r23:
       sign-off's routing, drc and lvs checks pass; runs r29 and r30: the
       detailed router itself ends at no marker)
   * - R11
     - Counting insertion delay against the 612 ps partition output budget
       leaves 299 ps for 200 to 250 ps of tree plus clock-to-output, and the
       ``res_*`` registers at the far end of a tree rooted at the south end
       miss 470 ps.
     - medium, resolved by the budget convention
     - Budgets count from the mean clock arrival at the port registers, so
       insertion delay cancels at each level, and the spine's clock spreads
       from mid-height on each side of the bank stack.
     - sign-off timing at both levels and flat timing of both levels (run
       r23: sign-off's slack check passes at both levels, the top with
       setup +26.5 ps and hold +7.9 ps; flat timing with all four
       partition instances passes, setup +1.8 ps at SS and hold +4.1 ps
       at FF)
   * - E1
     - An edge record with no bricks got no report, so its lane never
       finished and the frame never ended. Reporting it directly from the
       walker could overflow the report buffer while reports wait for
       credits.
     - high
     - A record with no bricks reports clear. The walker writes that report
       only into a report-buffer entry beyond those reserved for edges with
       bricks outstanding, through a second write port, so it never competes
       with a checker report.
     - ``+test=records`` (empty records, with a long run of them while
       ``res_ready`` is low), request model (``make model``)
   * - E2
     - The top's IR-drop analysis had no load for the four partitions, whose
       SRAMs alone draw 96 mW of the 116 mW SRAM total, so both levels could
       pass while the real top grid dropped more than 2%.
     - high
     - The top's drop analysis loads each partition instance's supply pins
       with the partition's full power from its own power run, and fails if
       an instance has no load.
     - ir check of the top (run r23: each copy loaded with the
       partition's 54.4 mW from its own power run, drop 1.31% against 2%)
   * - E3
     - ``pkt_data[3:0]``, the opcode of a waiting header, reached ``pkt_ready``
       through four gates, the top's worst path at +11.2 ps within the 151 ps
       that the 380 ps port budgets leave (run r18). A combinational path
       from an input to an output of a hardened block couples its timing to
       the voxelizer's, and closes a loop if the voxelizer's valid ever
       depends on ready.
     - high
     - The parser takes every header beat into its beat register and decodes
       it there one cycle later. ``pkt_ready`` is low only while a header in
       that register waits for frame control, so it comes from registers
       alone, and a header that is not held lets the body follow with no
       idle cycle.
     - ``+test=headers`` (each header kind held and released, a beat in the
       first cycle after the release, back-to-back headers, reset during a
       held header), the check in every bench run but the workload that
       ``pkt_ready`` does not change within a cycle, and a fan-in trace of
       ``pkt_ready`` in the synthesized top that finds no input port; the
       top with the new parser passes sign-off (run r23)
