metal-1: revision 2 in metal alone on release 1.2
==================================================

This run made revision 2 of the ring registers (Interface, section Revision
2) on release 1.2's routed layout with ``make eco-metal`` on 8 threads, and
signed the result off with the whole run of ``signoff/dmt_metal.toml`` on
8 threads and ``--record``. The stage first found release 1.2's
``final.def`` (sha256 010f769d...), and its own ``final.def`` came out as
sha256 2885fb93... The stage took 22 s, of which the router took 1.4 s, its
final DEF, netlist and GDS 23 s and its final timing report 19 s.

The change
----------

Revision 2 differs from revision 1 only in the low data flit of a read
for this node: at 0x00 bits 0 and 1 flip (``ID`` 0x5401 to 0x5402), and at
0x03 bits 0, 4, 6 and 14 rise (``CAPS`` 0x4051, where revision 1 read
zero). The high flit is the same at both addresses. Each changed bit of the
middle flit register's input is therefore the old input XOR a flip signal,
and the flip signals decode the header registers that the node already
holds. ``flow/eco_metal.tcl`` finds the five middle flit registers
(``u_ring.middle_data[0,1,4,6,14]``) and the address, position and header
registers by name, checks that each is one scan flop with its polarity
kept, and takes their QN nets, which carry the complement of the RTL
value.

==============  =====  ==================  ====================================
function        kind   spare               inputs
==============  =====  ==================  ====================================
upper_23_n      nand2  spare_c016_nand2_0  address_n[2], address_n[3]
upper_45_n      nand2  spare_c008_nand2_1  address_n[4], address_n[5]
upper_67_n      nand2  spare_c017_nand2_1  address_n[6], address_n[7]
write_high_n    nand2  spare_c017_nand2_0  write_n, position_n[1]
upper_2to5      nor2   spare_c016_nor2_0   upper_23_n, upper_45_n
upper_67_read   nor2   spare_c017_nor2_0   upper_67_n, write_high_n
upper_read_n    nand2  spare_c104_nand2_1  upper_2to5, upper_67_read
valid_upper     nor2   spare_c104_nor2_0   upper_read_n, valid_n
mine_low        nor2   spare_c008_nor2_0   mine_n, position_n[0]
hit_n           nand2  spare_c104_nand2_0  valid_upper, mine_low
hit             inv    spare_c104_inv_0    hit_n
low_any         nand2  spare_c024_nand2_0  address_n[1], address_n[0]
flip_id         nor2   spare_c024_nor2_0   hit_n, low_any
low_both        nor2   spare_c017_nor2_1   address_n[1], address_n[0]
flip_caps_n     nand2  spare_c098_nand2_1  hit, low_both
low_differ      xor2   spare_c104_xor2_0   address_n[1], address_n[0]
flip_bit0       nor2   spare_c104_nor2_1   hit_n, low_differ
data0           xor2   spare_c017_xor2_0   old input of bit 0, flip_bit0
data1           xor2   spare_c106_xor2_0   old input of bit 1, flip_id
data4           xnor2  spare_c017_xnor2_0  old input of bit 4, flip_caps_n
data6           xnor2  spare_c098_xnor2_0  old input of bit 6, flip_caps_n
data14          xnor2  spare_c104_xnor2_0  old input of bit 14, flip_caps_n
==============  =====  ==================  ====================================

``hit`` is the low data flit of a read for this node at an address below
4. Each gate's output is a new net ``rev2_<function>``, and ``data<n>``
drives the D pin of ``u_ring.middle_data[n]``. The patch list
(``metal-1-patch-list.tsv``, written by the stage) holds 140 edits: 22
spares, 48 pins cut (the 43 inputs of the used spares off their tie nets
and the five D pins off their old nets), 22 nets created and 48 pins
joined (the same 43 inputs and five D pins). Every input of every used spare is used, so no
used spare keeps a tied input.

Choosing the spares
-------------------

Each gate goes to the unused spare of its kind that costs least: its mean
distance from the pins that the gate joins, plus, where the spare is the
last of its kind in its cluster, 20 for each um by which the logic around
the cluster would then lie beyond the reach bound of 19.3 um, and 5 for
each 2 um bin of logic cells beyond it. Four versions of the cost were
run, each on release 1.2's layout from the start, and read with ``make
check-metal-spares``:

=================================  =======================  =====================
cost                               logic cells beyond       worst reach of the
                                   19.3 um, after           unused spares
=================================  =======================  =====================
wire alone                         232                      27.54 um (xnor2)
wire, 8 um for a cluster's last    290                      26.62 um (xor2)
wire, twice the growth of the      563                      27.27 um (xor2)
kind's reach around the cluster
wire, 10 a um and 0.5 a bin        6                        19.87 um (xor2)
beyond the bound
wire, 20 a um and 5 a bin beyond   0                        17.66 um (xnor2)
the bound (this run)
=================================  =======================  =====================

Wire alone emptied the clusters at the south edge beside the ring node
(``c016`` and ``c017`` gave up both nand2 and both nor2), and the logic
along that edge then lay 23 um from the next nand2. A flat cost for a
cluster's last spare did not keep those clusters whole, because the next
cluster lies a pitch further on. The growth of the reach counted points
far inside the bound as much as those beyond it, so it kept the wrong
clusters. Costing only the logic beyond the bound takes the xor2 and xnor2
spares, of which each cluster has one, from centre clusters (``c098``,
``c104``, ``c106``) whose neighbours are close, and the 22 spares come from
7 clusters. ``make check-metal-spares``::

    spares: patch list of 140 edits uses 22 spares of 5 kinds
    spares: kind   used left  clusters  reach (um)  beyond  at logic cell
    spares: inv       1  291       146       15.79       0  _081504_
    spares: nand2     8  284       144       16.44       0  u_setup.ws_direction\[147\]$_DFF_P_
    spares: nor2      7  285       144       15.47       0  hold15412
    spares: xor2      3  143       143       16.52       0  clkbuf_leaf_0__013685_
    spares: xnor2     3  143       143       17.66       0  clkbuf_leaf_0__013685_
    spares: after the patch, 0 of 73835 logic cells are beyond 19.3 um of an unused spare of some kind, worst reach 17.66 um (xnor2)
    spares: PASS 146 clusters, 2190 spare cells, 438 tie cells, worst reach 16.71 um (oai22) against the bound of 19.3 um, 22 spares used by the patch list

The other seven kinds are untouched and keep their reach of release 1.2.
The check first rejected a copy of the layout with an unlisted spare wired
in and a used spare taken off its net, for both faults.

Routing and timing
------------------

The 50 touched nets (22 new, the 13 register output nets, the five old D
nets and the tie nets of the used spares) were routed again by global and
detailed routing in incremental mode, with no refill of the rows::

    eco-metal: detailed route 1.4 s, 0 router markers
    eco-metal: 159802 cells, 0 added, removed, moved or changed
    eco-metal: setup WNS at slow: 0.3 ps before, 0.3 ps after
    eco-metal: hold WNS at fast: 9.9 ps before, 9.9 ps after
    eco-metal: u_ring.middle_data[4]$_DFF_P_/D setup at slow: 3345.4 ps
    eco-metal: u_ring.middle_data[4]$_DFF_P_/D hold at fast: 83.3 ps

Every touched net reaches each of its pins in one piece. The new paths are
in the ring domain (4 ns) and have 3.3 ns of setup slack at SS and at
least 83 ps of hold slack at FF, in both modes.

Proofs and simulation
---------------------

``make equivalence-metal`` proved the patched netlist equal to a reference
of the patched RTL, with the stages of revision 2's synthesis as hints and
``scan_en`` held at 0, after it had found release 1.2's netlist different
at ``ring_out_data[0]``::

    equivalence-metal: the bad input was rejected, as it must be
    equivalence-metal: job.yaml ended with exit 0 after 25 s
    Verdict: EQUIVALENT (exit 0)

With release 1.0's synthesis stages as hints, from which the layout
descends, the same proof ended without an answer after 14 minutes.
``make metal-gatesim`` ran the patched bench on the patched netlist, cells
modelled from Liberty, in all twelve runs, which passed, after release
1.2's netlist had failed ``ring_traffic`` on reads of ``ID`` and ``CAPS``
alone. Sign-off's ``equiv`` check proved the layout's netlist equal to the
reference synthesis, and its ``rtl`` check equal to the patched RTL.

Sign-off
--------

The first whole run gave ``SIGNOFF PASS`` and wrote the rows of
``dmt-metal`` into ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 308 s
    PASS  slack        39 of 39 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  bench        16 of 16 items passed, 689 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  gatesim      24 of 24 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmt-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement, clock
tree and base layers with no exception: 0 cells added, removed, resized or
moved, and 52 nets routed again, the 50 touched nets and two more whose
wires the router changed.

=============================  ==============  ==================  ==================
figure                         limit or goal   release 1.2         metal-1
=============================  ==============  ==================  ==================
setup slack, func, SS/TT/FF    0               +2.8 / +131.8       +2.3 / +131.9
                                               / +200.4 ps         / +200.4 ps
setup slack, shift, SS         0               +4,805.7 ps         +4,805.8 ps
hold slack, func and shift,    0               +18.5 / +14.8       +18.4 / +14.7
SS/TT/FF                                       / +7.5 ps           / +7.6 ps
power at the workload          57.0 mW         56.971 mW           56.972 mW
leakage                        1.35 mW         1.291 mW            1.291 mW
static drop, worst rail        3%              2.04%               2.04%
placed cells                   --              76,463              76,463
cell area                      --              11,329.1 um2        11,329.1 um2
synthesized cells              --              64,189              62,701
=============================  ==============  ==================  ==================

Release 1.2's figures are those of its release run (``release-1.2``).
Setup at SS lost 0.5 ps on the path from ``bt_valid`` to
``u_setup.bt_ready_q``, whose input delay follows the clock's mean
arrival; the path touches none of the changed nets, so the loss comes from
the extraction of the wires that the router moved. Hold at FF ends at an
SRAM input, whose timing view is typical only, so it is an estimate. Power
rose by 1 uW and leakage not at all, since the spares were placed and
powered in release 1.2 already.

The reference synthesis
-----------------------

``make metal-synth`` synthesized the patched copy with the released script
and settings. Its counts differ from release 1.0's synthesis in every
unit, not only in the ring:

==================  ===========  ===========
unit                release 1.0  revision 2
==================  ===========  ===========
``u_setup``              12,025       11,796
``u_decoder``             5,655        5,487
``u_height_store``          259          253
``u_walker``              2,138        2,100
``u_lane``               38,725       37,835
``u_assembler``           4,918        4,765
``u_ring``                  466          463
top                           9            8
total                    64,195       62,707
==================  ===========  ===========

Synthesis builds the whole design at two efforts and keeps the one that it
rates better (``FLOW-047``): release 1.0 kept effort 2, and revision 2,
whose ring differs, tipped the rating to effort 3 (4.3% better). The same
script on the released RTL, in a build folder of its own and from a copy
of it elsewhere, gave release 1.0's 64,195 cells again, so the difference
comes from that choice and not from the run. The layout is not
synthesized again; the reference is the netlist that sign-off's ``equiv``,
``rtl`` and ``gatesim`` checks judge the layout against. The registers are
the same 13,154 in both.

Not checked
-----------

The equivalence proofs hold with ``scan_en`` at 0; glitches on clocks and
resets and the crossings between the two clocks are judged by sign-off's
``crossings`` check, not by the proof. The gate-level runs have zero
delays. The used spares were taken in the order of the gates, one at a
time; no search over the whole set was made.
