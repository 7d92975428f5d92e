Release notes
=============

``dmt`` has five releases. Releases 1.1, 1.2 and 1.3 are each an ECO on
the routed database of the release before, and release 1.4 is a new
implementation of release 1.3's function at a faster clock. The
released RTL, testbench, design description and scripts stay as they are,
so ``make`` builds every release from one checkout and holds each earlier
``final.def`` to its release's sha256 before the next ECO starts. Release
1.3, revision 2 of the block, and release 1.4, its 1.12 GHz speed grade,
are the two signed-off products.

=======  =======  ===================================  ==============  ==========================
release  commit   change                               configuration   verdict of its release run
=======  =======  ===================================  ==============  ==========================
1.4      afc1222  1.12 GHz speed grade of revision 2   ``dmt-fast``    ``SIGNOFF PASS``
1.3      82f51a9  revision 2 in metal alone            ``dmt-metal``   ``SIGNOFF PASS``
1.2      29edf7a  spare cells in the base layers       ``dmt-spare``   ``SIGNOFF PASS``
1.1      5a35f35  power recovery                       ``dmt-power``   open on its power goal
1.0      a31ee64  first release                        ``dmt``         ``SIGNOFF PASS``
=======  =======  ===================================  ==============  ==========================

You find the figures of releases 1.0 to 1.4 in the targets table of the
README. Each release run has a record in ``runs/`` (``release-1.0`` to
``release-1.4``) with its verdicts, stage times and figures. Only
``SIGNOFF PASS`` from the sign-off command signs a configuration off. The
SRAMs have typical timing views only, so every figure that passes through
them is an estimate.

Release 1.4: the 1.12 GHz speed grade
-------------------------------------

Release 1.4 is a second product beside release 1.3. It is revision 2 of
the block, closed at 1.12 GHz (892 ps) at SS, 0.63 V and 100 C with 5%
on-chip variation, for a faster GPU of the same family. It takes the same
place in the cluster as release 1.3, so its outline, pins, pin order and
supply straps on M8 and M9 are those of release 1.3. The RTL and the
testbench are revision 2's and do not change, so every cycle count, the
credit and reset behaviour and the ``ID`` value stay those of release 1.3.
Only the clock changes.

The speed grade is implemented again from synthesis, in a build folder of
its own, with release 1.3's floorplan, macro placement, pin placement and
power grid. Its sign-off configuration is ``dmt-fast``, and its limits
stand in ``signoff/dmt_fast.limits.toml``. The port budgets stay at 420 ps
(``bt_``), 500 ps (``cb_``) and 380 ps (``vtx`` and ``tri``), and 1.6 ns on
the ring, because the neighbours' clock-to-output and the spine's wires
take as long at the faster clock. The static drop is judged with 5.3 mW
for each 256x128 SRAM and 2.12 mW for each 128x64 SRAM, and the power goal
at the workload is 63.0 mW.

The flow is the released one with the settings that differ in
``flow/fast.mk``: ``make fast`` synthesizes revision 2's patched copy for
892 ps and lays it out in ``build/dmt_fast/``, and ``make signoff`` first
copies release 1.3's routed layout, held to its sha256, as the start of
the frozen check. Two steps are the speed grade's own:

- The spare cells of release 1.2's mix go in after timing repair at
  placement, on a grid of 15.12 um with centre nodes in the denser tiles,
  through the procedures of release 1.2's ECO. A node at a corner of the
  core, inside two port strips, moves across both, and clusters are added
  where placed logic lies over one pitch from every cluster (runs
  ``fast-2`` to ``fast-4``).
- After the first global placement, setup's cells west of the height-store
  column are mirrored into setup's band and spread again by incremental
  global placement. At 892 ps the placer had left 21% of setup west of the
  column, and the floorplan check failed (runs ``fast-5`` to ``fast-8``).

Run ``fast-9`` gave ``SIGNOFF PASS`` at ``dmt-fast`` with its figures
recorded: setup +22.7 ps at SS, hold +6.5 ps at FF, 62.325 mW at the
workload with 1.908 mW of leakage, a static drop of 2.15%, 77,382 placed
cells with 17.05% SLVT, an insertion delay of 329.2 ps and a skew of
29.9 ps. Every check of the project's own passed on its layout, and the
spares reach every logic cell within 15.6 um against 18.3 um. Its abstract
is the same file as release 1.3's.

The release run of 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is commit afc1222, which holds the ``dmt-fast`` rows of
``runs/signoff.csv``. Its release run (``release-1.4``) built it from a
clean checkout with an empty ``build/``, with a plain ``make signoff`` and
then a plain ``make views``. Releases 1.0 to 1.3 came out byte for byte,
and the speed grade's ``final.def`` came out as run ``fast-9``'s.
``dmt-metal`` and ``dmt-fast`` each gave ``SIGNOFF PASS`` with 30 checks
passed, the ``record`` check included, so every figure equals the runs
that recorded them. The frozen check of ``dmt-fast`` passed. Every check of
the project's own passed on both layouts and on revision 2's RTL, and the
views of both products passed their check.

What stays open with release 1.4:

- Global routing ends 61 tracks over the adjusted capacity, with no marker
  after detailed routing, as release 1.0 does with 69.
- Hold at FF leaves +6.5 ps in the shift mode, since the ECO stage repairs
  only ends that miss, below the 10 ps margin of the clock-tree stage.
- The mutant survivors 108 and 111 in the decoder and the three unproved
  branch points are those of revision 2's RTL, shared with release 1.3.
- The SRAMs have typical views only, so setup and power figures through
  them are estimates, as for every release.
- The release run signed off ``dmt-metal`` and ``dmt-fast`` (``make
  signoff``). The configurations ``dmt``, ``dmt-power`` and ``dmt-spare``,
  whose modes moved into a file of their own, ran only the checks that read
  the modes, on the release run's layouts, and passed them with their
  records (run ``release-1.4``).

Release 1.3: revision 2 in metal alone
--------------------------------------

Release 1.3 is revision 2 of the block, made in metal alone on release
1.2's routed layout. The ring's ``ID`` reads 0x444D5402, and a new
read-only register ``CAPS`` at 0x03 reads 0x00004051 (Interface, section
Revision 2). 22 spare cells of release 1.2 are wired into the ring's read
mux, and no cell is added, removed, moved or resized. This is how a block
of this kind is changed after its base layers are made.

Sources
~~~~~~~

The released RTL, bench, design description and scripts stay as they are,
so that ``make`` still builds releases 1.0, 1.1 and 1.2 and holds each
``final.def`` to its sha256. Revision 2 is a patch in ``eco/``.
``rtl.patch`` changes ``rtl/dmt_ring.v`` and ``rtl/dmt.v``, and
``bench.patch`` changes the bench. ``make metal-source`` applies both to a
copy in ``build/metal_src``, which its own design description
``eco/design.json`` names. ``make metal-synth`` synthesizes the copy with
the released script and settings as the reference netlist of release 1.3.

The change in metal
~~~~~~~~~~~~~~~~~~~

You apply the change with ``make eco-metal`` (``flow/eco_metal.tcl``). It
starts from release 1.2's routed database and checks the sha256 of its
DEF. It finds the ring's read mux from the middle flit register and the
header registers, and maps the difference onto 22 spares of 7 clusters
beside the ring node. It writes
the patch list, routes the 50 touched nets again in 1.4 s with no router
marker, and changes no cell and no fill.

Before the sign-off run, ``make equivalence-metal`` proves the layout's
netlist equal to the patched RTL, and ``make metal-gatesim`` runs the
patched bench on it. The configuration ``dmt-metal``
(``signoff/dmt_metal.toml``) judges the layout against the reference
synthesis. It holds the ports, the pins, their order, the outline, the
placement, the clock tree and the base layers to release 1.2's layout. It
does not keep the logic, whose function changes. Its goals are those of
release 1.2, at most 57.0 mW at the workload and 1.35 mW of leakage, with
no cell-area goal. Nothing changes at the pins, but the netlist and the
views do (Integration, section Changes in release 1.3).

``make signoff`` builds the four layouts, holds the three earlier
``final.def`` files to their releases' sha256, and runs the whole sign-off
of ``dmt-metal`` with the project's own checks on revision 2's layout, RTL
and netlist. ``make signoff-all`` signs off all four configurations. Run
``metal-1`` gives the change and its sign-off in detail.

The release run of 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit 82f51a9, which holds the rows of run ``metal-1`` in
``runs/signoff.csv``. Its release run (``release-1.3``) built it from a
clean checkout with a plain ``make signoff`` and ``make views``. The
layouts of releases 1.0, 1.1 and 1.2 came out byte for byte, and release
1.3's the same as in ``metal-1``. ``dmt-metal`` gave ``SIGNOFF PASS`` with
30 checks passed, the ``record`` check included, and every check of the
project's own passed on it. The nine hand-off views were written and read
back. ``.ci/run`` passed on the same commit. The figures of the release
run equal those of ``metal-1``.

The spare reach of release 1.3 is judged over release 1.2's set, which
gives 16.7 um against the bound of 19.3 um. The spares that the change
left unused reach every logic cell within 17.7 um.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

- Synthesis of the patched RTL differs from release 1.0's in every unit,
  not only in the ring (62,707 cells against 64,195). Synthesis builds the
  whole design at two efforts and keeps the one it rates better, and
  revision 2 tipped that choice. The layout is not synthesized again, and
  the reference serves the checks that judge the layout against revision
  2 (run ``metal-1``).
- The equivalence steps hold with ``scan_en`` at 0, and the gate-level
  runs of the bench have zero delays.
- Setup at SS is 0.5 ps lower than release 1.2's, on the path from
  ``bt_valid``, which touches no changed net (run ``metal-1``).
- Release 1.1's power goal of 56.8 mW, which belongs to its own
  configuration ``dmt-power``, stays missed at 56.965 mW and is listed in
  ``signoff/pending``.
- The release run signed off ``dmt-metal`` alone (``make signoff``). The
  sign-off runs of ``dmt``, ``dmt-power`` and ``dmt-spare`` (``make
  signoff-all``) were not part of it. Their layouts came out byte for byte
  those of their own release runs (run ``release-1.3``).
- The spares are chosen one gate at a time in a fixed order, with no
  search over the whole set.
- The ring node alone would take only the low four bits of ``LANES``, so
  ``dmt`` stops at elaboration on any value other than 1 (Ring node).
- The items of releases 1.0 to 1.2 below that are still open.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells in the base layers, so that a fix of a few
gates after the base layers are made can be a change in metal alone.

The spare-cell ECO
~~~~~~~~~~~~~~~~~~

You add the spares with ``make eco-spare`` (``flow/eco_spare.tcl``,
settings in ``flow/spare.mk``). The ECO starts from release 1.1's routed
database, which ``make`` builds again and the stage checks by the sha256 of
its DEF. It places 146 clusters of 15 spare cells and 3 tie cells each on
sites that held fill. The clusters stand on a 16.2 um grid, with a centre
node in every tile of more than the mean logic density. Every spare input
is tied low through a tie cell of its cluster, and the outputs are left
open. The spare registers are kept off the scan chains and the clock tree,
and the tie nets are routed. No cell of release 1.1 moves or changes. Every
logic cell lies within 16.7 um of a spare of each kind, against the reach
of 19.3 um (Floorplan, section Reach and pitch, and ``make check-spares``). Run ``spare-1`` gives the ECO and
its sign-off.

The configuration ``dmt-spare`` (``signoff/dmt_spare.toml``) holds the
ports, the logic, the clock tree, the pins, their order, the outline and
the placement to release 1.1's layout. Its only exception is the spare
registers, which the frozen check counts as added flops of the logic and
the clock tree although their clocks are tied low. Its goals are at most
57.0 mW at the workload and 1.35 mW of leakage. It has no cell-area goal.
Nothing changes at the pins, but the netlist and the views carry the spare
cells (Integration, section Changes in release 1.2).

The trial fix
~~~~~~~~~~~~~

A fix was tried in metal alone on a copy before the release. The inverter
pair of one cluster was wired into a net with ample slack and routed in
6 s with no marker. Sign-off's frozen check, with the base layers kept,
and its slack check passed (run ``spare-trial-1``). Nothing of the trial
is in the release. You can repeat it with ``make spare-trial``, which
works on a copy of release 1.2 and is judged by a scratch configuration.

The release run of 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 29edf7a, signed off in its release run
(``release-1.2``) from a clean checkout with a plain ``make signoff``. Both
earlier layouts came out byte for byte, ``dmt-spare`` gave ``SIGNOFF
PASS`` with 30 checks passed, the ``record`` check included, and the nine
views were written and read back. On commit 29edf7a, ``make signoff``
builds releases 1.0 and 1.1 again, holds both ``final.def`` files to their
releases' sha256, adds the spares, and runs the whole sign-off of
``dmt-spare`` with the project's own checks on its layout and those that
read the RTL or the netlist.

From release 1.2 on, the release commit is the one that holds the
release's rows in ``runs/signoff.csv`` and the record of the run that
wrote them, so that a plain ``make signoff`` on it passes the ``record``
check. Release 1.1's rows came in commit 39eae00, after its release
commit. If you run a plain ``make signoff`` on 5a35f35, it therefore fails
``record`` at ``dmt-power``, for that reason alone.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- Release 1.1's power goal stays missed (``signoff/pending``). ``make
  signoff`` no longer runs ``dmt-power``, and ``make signoff-all`` does.
- The spare registers are an exception of the frozen check (above).
- dont_touch is kept in the database only, so the check of the spares
  reads the FIXED placement of the DEF and not the mark.
- A fix that uses a spare register leaves it off the scan chains, so its
  faults are not tested by scan (Floorplan, section Spare cells).
- The trial fix ran the frozen and slack checks only.
- The release run signed off ``dmt-spare`` alone (``make signoff``). The
  sign-off runs of ``dmt`` and ``dmt-power`` (``make signoff-all``) were
  not part of it. Their layouts came out byte for byte those of their own
  release runs (run ``release-1.2``).
- The items of releases 1.0 and 1.1 below that are still open.

Release 1.1: power recovery
---------------------------

Release 1.1 is commit 5a35f35. It lowers the power of release 1.0's layout
by an ECO that changes cells only.

The power recovery ECO
~~~~~~~~~~~~~~~~~~~~~~

You run the ECO with ``make eco-power`` (``flow/eco_power.tcl``). It starts
from release 1.0's routed database, which ``make`` builds again and the
stage checks by the sha256 of its DEF. It swaps SLVT and then LVT cells to
higher thresholds, downsizes cells, moves the decoder's hold delay ahead of
its fanout, takes out the hold buffers that the hold margin does not need,
and routes the changed nets again. The floorplan, macros, pins, clock tree,
scan order and power grid stay as they are. The sign-off configuration
``dmt-power`` (``signoff/dmt_power.toml``) holds them to release 1.0's
layout with its frozen check, and its goals are 56.8 mW at the workload,
1.35 mW of leakage, and no more cell area or placed cells than release 1.0
(11,088.6 um2 and 74,308). Nothing changes at the pins, but the views and
the power do (Integration, section Changes in release 1.1). The runs
``eco-power-*`` record each attempt.

Release 1.0's own commit (a31ee64) fails the model check of ``.ci/run``
(``make model``) on the ``exact`` case set, which commit 18c441b mends in
the check alone. ``.ci/run`` passed on release 1.1's commit. A later
commit moved the steps that both ECOs share into one file, and both
layouts came out byte for byte again (run ``release-1.1``).

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- Power recovery as an ECO on release 1.0's routed database, with its own
  sign-off configuration, records of each attempt and the release record.
- The layout picture draws the cells by unit with the SRAM outlines and
  leaves the wires out.
- The fanout report before cloning is labelled as such, with its count,
  and is not judged.
- The record of run ``final-9`` says which checks that run left out and
  where they were made.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- The power goal of the ECO, 56.8 mW, is missed at 56.965 mW (run
  ``release-1.1``) after three attempts (run ``eco-power-5``). The setup
  slack is spent, and the SRAMs, the clock tree and the registers' clock
  edges, which the ECO must keep, take most of the rest.
- The ECO's downsizing does not check slew and capacitance limits itself.
  The repair after it puts about 300 cells back at SLVT where a downsized
  driver broke a slew limit (run ``eco-power-5``).
- In the ECO's flow timing, some paths that hold no changed cell lose
  slack as cells change elsewhere. The last pass cannot take such changes
  back, and the flow's setup margin and the repair round after routing
  cover it (run ``eco-power-3``).
- The items of release 1.0 below that are still open, except that its
  insertion delay now leaves 15.1 ps to the limit.

Release 1.0
-----------

Release 1.0 is commit a31ee64, signed off by the release run
``release-1.0``. Its own model checks (``make model``, part of CI) fail on
the ``exact`` case set, which is not a mesh. Commit 18c441b mends the
check and nothing else (run ``release-1.0``). The release contains:

- the RTL (``rtl/``), one module per file, with the SRAMs, clock gates and
  synchronizers behind wrappers,
- the testbench (``tests/``), the reference model and its case generator
  (``model/``), and the proofs of removed branches (``formal/``),
- the constraints of the modes ``func`` and ``shift`` (``constraints/``),
- the synthesis, scan, floorplan, power-grid, placement, clock-tree,
  routing and ECO scripts (``flow/``, and ``tools/`` for what names a
  tool),
- the sign-off configuration (``signoff/``), the project's own checks
  (``scripts/``, ``tools/checks.mk``), the documents (``doc/``) and the run
  records (``runs/``),
- the hand-off views, which ``make views`` writes from the routed database
  and reads back: ``dmt.gds``, ``dmt.lef``, ``dmt_SS.lib``, ``dmt_FF.lib``,
  ``dmt.v``, ``dmt_SS.spef``, ``dmt_FF.spef``, ``dmt_func.sdc`` and
  ``dmt_shift.sdc`` (Integration).

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- The shift-mode hold misses between the ring and core domains are fixed
  at their cause. The ``ring_clk`` tree is delayed at its pin to meet the
  core tree, and hold repair pads only the ends that miss its margin. Hold
  buffers fell from 5,105 to 3,253 (runs ``final-7`` and ``final-9``).
- The M6 overflow over the height-store column fell from 637 to 14
  tracks, because the column moved and setup now shares the lane's band
  (run ``final-8``). The floorplan check prints each unit's box, centroid
  and share in its band, and the layout picture has a legend.
- The lane-register fanout is measured on the routed design in ``make
  signoff`` (``make fanout-routed``).
- ``ST_HOLD`` of setup is proved unreachable and removed, and the walker's
  height index comes from a table, so that the ``rtl`` check proves every
  register (Verification, sections Proofs and Unproved register).
- The lane-latency assertions judge only cycles with a reset-free history,
  and the bench passes from random starts, which CI runs.
- Survivors of three mutant draws are caught or proved where they could be
  (Verification, section Mutants).
- The equivalence step and its record are named for the step.
- The hand-off views are checked by reading them back (run ``views-1``
  and the release record).

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

The first three items are also rows of ``signoff/pending``.

- Global routing ends with 69 tracks over the adjusted capacity, one on
  each of 68 gcell edges, with free tracks beside each, and detailed
  routing starts from there. Three placement changes did not reach zero,
  and detailed routing leaves no marker (run ``final-9``).
- Three branch points are neither reached nor proved unreachable: the
  walker's second queued pass with re-sends and both arms of the
  assembler's bypass of a queued write. Their proofs gave no answer
  (Verification, section Proofs).
- Mutants neither caught nor proved are 108 and 111 of the sign-off draw,
  in the decoder, 25 of the ``--seed 2`` draw, and 7, 8 and 105 of the
  ``--seed 3`` draw. All three draws meet the bars, with 30 of 30 and 18
  of 20, 28 of 30 and 20 of 20, and 26 of 30 and 19 of 20 (Verification,
  section Mutants).
- The largest groups of hold buffers remain. They are 1,019 ends at the
  decoder's input registers, which sit behind clock gates, and scan paths
  inside setup (run ``final-9``).
- The lane has 78% of its area in its band, near the floorplan check's bar
  of 75% (run ``final-9``).
- Synthesis drops four RTL register bits as unused,
  ``u_decoder.lvl_map[1:0]`` and ``u_setup.lvl_micromap_q[1:0]``, whose
  values no logic reads (Verification, section Not covered).
- The clock insertion delay leaves 14.8 ps to its limit.
- ``LANES`` = 2 is not built (Specification, section Size).
- The SRAMs have typical timing views only, and the kit has no layout for
  them, so the GDS holds them as empty cells (Integration). The kit has no
  antenna rules and no device-level LVS.
- The equivalence checks run with ``scan_en`` at 0, and the one in ``make
  equivalence`` does not judge clock and reset glitches or the crossings
  (``tools/README.rst``).
- The release run was a whole run with ``--record``, not with
  ``--release``, since the command compares a release with a record made
  in a run of its own.

RTL freeze
~~~~~~~~~~

The RTL was first frozen as it stood at commit c8b42f2 and frozen again at
commit b0248f3, which adds ``STATUS`` bit 3 for case 21 of the design
review (Design review, section Second review). Later RTL changes need a
reason from a report, a review finding or a failing test. Since then,
setup's ``ST_HOLD`` was removed once proved unreachable, the walker takes
j(j-1)/2 from a table so that the ``rtl`` check decides every register,
and the lane-latency assertions judge only cycles with a reset-free
history (Verification, sections Proofs, Unproved register and Random
start). On this RTL, 53% utilization of cells and SRAMs gives this
outline, which ``flow/config.mk`` freezes:

==========  ===========  ===========  ============
outline     width (um)   height (um)  area (um2)
==========  ===========  ===========  ============
core        203.472      127.17       25,876
die         207.792      131.76       27,379
==========  ===========  ===========  ============

The block is a single level, so there is no hierarchy whose timing would
have to be joined flat. The sign-off timing of the macro is its flat
timing.
