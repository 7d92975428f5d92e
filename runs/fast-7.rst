fast-7: setup mirrored into its band, overflow up further
=========================================================

To keep the moved cells' spread, this run mirrors them across the
column's east edge at their full distance. Setup had 100% of its area in
its band, and the flow's final setup slack rose to +13.5 ps with hold at
+9.9 ps, the spare check passed at 15.93 um and the SLVT share was
19.96%. Global routing ended 787 tracks over, 380 on M6, 226 on M2 and 132
on M4, though detailed routing again left no marker.

.. image:: fast-7-congestion.png
   :width: 416

The map (``flow/congestion_map.py``, SRAMs in blue, gcell edges over
capacity in yellow, orange and red for 1, 2 and 3 or more tracks) shows the
overflow in one patch between 77 and 107 um east and 79 and 124 um north,
where the mirrored block of setup lands on the lane in the band's upper
half. Mirroring moves the cells, but nothing spreads them again, so the
block keeps the density that it had among the decoder and adds it to the
lane's. The next run spreads them by incremental global placement.

=============================  ==========  ==========  ==========
figure                         fast-5      fast-6      fast-7
=============================  ==========  ==========  ==========
setup in its band              74%         98%         100%
setup, flow at SS              +7.4 ps     +6.8 ps     +13.5 ps
overflow after global route    120         545         787
wire demand, global route      777,876     836,216     866,637
=============================  ==========  ==========  ==========
