Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below came with a failing case. The plan was then fixed,
and no requirement was eased. The last column names the bench run or flow
step that covers the fix; the runs are described in the verification
document (Verification).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Corners formed by the edge formula: with x = 0.09 at one end and
       -0.59 at the other, Pa + (Pb - Pa) rounds to -0.5899999, so the two
       triangles on the edge emit different bits for one mesh corner, which
       is a crack.
     - serious
     - Corners take their position and direction from the input unchanged.
       Vertices inside an edge use fma(t, Pb - Pa, Pa) with the end points
       in canonical order.
     - Bench run ``mixed``: two triangles sharing an edge built from these
       values, every shared vertex compared bit for bit.
   * - 2
     - Each triangle clamped a shared edge to its own micromap level, so
       neighbours at levels 5 and 3 put 17 and 9 vertices on one edge and
       left T-junctions. An end point with w not above zero did the same.
     - serious
     - Beat 2 carries a cap for each edge that both neighbours receive. Edge
       levels are limited to the cap, and an invalid end point gives the
       cap.
     - Bench run ``mixed``: a level-5 and a level-3 neighbour on one edge,
       and a shared vertex with w = 0.
   * - 3
     - An edge at level e below L - 3 keeps vertices more than one
       subtriangle apart. A level-4 triangle with an edge at level 0 needed a
       micro-triangle naming slots of two subtriangles, or dropped the
       vertex (8, 0): either a crack or a window deadlock.
     - serious
     - The strip along such an edge is walked after the subtriangles as a
       stitch pass with its own slots, counted in credit and slot
       reservation.
     - Bench run ``stitch``: a level-4 triangle with an edge at level 0 and
       level-5 triangles with edges at 0 and 1, each against a neighbour;
       every triangle names slots that were sent.
   * - 4
     - A slot was reused as soon as its last triangle had been sent. With
       triangles queued in primitive setup, a new vertex overwrote slot 5
       before triangle T read it.
     - serious
     - A slot is written again only after the credits of every triangle
       naming it have returned.
     - Bench run ``stress``: the primitive-setup model drains triangles
       slowly while vertex credits flow, and reads slots at consumption.
   * - 5
     - Re-sends on the other vertex port collide with lane outputs when
       LANES is 2, and arrive out of pipe position with one lane.
     - serious
     - Every send reaches its port exactly the lane latency after issue. A
       re-send's store address goes down a matched delay line, and the port
       cycle is reserved at issue.
     - Assertion in the assembler that no port is claimed twice in a cycle,
       active in every bench run; runs ``workload`` and ``mixed``.
   * - 6
     - Credits started at zero and primitive setup was to return its depth
       after reset. Credits returned while the synchronized reset still held
       were lost, and a core reset alone left the block with no credits.
     - serious
     - Counters reset to primitive setup's depth (parameter ``CREDITS``,
       16). Primitive setup is reset by the same ``rst_n``, and pulses
       during reset are ignored.
     - Bench run ``core_reset``: a core reset in mid-traffic, then full
       throughput measured after it.
   * - 7
     - ASAP7 has no scan flip-flop with an asynchronous reset, so
       asynchronously cleared control flip-flops could not be scanned.
     - serious
     - Every flip-flop resets synchronously. Only the two reset
       synchronizers keep an asynchronous assert, as a scan mux ahead of
       DFFASRHQNx1. Both resets are held inactive in shift.
     - Scan shift simulation through all eight chains; sign-off structure
       and crossings checks.
   * - 8
     - Configuration crossing by one toggle: a ring reset alone gave the core
       the defaults or not depending on the number of earlier writes, a core
       reset alone left the core on defaults while the ring held written
       values, and a reset near a toggle captured mixed bits.
     - serious
     - A full request and acknowledge handshake. The ring requests after
       writes and after its reset, the core after its reset, ``bt_ready``
       stays low until the first capture, and a reset in mid-handshake
       restarts it cleanly.
     - Bench runs ``ring_reset``, ``core_reset`` and ``reset_races``: each
       reset alone in mid-traffic, a write followed within a few cycles by
       each reset, and a transfer in the first cycle after each reset.
   * - 9
     - The latency figure, measured from a returned credit, included the
       credit path, so a 12-cycle lane read as 14 or 15.
     - serious
     - The credit-to-issue delay is fixed at 2 cycles and stated in the
       interface document, and the bench subtracts it.
     - Bench run ``workload``: ``FIGURE lane_latency_cycles`` against the
       goal of 14.
   * - 10
     - Lane registers cloned after the chains were stitched were outside
       every chain. Stitched later, the scan flip-flop's output gained the
       next scan input as a 17th load.
     - serious
     - Clone after the first global placement and before stitching, to at
       most 16 loads including the scan input.
     - Fanout report on the placed and stitched netlist; scan shift
       simulation.
   * - 11
     - Two stages for an interpolation FMA: one FP32 FMA is about 47 gate
       levels, 1.65 to 2.1 ns at SS in LVT, so a stage of half of it misses
       785 ps.
     - serious
     - Three stages per FMA, 11 stages in all (issue 1, interpolation 6,
       displacement 3, port 1), split by delay.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty,
       within 5% of the period.
   * - 12
     - Area at 0.108 um2 a cell is below what the platform allows once the
       xp cells are barred and 8,000 scan flip-flops are counted: about
       7,700 um2, a core near 190 by 119 um.
     - minor
     - Estimate raised. The bands are derived again from the units' areas
       after the first synthesis.
     - First synthesis area by unit, recorded in the run records.
   * - 13
     - The channel rule forbade the abutting height-store column (four
       SRAMs of 21.6 um plus three channels of 10 um exceed the core height),
       and the boundary-store pair did not fit its band.
     - minor
     - Edges without pins may abut, and the boundary store is a pair placed
       back to back.
     - The floorplan check in CI (keep-outs, orientation, pin sides).
   * - 14
     - Hold buffers at 568 SRAM inputs and for scan (about 4,000 to 5,000
       cells) were missing from the count against 52,000.
     - minor
     - Added to the estimate.
     - Placed cell count in the run table.
   * - 15
     - SRAM clock pins (25 fF) on shared leaf buffers break the 60 ps clock
       slew limit at TT.
     - minor
     - Each SRAM clock pin gets its own strong leaf buffer.
     - Sign-off clocks check.
