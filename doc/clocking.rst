Clocks and resets
=================

The tessellator has two clocks that have no phase relation in functional
mode. ``clk`` runs every unit but the ring node, and ``ring_clk`` runs the
ring node and its registers. Each clock has its own active-low reset pin.

==============  ==========  ==========  =======================================
clock           func        shift       registers
==============  ==========  ==========  =======================================
``clk``         943 ps      10 ns       every unit, the core side of the ring
                                        node, the SRAMs
``ring_clk``    4 ns        10 ns       the ring node and its registers
==============  ==========  ==========  =======================================

Both clocks have an uncertainty of 28 ps for setup and 8 ps for hold. Clock
gates are placed only through ``dmt_clock_gate``, whose test enable is tied
to ``scan_en`` so that every register is clocked in shift.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each enters a
``dmt_reset_sync``, which asserts its output at once and releases it on the
second rising edge of its own clock after the pin rises. Every flip-flop of
a domain resets synchronously from that output, or has no reset when it
holds only data. The two synchronizers are the only cells with an
asynchronous input.

A synchronous reset acts only on a clock edge, so no flip-flop with a reset
sits behind a clock gate that can be closed during the reset. Every such
flip-flop runs on the free clock of its domain, except the ``TARGET``
register, whose gate the ring reset opens. The registers behind the unit and
lane-stage gates hold only data, which is used only under a valid flag on
the free clock, so their contents after power-up or a reset do not matter.
``make gated-reset`` checks this on the synthesized netlist: it follows each
synchronized reset forward through the logic and fails on any register that
it reaches behind a gate whose enable the reset does not reach. It first
runs on a small netlist with such a register (``tests/cases/gated_reset_bad.v``)
and must reject it. The check is structural: it shows that the reset reaches
a gate's enable, not that it forces the gate open. That the reset takes
effect with every unit idle and its gate closed is shown by the bench run
``reset_idle`` (Verification, section Runs).

Each synchronizer is built from two ``DFFASRHQNx1_ASAP7_75t_L`` cells with a
scan mux ahead of the first, and heads a scan chain (chain 0 for ``clk`` and
chain 1 for ``ring_clk``). The first cell is preset and the second cleared
while the pin is low, so the first cell's QN drives the second cell's D with
no logic between them.

Crossings
---------

All signals that pass between the domains belong to the ring node.

======================  =============  ============================================
scheme                  direction      signals
======================  =============  ============================================
two-flop synchronizer   ring to core   ``request``, ``flushing``
two-flop synchronizer   core to ring   ``acknowledge``, ``flush_acknowledge``,
                                       ``loaded``, ``status``
held data               ring to core   ``hold``, captured through a clock gate that
                                       the synchronized ``request`` enables
reset synchronizer      pin to domain  ``rst_n``, ``ring_rst_n``
======================  =============  ============================================

Each path between the domains, and each path from a reset pin, has a maximum
delay of 943 ps that ignores clock latency, and no hold check. The bound
keeps ``hold`` ahead of its capture. ``request`` and ``hold`` leave the ring
registers on the same edge. The core samples ``request`` at the earliest on
the edge after it arrives, and captures two edges later, so ``hold`` has at
least two core periods less the request delay to settle. With both delays
at most one period, ``hold`` is settled at least one period before the
capture. The same bound keeps the core-to-ring signals inside one
``ring_clk`` cycle, so ``STATUS`` is seen two or three ring cycles after it
is set.

Modes
-----

=========  ==============================  ===========================================
mode       constraints                     case analysis
=========  ==============================  ===========================================
func       ``constraints/func.sdc``        ``scan_en`` low
shift      ``constraints/shift.sdc``       ``scan_en`` high, ``rst_n`` and
                                           ``ring_rst_n`` high
=========  ==============================  ===========================================

In shift the two clocks come from the tester in phase, so the paths between
them are timed as synchronous paths at 10 ns. Their hold checks need the
two trees to reach their registers together. The ``ring_clk`` tree alone
is about 200 ps shorter than the ``clk`` tree, so the layout delays
``ring_clk`` at its pin by a chain of buffers until the mean arrivals agree
(Floorplan, section Clock tree). In run final-9 eleven buffers clock the
ring registers 309.7 to 334.2 ps after their pin, and the core registers
are clocked 297.0 to 326.3 ps after theirs. Chain 1 starts in the ring
domain and passes into the core domain through a lockup latch. Every chain
ends in the core domain, so every ``scan_out`` bit is timed against ``clk``,
and ``scan_in[1]`` against ``ring_clk``.

Port budgets
------------

Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
External delays count from the mean clock arrival at the registers, which
the constraints take from ``at_mean_arrival`` once the tree is built, and
the minimum delays are 0.

==========================================  ==========  =======  ========
ports                                       clock       delay    inside
==========================================  ==========  =======  ========
``bt_valid``, ``bt_data``, ``bt_ready``     clk         420 ps   495 ps
``cb_valid``, ``cb_data``, ``cb_ready``     clk         500 ps   415 ps
``vtx*``, ``tri*`` and their credits        clk         380 ps   535 ps
``scan_en``, ``scan_in``                    clk         500 ps   415 ps
``scan_out``                                clk         420 ps   495 ps
``ring_in_*``, ``ring_out_*``               ring_clk    1600 ps  2372 ps
==========================================  ==========  =======  ========

The time inside the block is the period less the external delay and the
setup uncertainty (943 - 420 - 28 = 495 ps for ``bt_``). Every data input
goes straight into a flip-flop and every output comes straight from one, so
this time holds only a port buffer, the wire to the pin and the register's
own setup or clock-to-output. A ready output is budgeted like the inputs of
its stream, because the front end uses it in the same cycle. In shift every
port has 4 ns outside the block at 10 ns.

The SRAMs have only a typical view, so their cells are derated by 10% early
and late, against 5% for every other cell and for nets.

Power feed points
-----------------

The M9 straps are the supply pins of the block. For the static drop the
cluster grid above is represented by feed points on every fourth M9 strap
of each net, 21.6 um apart, and every 21.6 um along the straps: 60 points a
net over the 202 by 126 um core. Their coordinates are given under
``[power]`` in ``signoff/dmt.toml``. They follow the strap positions of the
power grid script (VDD straps centred at x = 5.46 + 5.4k um, VSS at
8.16 + 5.4k um), so they must move with the straps when the core size
changes.

Speed grade
-----------

The speed grade of release 1.4 (Specification, section Speed grade) runs
``clk`` at 892 ps in ``func``. Everything else about the clocks is as
described above.

==============  ==========  ==========  ====================================
clock           func        shift       constraints
==============  ==========  ==========  ====================================
``clk``         892 ps      10 ns       ``constraints/fast_func.sdc`` in
                                        func, ``constraints/shift.sdc`` in
                                        shift
``ring_clk``    4 ns        10 ns       the same files
==============  ==========  ==========  ====================================

Both clocks keep the uncertainty of 28 ps for setup and 8 ps for hold. The
resets and both crossings have a maximum delay of 892 ps, one core period,
so the reasoning of section Crossings holds unchanged at the shorter
period. The shift mode uses the released ``constraints/shift.sdc`` as it
is, because it times both clocks at 10 ns and names no core period.

The external delays are those of the table in section Port budgets. The
time inside the block is 51 ps shorter for every port on ``clk``:

==========================================  =======  ========
ports                                       delay    inside
==========================================  =======  ========
``bt_valid``, ``bt_data``, ``bt_ready``     420 ps   444 ps
``cb_valid``, ``cb_data``, ``cb_ready``     500 ps   364 ps
``vtx*``, ``tri*`` and their credits        380 ps   484 ps
``scan_en``, ``scan_in``                    500 ps   364 ps
``scan_out``                                420 ps   444 ps
``ring_in_*``, ``ring_out_*``               1600 ps  2372 ps
==========================================  =======  ========

The clock tree has the same targets as release 1.3, an insertion delay of
at most 350 ps from the pin and a skew of at most 80 ps at SS. The straps
do not move, so the power feed points are also release 1.3's.
