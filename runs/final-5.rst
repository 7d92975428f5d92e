final-5: limits repaired with scan_en free
==========================================

This run added the repair of limits with ``scan_en`` free of its case
analysis, after placement, after the clock tree and in the ECO (see
`final-4`_). Up to the routed design the run gave the same figures as
final-4. The ECO then found the scan enable
tree's slew misses on the extracted wires and repaired them with the hold
ends::

    eco: before: setup WNS 12.9 ps, hold WNS 0.6 ps, 0 hold ends, 9 slew and 0 capacitance misses
    scan_en: 9 slew and 0 capacitance misses with scan_en free
    scan_en: 0 slew and 0 capacitance misses after repair
    eco: 2817 nets to route again
    eco: after: setup WNS 12.9 ps, hold WNS 12.6 ps, 0 hold ends, 0 slew and 0 capacitance misses
    final: 0 router markers in 7_eco_drc.rpt

After placement and after the tree, the same repair left 4 slew misses on
the placement estimate, so the ECO is what clears them in this flow.

Sign-off on the layout, group by group::

    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=0.943 setup_slack_ns=0.018937 hold_slack_ns=0.011526

The project's own checks on the layout::

    clock: PASS insertion delay 323.4 ps (limit 350), skew 34.0 ps (limit 80)
    slvt: PASS SLVT is 12.87% of 75396 cells, limit 28%
    check_floorplan: PASS
    SCAN PASS

=============================  ==================  ==================
figure                         final-4             final-5
=============================  ==================  ==================
slew misses at SS (sign-off)   9 (409 ps)          0
setup slack (sign-off)         +18.9 ps            +18.9 ps
hold slack (sign-off)          +11.5 ps            +11.5 ps
cell area                      11,201.4 um2        11,201.5 um2
=============================  ==================  ==================

The clock tree is the one of final-4, on which the sign-off check
``clocks`` passed all 16 items. The static drop (``ir``) and the DRC deck
were run on final-4, whose grid and macros this run keeps, and not again
here. No whole sign-off run has been made on this layout.

.. _final-4: final-4.rst
