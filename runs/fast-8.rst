fast-8: mirrored, then spread by incremental global placement
=============================================================

The hook now runs an incremental global placement, routability-driven at
the flow's density, right after mirroring, so the moved cells spread from
where they stand. They stay east of the column, because the placer starts
from their new places and the column is a macro between them and the
decoder:

::

    band: 4539 setup cells mirrored east of the height store
    [INFO GPL-1019] Final overflow: 0.0985

Every figure improved on ``fast-5``. Setup had 91% of its area in its band
on the placed layout (2% west of the column), and the floorplan check
passed on the placed and the routed layout. Global routing ended 61 tracks
over the adjusted capacity, fewer than release 1.0's 69, and detailed
routing left no marker. The flow's final setup slack was +15.5 ps. Hold
in the flow was +6.7 ps, below the 10 ps margin of the clock-tree stage
but above zero, since the ECO stage repairs missed ends alone. The spare
check passed with 168 clusters at 15.61 um, and SLVT was 17.05% of the
cells.

.. image:: fast-8-congestion.png
   :width: 416

=============================  ==========  ==========  ==========
figure                         fast-5      fast-7      fast-8
=============================  ==========  ==========  ==========
setup in its band (placed)     74%         100%        91%
setup, placed                  +25.6 ps    +24.5 ps    +26.2 ps
setup, flow at SS              +7.4 ps     +13.5 ps    +15.5 ps
hold, flow                     +10.1 ps    +9.9 ps     +6.7 ps
overflow after global route    120         787         61
spare reach, worst kind        15.55 um    15.93 um    15.61 um
SLVT share                     17.50%      19.96%      17.05%
=============================  ==========  ==========  ==========

These are the release's settings. ``fast-9`` builds them in
``build/dmt_fast/`` and signs them off with ``--record``.
