final-9: every SRAM stack back, on the revision from the proofs
===============================================================

This run built the layout of commit f61719d with ``make final
FLOW_CPUS=7-14`` from synthesis. It carries three changes against
`final-8`_:

- the RTL of the proofs' branch (setup's unreachable ``ST_HOLD`` removed,
  the walker's index from a table), which synthesizes to 64,195 cells
  against 65,352,
- every M4 supply stripe of each SRAM joined under every strap again,
  since one stack a stripe broke the static drop limit in final-8,
- the kept buffer of each ``scan_out`` at its pin rather than at the
  chain's last flop, which broke the slew limit in final-8.

The floorplan, the matched ring clock and the hold repair are those of
final-8. A copy of this build made from the same sources before the merge
gave the same final DEF, byte for byte.

Flow
----

::

    place: setup WNS 25.2 ps, TNS 0.0 ps, hold WNS 2.7 ps
    balance: clk registers at 318.3 ps, ring_clk registers at 117.0 ps
    balance: 11 BUFx2_ASAP7_75t_L on the ring_clk pin, ring_clk registers at 325.8 ps, 18.6 ps a stage
    hold: cts shift_fast: 2809 ends under 10.0 ps, worst -26.7 ps
    [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 69 tracks; all have free tracks.
    eco: before: setup WNS 13.6 ps, hold WNS -6.9 ps, 2 hold ends, 0 slew and 0 capacitance misses
    eco: after: setup WNS 13.6 ps, hold WNS 9.6 ps, 0 hold ends, 0 slew and 0 capacitance misses
    final: setup WNS 13.6 ps, TNS 0.0 ps, hold WNS 9.6 ps over both modes
    final: 0 router markers in 7_eco_drc.rpt

Global routing ended with 69 tracks over the adjusted capacity: 46 on M2,
9 on M3 and 14 on M6, one track an edge. The 14 on M6 lie over the height
store, where the full stacks leave fewer tracks (`final-8`_ had 6 there
with one stack a stripe). The largest groups of hold ends before the
repair after the tree (FF)::

    scene        launch    from            capture   to              pin     ends     worst   deficit
    fast         clk       port            clk       u_decoder       data    1019     -16.7   16831.6
    fast         clk       u_setup         clk       u_setup         scan     884      -5.7    3098.7
    fast         clk       port            clk       u_setup         data     130     -26.7    2249.2
    fast         clk       u_assembler     clk       u_assembler     sram     129      -3.5     755.3

.. image:: final-9-congestion.png
   :width: 416

Sign-off and checks
-------------------

``signoff run --only slack,electrical -j 4`` and ``--only power,ir -j 4``,
side by side, into ``build/so_final9`` and ``build/so_power9``::

    PASS  electrical   13 of 13 items passed, 893 s
    PASS  slack        39 of 39 items passed, 896 s
    figures: period_ns=0.943 setup_slack_ns=0.018843 hold_slack_ns=0.007644
    PASS  power        4 of 4 items passed, 858 s
    PASS  ir           2 of 2 items passed, 1179 s
            drop/VDD: 2.0244 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro (49.994, 77.76)
            drop/VSS: 2.0375 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro (49.994, 77.376)
    figures: power_mw=58.202

=========  ===============  ====================
corner     setup, func      hold, func and shift
=========  ===============  ====================
SS         +18.8 ps         +23.1 ps
TT         +165.9 ps        +16.5 ps
FF         +221.7 ps        +7.6 ps
=========  ===============  ====================

The worst hold end at FF is ``u_height_store.u_buf0_bank0.u_macro/
addr_in[1]``, in both modes. The project's own checks on the same
layout::

    check_floorplan: PASS (make check-routed; make check-floorplan on the placed design too)
    clock: PASS insertion delay 335.2 ps (limit 350), skew 29.3 ps (limit 80)
    slvt: PASS SLVT is 14.61% of 74308 cells, limit 28%
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS

The clock check read the sign-off extraction; the latest pins are those of
the height store (``u_buf1_bank1`` at 335.2 ps), 25.2 ps after the register
mean of 310.0 ps. The unit table of ``make check-routed``::

    check: units u_setup          15329    2936.4    11.3    6.3  133.2  112.2    87.5   58.9  28-80%        90%    7% /  90%
    check: units u_decoder         6694    1093.6     4.0   12.8   35.4   67.1    19.9   39.1  0-19%        100%  100% /   0%
    check: units u_height_store     314    1478.5    50.0   30.2   50.0  101.5    49.7   65.7  19-28%        98%    2% /   0%
    check: units u_walker          2278     351.4    46.3   13.1  190.9   38.7   159.6   24.1  --             --    2% /  93%
    check: units u_lane           42179    5557.6    19.1   22.5  158.2  124.9   100.1   75.8  28-80%        78%   16% /  81%
    check: units u_assembler       6117    3699.3   164.1   14.7  199.6   90.6   177.6   78.4  75-100%      100%    0% / 100%
    check: units u_ring             614     101.6    33.3    3.1   50.1   14.7    40.7    7.7  0-50%        100%   61% /   0%

Figures
-------

=============================  ==================  ==================  ==================
figure                         final-6             final-8             final-9
=============================  ==================  ==================  ==================
synthesized cells              65,352              65,352              64,195
overflow after global route    685 (M6 637)        74 (M6 6)           69 (M6 14)
wire length, global route      608,524 um          583,424 um          583,271 um
setup WNS, placed              -26.7 ps            -3.8 ps             +25.2 ps
setup slack, sign-off SS       +24.6 ps            +21.7 ps            +18.8 ps
hold slack, sign-off           +11.5 ps            +7.6 ps             +7.6 ps
hold buffers                   5,105               2,973               3,253
hold buffer area               406.4 um2           230.5 um2           249.8 um2
placed cells                   78,079              75,354              74,308
cell area                      11,413.3 um2        11,178.7 um2        11,088.6 um2
utilization, routed            60.9%               60.0%               59.7%
insertion delay, skew          339.6 ps, 39.3 ps   311.6 ps, 33.6 ps   335.2 ps, 29.3 ps
static drop, sign-off          2.04%               4.40%               2.04%
power at the workload          59.04 mW            58.41 mW            58.20 mW
SLVT share                     16.09%              15.61%              14.61%
=============================  ==================  ==================  ==================

The insertion delays of final-6 and final-9 were read on sign-off's
extraction, that of final-8 on the flow's. The final-6 figures are those
of `signoff-3`_.

Open
----

- Global routing ends with 69 tracks over the adjusted capacity, with free
  tracks beside each edge, because the router stops once no edge is short
  of its real tracks. Three tries at placement on final-8's floorplan did
  not reach zero (`final-8`_). Detailed routing leaves no marker.
- The lane has 78% of its area in its band, near the check's bar of 75%.
  Its height stage and part of its direction interpolators lie west of the
  height store, at the SRAM pins.
- Hold buffers: 1,019 ends at the inputs of the decoder's beat registers
  and 884 scan paths inside setup start the repair after the tree under
  the margin. Ordering the chains by clock leaf after the tree was not
  tried.

Not run in this run: the sign-off checks other than slack, electrical,
power and drop, the four-state simulation, the reset-reach and levels
checks and the hand-off views. The release run (`release-1.0`_) made all of
them later on the same layout, built again from a clean checkout.

.. _final-8: final-8.rst
.. _signoff-3: signoff-3.rst
.. _release-1.0: release-1.0.rst
