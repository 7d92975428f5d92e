signoff-2: whole sign-off run on the closed layout
==================================================

The second whole sign-off run read the layout of run ``final-5`` (commit
c8b42f2): 75,396 placed cells after the ECO stage, core 202.18 by
126.36 um. It took 37 minutes on 8 threads and was made with ``--record``,
which wrote ``runs/signoff.csv``. The verdict::

    SIGNOFF PASS dmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that failed in ``signoff-1`` all pass:

========================  ==========================  ==================
item                      signoff-1                   signoff-2
========================  ==========================  ==================
crossings                 first stage feeds a latch   8 of 8
slew, func and shift      17 pins at 338 ps           13 of 13
hold, shift, SS           -154.5 ps                   +25.5 ps
static drop, worst rail   10.26% (VSS)                2.04%
DRC, V6 spacing           23,395 markers              none
setup slack, SS           +23.0 ps                    +18.9 ps
hold slack, all corners   -154.5 ps                   +11.5 ps
power at the workload     58.4 mW                     58.2 mW
========================  ==========================  ==================

The project's own checks on the same layout::

    clock: PASS insertion delay 328.4 ps (limit 350), skew 36.5 ps (limit 80)
    slvt: PASS SLVT is 12.87% of 75396 cells, limit 28%
    SCAN PASS
    FOUR-STATE PASS
    check_floorplan: PASS

The floorplan and scan check first failed on the routed design with "chain
0 does not start at a reset synchronizer": the ECO's hold buffers on
``scan_in[0]`` put the synchronizer deeper than the check's search of four
cells. The search now goes twelve cells deep; it still passes on the placed
design and still fails on the earlier bad inputs.

What was not judged: the SRAMs have a typical timing view only, so paths
through them and their share of power and drop are estimates; ASAP7 has no
antenna rules and no LVS deck beyond tracing metal to the cells' pins; the
DRC deck ran on 59 of the die's 294 windows.
