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

Second review
-------------

A second reading of the plan against the requirements, with nothing run,
gave the cases below. Each was turned into a test or a check and run on the
design as it stood. Only case 21 failed and needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix or finding
     - covered by
   * - 16
     - Interior level 5 with edge levels AB = 0, AC = 4 and BC = 5. The
       stitch pass of AB sends the row next to the edge, whose end vertex
       lies on AC one step from A, where AC keeps only even steps. The fan
       would then use a vertex that the neighbour across AC lacks, and the
       corner triangle could be drawn by both AB's strip and AC's stitching,
       or by neither.
     - serious
     - Already handled. Every vertex on a decimated edge is moved onto the
       kept vertex of that edge below it before it is sent, including the
       end vertices of a stitch row, and a triangle that this makes
       degenerate is dropped. The model's check of a proper triangulation
       passes for all 216 level triples, and the RTL matches the model bit
       for bit on each of them.
     - Model check ``test_decimation_is_clean`` (seen to reject this case's
       variant at 69 triples), and the bench's ``levels`` set
       (``make levels``) with every triple on the RTL.
   * - 17
     - Window slots reserved only at issue: with port 1 starved, a held
       re-send reserves nothing, later vertices wrap around to its slot, and
       the walker hangs.
     - serious
     - Already handled. Slots are allocated in walk order by sequence
       number, and the slot floor counts every slot from allocation, so a
       held re-send stops the fresh stream 64 sequence numbers later.
     - Bench run ``credits``: each port starved alone for 46 to 300 cycles
       at several phases of level-4 and level-5 triangles.
   * - 18
     - Sixteen credits against a credit loop of 17 or more cycles (latency
       14 plus the return path), so 153 cycles per level-4 triangle could
       not be sustained.
     - serious
     - Already handled. The lane latency is fixed at 11 and the
       credit-to-issue delay at 2, so a credit returned within the stated
       delay sustains 153 cycles. The interface now states the longest
       return delay.
     - Bench run ``credits``: the rate measured for return delays of 0 to
       4 cycles, 153 up to 2 and 162.55 at 3.
   * - 19
     - A synchronous reset does not reach flip-flops whose clock gate is
       closed, so a unit idle at the reset keeps its old state.
     - serious
     - Already handled. Every flip-flop with a reset runs on the free clock,
       except ``TARGET``, whose gate the ring reset opens. Gated registers
       hold only qualified data.
     - ``make gated-reset`` on the synthesized netlist (seen to reject a
       bad netlist), and bench run ``core_reset``, which resets idle and
       part-filled units.
   * - 20
     - A core reset in mid-triangle: a front end that is not reset offers
       beat 1 again, which the block reads as beat 0, and every later
       triangle and block is misframed.
     - serious
     - The interface now states that the front end is reset by the same
       ``rst_n`` and restarts both streams at a matching triangle and
       block, and why the block cannot detect a front end that does not.
     - Bench run ``core_reset``: resets with a triangle or a block partly
       taken, streams restarted at their first beats.
   * - 21
     - A ``TARGET`` write during traffic gives two neighbours different
       levels on their shared edge, and a read-back does not show whether
       the core has the new value.
     - serious
     - Fixed. ``TARGET`` is sampled once per triangle at beat 2. Writes are
       allowed only while no base-triangle beat is offered, after any beat
       of a triangle, and the new ``STATUS`` bit 3 shows until the core
       holds the written value.
     - Bench run ``ring_traffic``, which follows bit 3 after a write and
       after each reset, and every ``STATUS`` read of the bench.

Review of the release 1.3 plan
-------------------------------

The plan for release 1.3, revision 2 of the ring registers made in metal
alone on release 1.2, was read against the requirements and the project as
released, with nothing run. It was fixed as below before the change was
made, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The plan edited ``rtl/dmt_ring.v`` and ``rtl/dmt.v`` in place. On a
       clean checkout ``make`` then synthesizes release 1.0 from revision 2,
       its ``final.def`` no longer matches release 1.0's sha256, the power
       ECO stops on its check, and no release can be rebuilt. Building the
       base from an older commit fails in a shallow clone or an export.
     - serious
     - The released RTL, bench and scripts stay as they are and stay
       locked. Revision 2 is a patch in ``eco/`` that ``make`` applies to a
       copy in ``build/metal_src``, named by its own design description
       (``eco/design.json``), which ``dmt-metal`` uses.
     - Release run ``release-1.3``: releases 1.0, 1.1 and 1.2 byte for
       byte from a clean checkout, then ``dmt-metal`` signed off.
   * - 23
     - The change needs five flipped flit bits and the decode of 0x00 and
       0x03, about 12 to 20 two-input gates. Most kinds have one spare a
       cluster, so the clusters beside the ring at the south edge are
       emptied of some kinds, and the logic there is then 19 to 25 um from
       the next spare of that kind, above the bound of 19.3 um.
     - minor
     - The change takes its 22 spares from 7 clusters, choosing each by its
       wire length and by the logic that emptying a cluster's last spare of
       a kind would put beyond 19.3 um. The spare check reports the spares
       left, their reach and the logic beyond 19.3 um, and judges the bound
       on release 1.2's unused set.
     - ``make check-metal-spares`` on release 1.3's layout (run record
       ``metal-1``): no logic cell beyond 19.3 um of an unused spare,
       worst reach 17.66 um (xnor2).

Review of the release 1.4 plan
------------------------------

The plan for release 1.4, the 1.12 GHz speed grade of revision 2, and its
draft limits were read against the requirements and the project as
released, and their budgets were computed again, with nothing run. Both
were fixed as below before the speed grade was implemented, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The draft scaled the port budgets with the period, to 398, 474 and
       360 ps. The front end still delivers ``bt_data`` 420 ps after its
       clock, because its clock-to-output and the spine's wire do not
       shrink, so a ``bt_`` path closed against 398 ps fails in the cluster
       by up to 22 ps.
     - serious
     - The port budgets stay at 420, 500 and 380 ps, and 1.6 ns for the
       ring. The block's own share of each port path shrinks by the whole
       51 ps.
     - ``dmt-fast`` slack and sdc checks at 892 ps against the
       specification's port budgets, in release run ``release-1.4``.
   * - 25
     - The bench's core clock defaults to 943 ps, and revision 2's design
       description passes no period. The workload run that gives the
       activity for power, and the reset and ring runs, would all run at
       1.06 GHz, so power would read about 5% low and the static drop with
       it.
     - serious
     - The speed grade's own design description passes
       ``+period_ns=0.892`` to every bench run.
     - ``dmt-fast`` bench, power and ir checks. The record of release run
       ``release-1.4`` quotes the bench's run line with ``clk 0.892 ns``.
   * - 26
     - A power goal of 61.5 mW scaled release 1.0's leakage with the clock,
       though leakage does not follow it, and left about 0.2 mW over
       release 1.0's dynamic power scaled and its leakage as it was
       (59.66 + 1.63 = 61.29 mW). Release 1.0's own last three layouts
       spread by 0.8 mW, and each SLVT cell leaks about 57 nW, so the goal
       could not be met.
     - serious
     - The goal is derived again as 63.0 mW: dynamic power of 56.43 mW
       scaled to 59.66 mW, leakage with SLVT at its cap, and about 1 mW
       for the faster cells and the spread (Specification, section Speed
       grade).
     - ``dmt-fast`` goals check.
   * - 27
     - The spare reach is 5% of the period. At 892 ps that is 44.6 ps, and
       2.18 D + 0.014 D^2 = 44.6 gives 18.3 um, not 19.3 um. The pitch of
       16.2 um guarantees only 19.2 um.
     - minor
     - The speed grade's spares use a reach of 18.3 um and a pitch of
       15.12 um (56 rows).
     - The spare check on the speed grade's layout against 18.3 um.
   * - 28
     - A clock of 893 ps signs off only 1.1198 GHz, below the 1.12 GHz of
       the speed grade.
     - minor
     - The clock and the longest ``set_max_delay`` are 892 ps (1.121 GHz).
     - ``dmt-fast`` sdc and slack checks.
   * - 29
     - With ``make signoff`` signing off only ``dmt-fast``, a change to a
       shared file (the common settings, the shift constraints, a check
       script) could break ``dmt-metal`` unseen, though release 1.3 remains
       a product.
     - minor
     - ``make signoff`` signs off both ``dmt-metal`` and ``dmt-fast``, each
       with its own checks.
     - Release run ``release-1.4``: ``SIGNOFF PASS`` for both ``dmt-metal``
       and ``dmt-fast``.
   * - 30
     - Outline and pin compatibility rested on the die area alone, which a
       die of 200 by 136.9 um also meets (27,380 um2), and on a comparison
       of abstracts by a script of the project, which would repeat the
       frozen check of sign-off.
     - minor
     - ``dmt-fast`` has a ``[frozen]`` table from release 1.3's
       ``final.def`` that keeps the ports, pins, pin order, outline and the
       M8 and M9 layers, with the reason that logic, placement and the
       clock tree are built again.
     - ``dmt-fast`` frozen check.
