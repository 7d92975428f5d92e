eco-power-1: the first power recovery ECO, stopped at the placement check
=========================================================================

This run made ``make eco-power`` on commit 38f0945 with the ECO script of
that day, on 8 threads, from release 1.0's routed layout (rebuilt by
``make final`` with the same ``final.def``, sha256 2e4cbac9...). It stopped
after detailed routing, at ``check_placement``, and wrote no layout::

    [WARNING DPL-0005] Overlap check failed (953).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The threshold swaps gave what was expected of them, and two faults of the
script were found.

Threshold swaps
---------------

============================  ==========  ====================
figure                        before      after the swaps
============================  ==========  ====================
SLVT cells                    10,853      4,686
LVT cells                     15,499      9,646
RVT cells                     47,876      59,896
SLVT share                    14.62%      6.31%
leakage at SS, SLVT cells     0.538 mW    0.253 mW
leakage at SS, LVT cells      0.167 mW    0.122 mW
leakage at SS, RVT cells      0.083 mW    0.096 mW
setup WNS (flow, SS)          +13.6 ps    +5.0 ps
============================  ==========  ====================

The counts are the script's, which include the registers and the clock
tree that it leaves alone, so they differ a little from sign-off's. The
leakage is the timer's at SS on each cell's default state.

Faults
------

Downsizing broke setup on paths that hold no changed cell. After the bulk
pass at 70 ps the flow's setup WNS fell from +9.5 to -0.7 ps with nothing
to take back, and the last check took back 1,577 cells and still left
-15.7 ps. The worst path, in the lane's direction interpolator, kept every
cell, but its stages slowed (``_076772_/Y``, an unchanged ``AOI21x1``, from
14.8 to 24.8 ps). Its net also feeds ``_076839_``, an ``XNOR2x2`` that had
gone to ``XNOR2x1``. In the kit the two-input XOR and XNOR cells of drive 1
load each input with 1.39 fF against 0.90 fF at drive 2, so the downsizing
loaded the driver and slowed every other path through it. The script now
makes no change, of threshold or of drive, that raises the capacitance of
any input pin. On release 1.0's layout, downsizing alone then keeps the
flow's setup WNS at +5.1 ps.

The placement step locked every cell that had kept its place, resized
cells too, around the placer. The slew repair with ``scan_en`` free had
enlarged 353 cells in place, and these, locked, overlapped their
neighbours. The script now locks only the cells that kept their place and
their footprint, so that the placer legalizes every resized cell.

The hold steps took 165 branch hold buffers off the decoder's 68 input
nets and put 148 on the nets themselves, took out 406 hold buffers that
the margin did not need, and hold repair added 23: 3,253 hold buffers fell
to 2,853.

Not run
-------

Nothing after the placement check: no final files, no timing of the
routed result and no sign-off.
