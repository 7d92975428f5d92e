final-4: both modes in repair, column under the feed points, spaced V6 cuts
===========================================================================

This run carried every fix for the items of `signoff-1`_ and the SRAM
clock feed of `final-3`_. Sign-off was run on its layout group by group
(crossings, slack, electrical and clocks; drc; ir), not as a whole.

::

    cts: hold WNS 10.0 ps over both modes, 0 hold ends missed
    eco: before: setup WNS 12.9 ps, hold WNS 0.6 ps, 0 hold ends, 0 slew and 0 capacitance misses
    eco: after: setup WNS 12.9 ps, hold WNS 12.6 ps, 0 hold ends, 0 slew and 0 capacitance misses
    final: 0 router markers in 7_eco_drc.rpt
    clock: PASS insertion delay 323.4 ps (limit 350), skew 34.0 ps (limit 80)

Sign-off on the layout::

    PASS  crossings    8 of 8 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS: 2.0368 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro (71.594, 77.376)
    PASS  drc          3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst u_lane.u_second_gate.u_icg/SE 0.4088 ns (at most 0.32)

=============================  ==================  ==================
figure                         signoff-1           final-4
=============================  ==================  ==================
crossings                      7 of 8              8 of 8
hold, shift at SS              -154.5 ps           met
slew misses at SS              17 (338 ps)         9 (409 ps)
VSS drop                       10.26%              2.04%
V6 spacing markers             23,395              0
insertion delay (own check)    359.0 ps            323.4 ps
placed cells                   74,508              75,396
=============================  ==================  ==================

Slew of the scan enable tree
----------------------------

The slew margin of 15% did not help, and the misses moved to other pins of
the ``scan_en`` tree. ``rebuffer1420``, an ``INVx1``, drives eight scan and
test enables, two of them 80 um away at the lane's clock gates. The flow's
timer read 3 ps of slew at these pins and 0 misses; with ``scan_en`` free
of its case analysis it read the 9 misses that sign-off reports::

    u_lane.valid[2]$_SDFF_PP0_/SE ^ 3.10:3.60 v 3.05:3.61        (scan_en held low)
    u_lane.valid[2]$_SDFF_PP0_/SE ^ 393.58:417.22 v 284.33:304.14  (scan_en free)

The timer gives a net held by case analysis no slew, so no repair ever saw
the tree. Limits are now repaired once more with ``scan_en`` free, after
placement, after the clock tree and in the ECO. The result is in
`final-5`_.

Clock tree root
---------------

The plan puts the root of the ``clk`` tree at the centroid of the lane's
registers, (99.7, 76.5) um. The tree builder put it at (82.4, 58.3) um. On
this run's placed tree, moving the root buffer to the centroid delayed
every register by 18 ps::

    tree builder root: register latency 295.4 to 334.6 ps, spread 39.2
    root at the lane centroid: register latency 313.0 to 352.2 ps, spread 39.2

That breaks the insertion limit of 350 ps, so the root stays where the tree
builder puts it.

The sign-off check ``clocks`` passed all 16 items on this layout.

.. _signoff-1: signoff-1.rst
.. _final-3: final-3.rst
.. _final-5: final-5.rst
