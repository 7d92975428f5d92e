Project checks
==============

Four targets of the specification are not measured by the sign-off command:
a four-state simulation in which no control output is unknown after reset, a
scan shift through every chain, the SLVT share of the cells, and the clock
insertion delay and skew, and the lane-register fanout on the routed
design. More checks follow the design rules: every register with a reset
must be clocked during the reset, every triple of edge levels must give the
model's micro-triangles on the RTL, the bench must pass from random start
states, the branches removed as unreachable stay proved so, the spare
cells must be tied, free and within reach, and the hand-off views must read
back. Revision 2 adds four: its bench must fail on revision 1 and pass on
revision 2, its layout's netlist must be proved equal to its RTL and pass
its bench, and its spares must be the ones its patch list names. Each has a
script of its own and a make target, defined in ``tools/checks.mk`` or in
the ``Makefile``. You run them from the project root:

.. code-block:: sh

   make four-state
   make scan-shift
   make slvt
   make clock-check
   make fanout-routed
   make gated-reset
   make levels
   make random-start
   make proofs
   make check-spares
   make check-views
   make check-revision
   make equivalence-metal
   make metal-gatesim
   make check-metal-spares

Every check prints its progress as it runs and ends on a verdict. It exits
non-zero when the design misses the bar, and also when it cannot run: a
missing or unreadable input, a simulation that stops early, or a report
section that is not found all count as failures. Logs and generated files
are written to ``build/checks/``.

=============  =======================================  ===========================================
target         reads                                    bar
=============  =======================================  ===========================================
four-state     RTL, ``tests/models``, ``tests/cases``   no control output unknown after reset, no
                                                        data output unknown while its valid is high
scan-shift     stitched netlist (``build/dmt/final.v``  every chain shows the shifted pattern at
               or ``place.v``), Liberty at SS           ``scan_out`` after exactly its length
slvt           layout (``build/dmt/final.def`` or       SLVT at most 28% of cells
               ``place.def``)
clock-check    final netlist, SPEF, ``constraints/      insertion delay at most 350 ps and skew at
               func.sdc``, Liberty at SS                most 80 ps
gated-reset    synthesized netlist (``build/dmt/        no register that a synchronized reset reaches
               synth.v``), Liberty at SS                sits behind a clock gate that it does not reach
levels         RTL, ``tests/cases/levels.*``            run ``levels`` of the testbench passes
fanout-routed  routed layout (``build/dmt/final.def``)  at most 16 loads on any lane register
random-start   RTL, ``tests/cases/mixed.*``             run ``mixed`` passes from random start
                                                        states 1 to 3 in the four-state simulator
proofs         RTL (``formal/``)                        each proof passes, reaches its cover, and
                                                        fails on its changed copy of the RTL
check-spares   spare-cell layout (``build/dmt_spare/    every spare input tied in its cluster, no
               final.def``), ``flow/spare.mk``          output connected, no spare register on a chain
                                                        or the clock tree, every logic cell within
                                                        19.3 um of a spare of each kind
check-views    ``build/views``, sign-off slack report   every view reads back and keeps the pin plan,
                                                        the die and the sign-off slack (Integration)
=============  =======================================  ===========================================

==================  =======================================  =============================================
target              reads                                    bar
==================  =======================================  =============================================
check-revision      revision 2's bench on both revisions'    the released RTL fails ``ring_reset`` on the
                    RTL (``build/metal_src``,                reads of ``ID`` and ``CAPS`` alone, every run
                    ``build/metal_old``)                     passes on revision 2, and ``LANES`` = 2 stops
                                                             elaboration with its message
equivalence-metal   revision 2's layout netlist              release 1.2's netlist differs at
                    (``build/dmt_metal/final.v``), the       ``ring_out_data``, and revision 2's is proved
                    patched RTL, the reference synthesis's   equal, with ``scan_en`` at 0
                    stages
metal-gatesim       revision 2's layout netlist, the         release 1.2's netlist fails ``ring_traffic``
                    patched bench, Liberty at SS             on ``ID`` and ``CAPS`` alone, and every run
                                                             passes on revision 2's
check-metal-spares  revision 2's layout and patch list       as check-spares for every spare the list does
                    (``build/dmt_metal/``)                   not use; a listed spare drives loads and has
                                                             every input on a net; the reach of the unused
                                                             spares is reported, and the bound of 19.3 um
                                                             judged on release 1.2's unused set
==================  =======================================  =============================================

You can point a check at another input with a make variable, for example
``make slvt SLVT_DESIGN=build/dmt/place.def`` or ``make scan-shift
SCAN_NETLIST=...``.

``make signoff`` runs ``equivalence-metal`` and ``metal-gatesim`` before
the sign-off run of release 1.3, then the checks that read the RTL or the
synthesized netlist (``gated-reset``, ``levels``, ``four-state`` and
``proofs``) on revision 2's patched RTL and reference synthesis, logs in
``build/checks_metal/``, and, on the layout of release 1.3
(``build/dmt_metal/``), the five that read a layout (``check-routed``,
``fanout-routed``, ``scan-shift``, ``slvt`` and ``clock-check``) with
``check-metal-spares``, logs in ``build/checks_metal_layout/``. The clock
check then reads that layout's sign-off extraction. ``make signoff-all``
also runs the five on release 1.0's layout, as ``make check-power`` on
release 1.1's (``build/dmt_power/``) and as ``make check-spare-layout`` on
release 1.2's (``build/dmt_spare/``, with ``check-spares``), and the RTL
checks on the released RTL. The power and spare ECOs leave the RTL and the
synthesized netlist as they are.

The speed grade of release 1.4 has the same RTL as release 1.3, so the
checks of revision 2's RTL serve both products and run once. On the speed
grade's own layout (``build/dmt_fast/``) ``make signoff`` runs ``make
check-fast-layout``: the five checks that read a layout, with the clock
check on the speed grade's constraints (``constraints/fast_func.sdc``) and
its sign-off extraction, ``check-spares`` on its spares, and
``gated-reset`` on its synthesized netlist (``build/dmt_fast/synth.v``),
logs in ``build/checks_fast/``. The spare check then reads
``flow/spare.mk`` and, after it, ``flow/fast.mk``, whose reach of 18.3 um
and pitch of 15.12 um replace release 1.2's (``SPARE_SETTINGS`` names the
files, and a later file's value wins).

The placement stage also reports the lane-register fanout of the first
global placement, before cloning. That report records the count that
cloning starts from and is not judged, so its line reads ``fanout: report
before cloning: ...`` and ends in ``not judged``.

Four-state simulation
---------------------

``tests/four_state_tb.sv`` runs the RTL of ``dmt`` in the four-state
simulator with the kit-cell and SRAM models in ``tests/models``. Every input
is driven to a known value from time zero, and both resets are held low for
ten ``ring_clk`` cycles while both clocks run. The resets are then released
away from the clock edges. After each clock has run eight more cycles, the
bench samples the outputs on every falling edge of their clock:

- ``bt_ready``, ``cb_ready``, ``vtx0_valid``, ``vtx1_valid``,
  ``tri0_valid``, ``tri1_valid`` and ``scan_out`` on ``clk``,
- ``ring_out_valid`` on ``ring_clk``,
- ``vtx0_data``, ``vtx1_data``, ``tri0_data``, ``tri1_data`` and
  ``ring_out_data`` only in cycles in which their valid is high.

One read of ``ID`` is sent through the ring node, and then the first three
base triangles of the ``mixed`` set with their blocks are streamed while
primitive setup returns every credit in the next cycle. You can choose other
triangles with ``FOUR_STATE_SET`` and ``FOUR_STATE_TRIANGLES``. The run
passes only when no value checked is X or Z and every base triangle has sent
its last micro-triangle within 20,000 cycles. It prints the first ten
unknown values with their signal and cycle, and ends on ``FOUR-STATE PASS``
or ``FOUR-STATE FAIL``.

Scan shift
----------

``scripts/scan_chains.py`` traces the eight chains in the flat netlist. It
reads the functions of the cells from the kit's Liberty at SS and holds
``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1, as in shift mode. From
``scan_in[n]`` it follows every path that the value can pass with the other
inputs at those levels, so it passes buffers, inverters and the scan mux of
the reset synchronizers, but not the functional logic. A flop or latch is
the next stage when its stored value follows the input. The chain must reach
exactly one next stage each time, never the same stage twice, and end at
``scan_out[n]``. The script prints each chain's length in flops, its lockup
latches, its clock domains and whether it inverts. The ASAP7 scan flop
(SDFHx1 and its sizes) has only a QN output, so every flop inverts and a
chain of odd length inverts the pattern.

The script also writes Verilog models of every cell in the netlist from the
same Liberty functions. A clock gate's statetable is modelled by the sum of
all its prime implicants, so that an unknown functional enable does not make
the gated clock unknown while ``SE`` is high. The SRAMs take their models from
``tests/models``.

``tests/scan_shift_tb.sv`` then runs the netlist in the four-state simulator
from unknown flop states, with both clocks at 10 ns from one source,
``scan_en`` high and both resets high. Each ``scan_in`` is driven with its
own pseudo-random sequence for the longest chain plus 256 cycles. The bench
compares every ``scan_out`` with its input delayed by the chain's length and
inverted where the tracer says so. A chain that fails is searched for the
delay and polarity at which it does match, which the bench prints. The run
ends on ``SCAN PASS`` or ``SCAN FAIL``.

SLVT share
----------

``scripts/check_slvt.py`` counts the instances of a DEF (the ``COMPONENTS``
section) or of a flat Verilog netlist by the threshold voltage in the cell
name. Fill, tap and decap cells are left out. Macros have no threshold
voltage and are listed apart. The share is SLVT cells over all standard
cells, and the check fails above 28%. A DEF whose component count differs
from the number of components read, or a netlist statement that cannot be
read, fails the check.

Clock insertion delay and skew
------------------------------

``scripts/check_clock.tcl`` is OpenROAD Tcl and runs in the place-and-route
tool named in ``tools/README.rst``. It reads the SS Liberty of the three Vts
and of the SRAMs, the final netlist (or a DEF), the SPEF at SS and
``constraints/func.sdc``, and propagates the clocks. The SPEF is the one the
sign-off command extracted (``build/signoff/dmt/parasitics/``) when it
exists, with the netlist of the same run, and otherwise the flow's own. The
check fails when any net of the clock network has no parasitics.

The latency of a sink is the late arrival of the rising clock edge at its
clock pin, minus the arrival at the ``clk`` port, with the derates that the
SDC sets. Sinks are the clock pins of every register and latch clocked by
``clk``. The SRAM clock pins are listed apart, each with its offset from the
mean register latency.

===============  ==============================================  ======
figure           definition                                      bar
===============  ==============================================  ======
insertion delay  largest latency over registers and SRAMs         350 ps
skew             largest minus smallest latency over registers   80 ps
===============  ==============================================  ======

The script prints both figures with the earliest and latest register, and
ends on ``clock: PASS`` or on a ``clock: FAIL`` line for each bar missed.

Reset reach
-----------

``scripts/check_gated_reset.py`` reads the flat netlist with the same parser
and Liberty functions as the scan tracer. It starts at the outputs of the
two reset synchronizers and follows every net forward through combinational
cells. Each register that it reaches at a pin other than its clock takes a
reset. A clock gate that it reaches at any pin counts as opened by the
reset. The clock pin of each such register is then traced back through
buffers and inverters to a clock port, which passes, or to a clock gate,
which passes only when the reset reached that gate. Any other clock driver,
or a register without a single clock pin, fails the check. It ends on
``gated-reset: PASS`` with the number of registers that take a reset, split
into those on a free clock and those behind a gate. The check is structural,
so it does not show that the reset forces an enable high. The testbench run
``reset_idle`` shows that the reset takes effect with the units idle.

Levels set
----------

``make levels`` runs the testbench with ``+test=levels`` in the four-state
simulator through ``tools/run_bench_sim.sh``. The set has one base
triangle for each of the 215 triples of edge levels with a largest level of
1 to 5, and the run compares every micro-triangle with the model bit for bit
as the other runs do (Verification). It passes on ``BENCH PASS``.

Spare cells
-----------

``scripts/check_spares.tcl`` is OpenROAD Tcl. It reads the routed DEF and
the settings in ``flow/spare.mk`` (or the files that ``SPARE_SETTINGS``
lists), finds the spares and tie cells by their
names (Floorplan, section Spare cells) and fails where

- a spare input is not on a tie net of its own cluster, a tie net has more
  than 16 loads or a load other than a spare of its cluster, or an input
  goes straight to a rail,
- a spare output is on a net with any other pin,
- a spare register's clock is on a clock net, or its scan input, scan
  enable or output shares a net with a scan flop of the design or a scan
  port,
- a cluster misses part of its mix, a spare has another cell than its
  kind's, or a spare or tie cell is not placed as FIXED,
- the largest Manhattan distance from a logic cell's centre to the nearest
  spare of some kind is above the reach (19.3 um for release 1.2, 18.3 um
  for the speed grade).

A logic cell is every placed standard cell other than the spares, their
ties, fill, decap and taps. The check prints, for every kind, its cell, its
count, the clusters that hold it and its largest distance with the logic
cell where it occurs, and ends on ``spares: PASS`` or on ``spares: FAIL``
with the number of findings. dont_touch is not written into a DEF, so the
check cannot see it.

The floorplan and scan check leaves the spare registers out of its counts
of scan flops and scan enables, and prints how many it left out.

Seen to fail
------------

Each check was run once on an input made bad on purpose, and failed as it
should:

=============  ==========================================================  ============================================
check          bad input                                                   result
=============  ==========================================================  ============================================
four-state     RTL copy in which a credit counter of the assembler has     ``tri0_valid`` and ``tri1_valid`` unknown,
               no reset                                                    no base triangle finished
scan-shift     placed netlist with one scan input tied to 0                the tracer stops: chain 2 reaches nothing
scan-shift     placed netlist with the test enable of one lane clock gate  all eight chains miss the pattern
               tied to 0
scan-shift     correct netlist, chain 3 given as one flop shorter          chain 3 fails and is found at its real delay
slvt           DEF with every RVT cell renamed to SLVT                     SLVT 73.1%, fails
slvt           DEF with one component line removed                         component count differs, fails
clock-check    SPEF without the clock nets                                 two clock nets without parasitics, fails
clock-check    SPEF with the clock wires' resistance raised 400 times      insertion delay and skew above the bars
gated-reset    ``tests/cases/gated_reset_bad.v``: a register with a        1 register behind a gate that stays closed
               synchronous reset behind a gate enabled by data alone       in reset, fails; ``make gated-reset`` runs
                                                                           this first every time
fanout-routed  DEF of global placement before cloning and stitching        largest fanout 43, fails
random-start   the bench from before commit f6e6dde, whose reset pins      ``mixed`` fails from start state 2
               are low from time zero
proofs         RTL copies with each proof's guard weakened                 each proof fails; ``make proofs`` runs
                                                                           these every time
check-views    ``tests/cases/views_bad_lef.py``: abstract of class         all four faults found; ``make check-views``
               ``CORE``, 125 um high, ``clk`` on M5, ``vtx0_valid`` west   runs this first every time
check-spares   ``tests/cases/spare_bad_layout.tcl``: release 1.2's layout  all five faults found, 59 findings;
               with one spare input untied, one spare output on a logic    ``make check-spares`` runs this first
               net, a spare register's clock on a clock leaf net, another  every time
               one's scan input on a chain, and no xor2 spare in the
               western third of the core
=============  ==========================================================  ============================================
