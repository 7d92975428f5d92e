spare-1: spare cells in the base layers of release 1.1
======================================================

This run added the spare cells of the floorplan document (Floorplan,
section Spare cells) to release 1.1's routed layout with ``make
eco-spare`` on 8 threads, and signed the result off with the whole run of
``signoff/dmt_spare.toml`` on 10 threads. The stage first found release
1.1's ``final.def`` (sha256 d421e31b...), and its own ``final.def`` came
out as sha256 010f769d... The stage took 34 s, its final DEF, netlist and
GDS 37 s and its final timing report 25 s::

    eco-spare: before: setup WNS 0.3 ps, hold WNS 9.8 ps, 73755 cells, 11031.8 um2
    eco-spare: keep-outs: 9 boxes, ports on the east, south, west edges
    eco-spare: grid 13 x 8 nodes at 16.2 um, mean logic density 58.6%, 52 denser tiles
    eco-spare: 146 clusters, 10 nodes dropped in keep-outs
    eco-spare: 39563 runs of fill in 471 rows
    eco-spare: 5439 fill cells taken out, 2546.6 um of rows
    eco-spare: 2628 spare and tie cells in 146 clusters, 293.8 um2, 2.66% of the logic area, on 438 tie nets
    eco-spare: after: setup WNS 0.3 ps, hold WNS 9.8 ps, 75945 cells, 11306.4 um2
    final: 0 slew, 0 capacitance and 0 fanout misses with scan_en free
    final: 0 router markers in 7_eco_drc.rpt

The flow's cell count leaves the tie cells out, so it grows by the 2,190
spares alone.

The plan as built
-----------------

The grid has 104 nodes, and 52 of the 84 tiles are denser than the mean
and got a centre node. Ten grid nodes lie over the SRAMs, more than half a
pitch from any free point, and were dropped, so 94 grid clusters and 52
centre clusters were built. ``make check-spares`` read the routed layout:

::

    spares: kind   cell                 spares  clusters  reach (um)  at logic cell
    spares: inv    INVx2_ASAP7_75t_R       292       146       15.79  _081504_
    spares: buf    BUFx2_ASAP7_75t_R       146       146       16.39  _093203_
    spares: nand2  NAND2x1_ASAP7_75t_R     292       146       16.44  u_setup.ws_direction\[147\]$_DFF_P_
    spares: nor2   NOR2x1_ASAP7_75t_R      292       146       15.47  hold15412
    spares: aoi21  AOI21x1_ASAP7_75t_R     146       146       16.17  u_setup.u_bank0.g_word\[1\].value32_n\[14\]$_DFF_P_
    spares: oai21  OAI21x1_ASAP7_75t_R     146       146       16.17  _109930_
    spares: aoi22  AOI22x1_ASAP7_75t_R     146       146       16.66  rebuffer4012
    spares: oai22  OAI22x1_ASAP7_75t_R     146       146       16.71  u_walker.place_level\[0\]$_DFF_P_
    spares: xor2   XOR2x2_ASAP7_75t_R      146       146       16.36  clkbuf_5_0__f_clk
    spares: xnor2  XNOR2x2_ASAP7_75t_R     146       146       16.23  _106843_
    spares: mux2   AO22x1_ASAP7_75t_R      146       146       15.77  u_assembler.u_cells.queue_tag\[1\]\[4\]$_DFFE_PP_
    spares: reg    SDFHx1_ASAP7_75t_R      146       146       16.63  fanout6511
    spares: PASS 146 clusters, 2190 spare cells, 438 tie cells, worst reach 16.71 um (oai22) against the bound of 19.3 um

==============================  ====================  ====================
figure                          plan                  as built
==============================  ====================  ====================
clusters                        one a node, 156       146 (94 grid, 52
                                before keep-outs      centres)
spare cells                     15 a cluster          2,190
tie cells, tie nets             3 a cluster           438, 438
area of spares and ties         --                    293.8 um2, 2.66% of
                                                      the logic area
largest distance to a spare     19.3 um               16.71 um (oai22)
fill and decap cells taken out  --                    5,439 (2,546.6 um of
                                                      rows), rows refilled
==============================  ====================  ====================

A first build took the fill nearest each node cell by cell from a window
of 12 by 6 um. The freed sites were then scattered in short gaps, the
detailed placer spread one cluster over 9 um of rows, and its register
stood 22.9 um from a logic cell at the north edge, above the bound
(``make check-spares``, on that build). Taking out whole runs of abutting
fill, nearest first, until one of them holds the register, keeps each
cluster within about 3 um of its node, and the worst distance fell to
16.7 um.

A still earlier build named each tie net as its tie cell. The sign-off
command's netlist reader takes a wire and a cell of one name as a clash
and stopped, so tie nets are named ``spare_c<cluster>_low_<index>``.

Sign-off
--------

The first whole run gave ``SIGNOFF FAIL`` on two checks::

    FAIL  frozen       5 of 7 items passed, 797 s
            fail logic: 146 changes: spare_c000_reg_0 (added), spare_c001_reg_0 (added), ... and 141 more
            fail clock_tree: 146 changes: spare_c000_reg_0 (added), spare_c001_reg_0 (added), ... and 141 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dmt-spare: run once with --record, and commit it

The frozen check counts every added flop against the logic and the clock
tree, although the spare registers have their clocks tied low and drive
nothing. ``make check-spares`` shows that none of them is on a clock net
or a chain, so they are listed under ``except`` of ``[frozen]`` with that
reason, and nothing else is. The check counted neither the spare gates,
the tie cells nor the fill taken out. A second whole run on the same
layout, with the exception and ``--record``, wrote the rows of
``dmt-spare`` into ``runs/signoff.csv`` and passed::

    PASS  frozen       8 of 8 items passed, 665 s
            note: logic: frozen.except allows 146 changes
            note: clock_tree: frozen.except allows 146 changes
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmt-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed in both runs, with the same figures:

::

    PASS  slack        39 of 39 items passed, 652 s
    PASS  power        4 of 4 items passed, 1613 s
    PASS  ir           2 of 2 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 2261 s
    PASS  lvs          7 of 7 items passed, 1000 s
    PASS  goals        5 of 5 items passed, 0 s
    goals  power_mw 56.971 (at most 57), leakage_power_mw 1.2909 (at most 1.35)
    frozen  ports, pins, pin_order, outline, placement: 0 changes each

The frozen figures are 2,628 cells added, none removed, resized or moved,
and 568 nets routed again: the 438 tie nets and 130 other nets whose
wires the router changed.

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.1         spare-1
=============================  ==============  ==================  ==================
setup slack, func, SS/TT/FF    0               +2.9 / +132.3       +2.8 / +131.8
                                               / +200.6 ps         / +200.4 ps
setup slack, shift, SS         0               +4,805.7 ps         +4,805.7 ps
hold slack, func and shift,    0               +18.5 / +14.8       +18.5 / +14.8
SS/TT/FF                                       / +7.5 ps           / +7.5 ps
power at the workload          57.0 mW         56.965 mW           56.971 mW
internal / switching           --              29.88 / 7.80 mW     29.88 / 7.80 mW
leakage                        1.35 mW         1.288 mW            1.291 mW
static drop, VDD / VSS         3%              2.02% / 2.04%       2.02% / 2.04%
placed cells                   --              73,835              76,463
cell area                      --              11,035.3 um2        11,329.1 um2
utilization                    --              59.5%               60.6%
=============================  ==============  ==================  ==================

Release 1.1's figures are those of its release run (``release-1.1``). The
spares cost 2.8 uW of leakage, near the 2 uW that the floorplan document
estimates from Liberty's mean leakage, and 6 uW of power in all. Setup at
SS lost 0.1 ps on the path from ``bt_valid`` to ``u_setup.bt_ready_q``,
whose input delay follows the clock's mean arrival, and hold is unchanged.
The hold figure at FF ends at an SRAM input, whose timing view is typical
only, so it is an estimate.

Not checked
-----------

The project's own checks passed on this layout: the floorplan and scan
check (146 spare registers left out of its counts), a lane-register fanout
of at most 16, ``SCAN PASS`` on all eight chains, an SLVT share of 6.49%
of 76,463 cells, an insertion delay of 334.9 ps with 30.1 ps of skew on
the extraction of the first sign-off run, and ``spares: PASS``. dont_touch is kept in the database only, so the check
of the spares reads the FIXED status of the DEF and not the mark itself.
No fix has been made with these spares in the release; the trial of one
stands in ``spare-trial-1``.
