views-1: the hand-off views read back
=====================================

This run wrote the nine hand-off views from the layout of `final-6`_ (built
again from the same inputs, with the same flow figures: setup WNS +12.6 ps,
hold WNS +11.9 ps) with ``make views FLOW_CPUS=5-6``, and read each view
back with ``make check-views``. The reference for the constraints is the
sign-off timing of the same layout, from ``signoff run signoff/dmt.toml
--only slack -j 2``, whose report names the same ``final.def`` by its hash::

    PASS  slack        39 of 39 items passed, 1731 s
    figures: period_ns=0.943 setup_slack_ns=0.024584 hold_slack_ns=0.011512

The check first rejected the bad abstract that ``tests/cases/views_bad_lef.py``
writes (class ``CORE``, a height of 125 um, ``clk`` on M5 and
``vtx0_valid`` on the west edge), with exactly those four findings, and then
passed the views::

    check-views: the bad abstract in build/checks/views_bad was rejected for all four faults, as it must be
    views: PASS lef, gds, liberty, sdc of 9 views (439 s)

Parasitics
----------

The first views took their parasitics from the router's own extraction.
Read back with ``dmt_func.sdc``, they gave 18.0 ps of setup slack at SS
where sign-off gives 24.6 ps, on a path in setup's multiply-add instead of
sign-off's path in the lane::

    views: FAIL sdc: func SS: setup slack 18.0 ps is -6.6 ps from sign-off

The same netlist and constraints on the sign-off SPEF gave 24.584 ps and
29.662 ps, sign-off's figures to the last digit of its report, so the constraints and the
netlist were right and the parasitics were not. The technology LEF gives
the cut layers no resistance. openroad's extraction with the cut
resistances of the platform's ``setRC.tcl`` (17.2 ohm for V1 to V3 down to
6.3 ohm for V8) gave the sign-off slack again, and the router's extraction
did not move with them. ``flow/views.tcl`` now extracts in openroad with
those resistances, and the models are written on that SPEF. The kit has one
set of extraction rules, so ``dmt_FF.spef`` is a copy of ``dmt_SS.spef``.

=============  =========  =============  ==============  =========
mode, corner   check      router's SPEF  views' SPEF     sign-off
=============  =========  =============  ==============  =========
func, SS       setup      +18.0          +24.6           +24.6
func, SS       hold       +29.8          +29.7           +29.7
func, FF       setup      +216.3         +217.6          +217.3
func, FF       hold       +11.9          +11.5           +11.5
shift, SS      setup      +4,903.8       +4,905.0        +4,905.0
shift, SS      hold       +30.8          +29.9           +29.7
shift, FF      setup      +4,931.9       +4,932.4        +4,932.4
shift, FF      hold       +13.3          +12.2           +11.5
=============  =========  =============  ==============  =========

Slack in ps. The sign-off SPEF files of SS and FF are identical, as are the
views'. The largest remaining difference, 0.7 ps of shift hold at FF, lies
in the reference pins of the port budgets: the SDC files name the register
chosen at SS on the wire estimates of the session that writes them
(``u_setup.u_bank0.bank_position_n[129]``), while sign-off chooses one
again at each corner on the extracted wires (``bank_position_n[126]`` at SS,
``u_assembler.u_cells.walk_edge_level[8]`` at FF). The check allows 2 ps.
No worst path of any mode or corner passes an SRAM.

What each view was checked for
------------------------------

=================  ==========================================================  ==========================================
view               rule                                                        read back
=================  ==========================================================  ==========================================
``dmt.lef``        class ``BLOCK``, the size of the die                        ``BLOCK``, 207.792 x 131.76 um
                   every netlist port has one pin, on its planned edge and     767 pins: west 195 on M4 and 195 on M6,
                   layer (west and east M4 and M6, south M5 and M7)            east 162 and 162, south 27 on M5 and 26
                                                                               on M7
                   ``clk`` is the southernmost west pin, in the southern 5%    y = 4.368 um
                   of the edge
                   ``VDD`` and ``VSS`` are vertical M9 straps, alternating     38 ``VDD``, 37 ``VSS``, 1.2 um wide,
                                                                               5.4 um apart on a net, y = 2.39 to
                                                                               129.64 um
                   M1 to M9 carry obstructions                                 M1 to M9 and the six threshold-voltage
                                                                               layers, each one rectangle over the whole
                                                                               die
``dmt.gds``        one top cell ``dmt``, extent equal to the die               ``dmt``, (0, 0) to (207.792, 131.76) um
                   every layer is one of the kit's                             46 layers and datatypes, from well to M9
                                                                               and the die area layer
                   only the SRAMs are empty cells, placed as often as in the   ``fakeram7_128x64`` 4 times,
                   netlist                                                     ``fakeram_256x128`` 2 times, both empty
                   every abstract pin is labelled on its layer                 769 of 769
                   every supply pin lies on M9 metal, and every feed point     75 straps; 60 of 60 feed points a net
                   of ``signoff/dmt.toml`` lies on a pin of its net
``dmt_SS.lib``,    loads in the timer and is timed in a top that connects      loads; area 15,541.1 um2, equal to the
``dmt_FF.lib``     its ports; area equals the netlist's cells and SRAMs        netlist's cells and SRAMs
                   every constrained port within 3 ps of the block's own       largest difference 2.83 ps (``cb_valid``
                   timing (flat netlist and SPEF, same corner)                 hold at SS), 0.87 ps elsewhere
                   clock-tree arcs equal the block's sink latency, within      equal to 0.1 ps; see below
                   3 ps; ``clk`` at SS within 350 ps
                   minimum period within the clock period                      ``clk`` 925.3 ps at SS
``dmt.v``,         netlist links with the kit and SRAM libraries; every        links; 131 drivers without parasitics,
``dmt_SS.spef``,   loaded net has parasitics                                   all unconnected outputs
``dmt_FF.spef``
``dmt_func.sdc``,  only constraint commands, no file sourced                   2,315 and 2,309 commands
``dmt_shift.sdc``  each mode and corner within 2 ps of sign-off                see the table above
=================  ==========================================================  ==========================================

The models against the block
----------------------------

Both sides are timed from the edge at ``clk`` (or ``ring_clk``) with
propagated clocks, no uncertainty, 0 ps input slew and 10 fF on each output,
with an input or output delay of 0 on every port. Inputs give the setup and
hold requirement at the pin, outputs the latest and earliest clock to
output. One port of each interface, in ps (model / block):

==================  =============  =============  =============  =============
port                SS max         SS min         FF max         FF min
==================  =============  =============  =============  =============
``bt_valid``        115.0 / 115.0  172.0 / 171.7  44.4 / 44.4    121.9 / 121.8
``bt_ready``        590.4 / 590.4  441.0 / 441.3  329.0 / 328.8  259.2 / 259.5
``cb_valid``        33.7 / 33.6    217.8 / 214.9  3.0 / 3.1      138.4 / 138.4
``cb_ready``        553.4 / 553.4  444.5 / 444.8  316.7 / 316.5  247.6 / 247.6
``vtx0_valid``      490.5 / 490.5  416.6 / 416.9  275.8 / 275.6  238.5 / 238.5
``tri0_valid``      495.4 / 495.4  418.8 / 419.1  278.7 / 278.6  240.1 / 240.1
``vtx0_credit``     -75.1 / -75.0  165.4 / 165.3  -74.4 / -74.4  127.8 / 127.7
``ring_in_valid``   48.0 / 48.0    48.2 / 48.2    17.7 / 17.7    31.1 / 31.1
``ring_out_valid``  271.4 / 271.3  227.8 / 227.9  135.5 / 135.5  117.4 / 117.4
==================  =============  =============  =============  =============

Over all 760 compared ports the largest difference is 2.83 ps, at the hold
of ``cb_valid`` at SS, where the model asks for more than the block needs.
Every other port agrees to 0.87 ps. None of these paths passes an SRAM.

The models hold the 5% on-chip variation in their setup and hold tables but
not in their clock-to-output arcs. Timed without a derate, every output of
the model came out 5% short of the block (``vtx0_valid`` 465.2 ps against
488.5 ps at SS). With the block's own derate applied in the top, as
sign-off applies it, they agree, so the integration notes ask the cluster
to time the models with that derate.

The clock-tree arcs state the insertion delay without derates, over every
register and SRAM clock pin, at an input slew of 0 ps:

======  ============  ==============  ==============
corner  clock         model (ps)      block (ps)
======  ============  ==============  ==============
SS      ``clk``       258.5 to 314.6  258.5 to 314.6
SS      ``ring_clk``  80.1 to 107.1   80.1 to 107.1
FF      ``clk``       159.8 to 200.0  159.7 to 200.0
FF      ``ring_clk``  47.8 to 64.2    47.8 to 64.2
======  ============  ==============  ==============

The mean arrival of ``clk`` at the registers, with the derates, which the
port budgets count from, is 280.8 ps at SS and 174.0 ps at FF.

The models give an area of 15,541.1 um2, which is the cells and SRAMs of
the netlist without fill and taps, not the footprint of 27,378.7 um2.

Times
-----

On cpus 5 and 6, with the sign-off slack report already made, ``make
views`` with the check took 8 minutes 37 seconds and, in the run that
these figures come from, 10 minutes 16 seconds while other work shared the
machine. Of the second, the views took 2 minutes 54 seconds (the
extraction 74 s, the SS model and the abstract 38 s, the FF model 41 s, the
two SDC files 21 s) and the check 7 minutes 19 seconds, most of it in the
flat timing sessions. When the layout changes, ``make check-views`` first
runs the sign-off slack check again, which took 29 minutes on the same two
cpus.

Not checked
-----------

- The reset ports have no port delay (a maximum delay that ignores clock
  latency bounds them), so their model arcs are not compared; nor are
  ``scan_en``, held by case analysis, and the clock ports. ``scan_in[0]``
  and ``scan_in[1]``, which enter the reset synchronizers' scan muxes, are
  timed in neither the model nor the block in functional mode.
- The cause of the 2.8 ps at ``cb_valid`` was not found; the difference
  lies on the safe side.
- The models carry no power data, and no figure of them was compared at
  another slew or load than 0 ps and 10 fF.
- The GDS was not run through DRC or LVS here; sign-off does that on the
  same layout (`signoff-3`_). Its SRAM cells are empty, since the kit has
  no layout for them.
- The LEF has no antenna data, since the kit has no antenna rules.
- ``dmt_FF.spef`` is the SS extraction, since the kit has one set of rules.

.. _final-6: final-6.rst
.. _signoff-3: signoff-3.rst
