final-8: the height store column and the routes across it
=========================================================

This run built the layout of commit 2ef8336 with ``make final
FLOW_CPUS=7-14``. It changes the SRAM power stacks and the place and
facing of the height store column.

Cause
-----

Global routing of `final-7`_ overflowed by 751 tracks on 565 gcell edges,
662 of them on M6, and all but a few lay over the height store column
(picture in `final-7`_). The overflowed edges stood at the x positions of
the M9 straps, where the congestion report gave a capacity of 3 tracks a
gcell edge against about 7 elsewhere::

    violation type: Horizontal congestion
    	comment: capacity:3 usage:5 congestion:2
    	bbox = (78.0900, 37.0500) - (78.6600, 37.6200) on Layer -

Over an SRAM, M1 to M4 are blocked and M6 is the only horizontal layer.
The macro grid joined every M4 supply stripe of each SRAM (one every
0.384 um) to every M9 strap above it, and the pads of these stacks on M5
to M8 took the M6 tracks under each strap. That was the first cause.

The second was the traffic across the column. The floorplan check's new
unit table showed setup and the lane split around it::

    check: units u_setup   15183  2917.5  ...  38-80%  69%   31% /  69%
    check: units u_lane    43801  5699.6  ...  38-80%  56%   37% /  59%

(bands of this run's check; in the old bands setup had 25% of its area in
0 to 25% and the lane 55% in 35 to 75%). Counted on the synthesized
netlist, setup's two constant banks send the lane 3,078 nets and take
about 710 from setup, the decoder and the height store exchange 428, and
the lane reads 260 from the height store. With the column at 34% and its
pins facing the lane, the decoder's 428 nets crossed it, and the placer
put setup and the lane on both sides.

Trials at placement
-------------------

Each idea was judged by a global route of the placed design, before the
clock tree, and by the placed timing (ideal clocks):

=========================================  ========  ==================
floorplan                                  overflow  placed WNS, TNS
=========================================  ========  ==================
final-7                                    417       -26.7, -614.9 ps
registers moved into the old bands by      1,873     wire length +22%
script, placement resumed
one SRAM stack a stripe                    124       -35.3, -84.4 ps
and pins facing west, column at 34%        37        -3.2, -6.7 ps
and column at 23.5%, pins facing west      15        -3.8, -3.8 ps
column at 23.5%, pins facing east          26        -28.3, -194.9 ps
=========================================  ========  ==================

Forcing the old bands made the overflow four times worse: the banks then
lay west of the column while 3,078 of their nets went east. The last but
one row was taken. Each M4 stripe keeps one stack, under the straps of its
net in turn (9,712 stack shapes removed). The column stands on the feed
straps nearest 25% of the width (x = 50.0 um, 23.5%) with its pins facing
west. The decoder now lies west of the column at its pins, and setup, its
banks and the lane lie east of it.

Result
------

::

    pdn: 9712 shapes of SRAM stacks removed, 5296 kept
    place: setup WNS -3.8 ps, TNS -3.8 ps, hold WNS 4.1 ps
    [INFO GRT-9010] 73 gcell edges exceed the adjusted capacity by 74 tracks; all have free tracks.
    eco: before: setup WNS 17.0 ps, hold WNS 4.6 ps, 0 hold ends, 0 slew and 0 capacitance misses
    final: setup WNS 17.0 ps, TNS 0.0 ps, hold WNS 10.1 ps over both modes
    final: 0 router markers in 7_eco_drc.rpt
    clock: PASS insertion delay 311.6 ps (limit 350), skew 33.6 ps (limit 80)
    fanout: 4162 lane registers, largest fanout 16, 0 over 16

The unit table of ``make check-routed``::

    check: units u_setup          15551    2952.2    11.3    8.5  129.5  111.9    85.4   59.0  28-80%        83%   15% /  83%
    check: units u_decoder         6549    1082.2     4.5   11.7   34.2   70.6    19.2   40.3  0-19%        100%  100% /   0%
    check: units u_height_store     294    1477.2    50.0   30.2   50.0  101.5    49.7   65.9  19-28%        98%    2% /   0%
    check: units u_walker          2320     354.0    37.0   25.8  197.9   47.9   158.8   35.0  --             --   11% /  89%
    check: units u_lane           43299    5644.3    24.0   12.0  158.8  124.6   102.3   73.8  28-80%        82%   11% /  85%
    check: units u_assembler       5900    3680.8   164.1   16.9  201.2   87.6   177.8   79.0  75-100%      100%    0% / 100%
    check: units u_ring             606     100.5    33.6    2.8   52.1   16.6    40.3    8.0  0-50%        100%   66% /   1%
    check_floorplan: PASS

=============================  ==================  ==================
figure                         final-7             final-8
=============================  ==================  ==================
overflow after global route    751 (M6 662)        74 (M6 6)
wire length, global route      607,868 um          583,424 um
wire length, placed (HPWL)     368,706 um          352,238 um
setup WNS, placed              -26.7 ps            -3.8 ps
setup WNS, final (flow)        +11.1 ps            +17.0 ps
hold WNS, final (flow)         +9.7 ps             +10.1 ps
hold buffers                   2,726               2,973
placed cells                   75,940              75,354
cell area                      11,231.8 um2        11,178.7 um2
utilization, routed            60.2%               60.0%
insertion delay, skew          335.0 ps, 41.4 ps   311.6 ps, 33.6 ps
static drop, flow, VDD / VSS   2.10% / 2.32%       1.86% / 1.83%
SLVT share                     16.15%              15.61%
=============================  ==================  ==================

.. image:: final-8-congestion.png
   :width: 416

Sign-off
--------

``signoff run --only slack,electrical -j 4`` on this layout::

    PASS  slack        39 of 39 items passed, 737 s
    FAIL  electrical   11 of 13 items passed, 734 s
            fail slew/func/SS: 1 pins over; worst scan_out_buffer_6/Y 0.3269 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_out_buffer_6/Y 0.3269 ns (at most 0.32)
    figures: period_ns=0.943 setup_slack_ns=0.021668 hold_slack_ns=0.007559

=========  ===============  ===============
corner     setup, func      hold, func and shift
=========  ===============  ===============
SS         +21.7 ps         +20.5 ps
TT         +175.0 ps        +15.4 ps
FF         +225.4 ps        +7.6 ps
=========  ===============  ===============

The worst hold ends are inputs into setup's beat registers
(``u_setup.buf_vertex2[182]`` at FF), in both modes alike. Sign-off reads
hold 2.5 ps below the flow's +10.1 ps. The slew miss is at the kept buffer
of ``scan_out[6]``: the stitcher put it at the chain's last flop, which the
new floorplan left in setup's FP16 multiply-add at (39.2, 95.6) um, 220 um
from its pin at (178.1, 0) um, and repair may not touch it. The stitcher
now puts the buffer at the pin (`final-9`_).

``signoff run --only power,ir -j 4`` on this layout::

    PASS  power        4 of 4 items passed, 732 s
    FAIL  ir           0 of 2 items passed, 1053 s
            fail drop/VDD: 4.3549 % (at most 3), 27.4 mV at u_height_store.u_buf1_bank0.u_macro (49.994, 77.76)
            fail drop/VSS: 4.4013 % (at most 3), 27.7 mV at u_height_store.u_buf1_bank0.u_macro (49.994, 77.376)
    figures: power_mw=58.412

The drop at the height store doubled from the 2.04% of final-6: with one
stack a stripe each SRAM draws its current through a third of the stacks,
and every stack has a single cut between M5 and M6. The SRAMs of the
boundary store read 10.3 and 12.6 mV, the standard cells at most 7.4 mV.
The flow's own analysis, which feeds the grid over every M9 strap and
gives the SRAMs no power of their own, read 1.86% and 1.83% and missed it.
`final-9`_ joins every stripe under every strap again.

Open
----

Global routing still ends with 74 tracks over the adjusted capacity, 48 of
them on M2, one track on each of 73 edges scattered over setup and the
lane, with free tracks beside every one. The router stops once no edge is
short of its real tracks. Three tries at placement, each on the same
floorplan, did not bring it to zero: a placement density of 0.58 in place
of 0.62 gave 87 tracks, a routability target of 0.9 in global placement
74, and one site of padding on every cell 64, with the placed setup WNS at
-54.1 ps. Detailed routing cleared every one of them and left no marker.

``make slvt`` passed (15.61% of 75,354 cells). The scan shift simulation
was not run on this layout.

.. _final-7: final-7.rst
.. _final-9: final-9.rst
