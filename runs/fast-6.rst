fast-6: setup folded into its band, overflow up
===============================================

After the first global placement, lane cloning and scan stitching, a hook
of the speed grade (``flow/setup_band.tcl``) moves every cell that the
floorplan check counts as setup and that lies west of the height-store
column to the column's east side, at half its distance from the column's
east edge. Repair and detailed placement then start from the band. 4,539
cells moved.

Setup then had 98% of its cell area in its band on the placed and the
routed layout, and the floorplan check passed. Placed setup slack fell
from +25.6 to +21.2 ps, and the flow's final slack was +6.8 ps with hold
at +10.1 ps. Global routing, however, ended 545 tracks over the adjusted
capacity, 286 of them on M6, against 120 in ``fast-5``, though detailed
routing left no marker. Folding at half the distance packs the moved cells
into a strip 2 to 27 um east of the column, over the lane's own cells.

=============================  ==========  ==========
figure                         fast-5      fast-6
=============================  ==========  ==========
setup in its band              74%         98%
setup, placed                  +25.6 ps    +21.2 ps
setup, flow at SS              +7.4 ps     +6.8 ps
overflow after global route    120         545
=============================  ==========  ==========
