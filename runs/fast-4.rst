fast-4: clusters added where the grid leaves logic uncovered
============================================================

After the grid, the step now bins the placed logic at 2 um and adds a
cluster at the bin farthest from every cluster, until every bin lies
within one pitch (15.12 um, Manhattan, as the spare check measures) of a
cluster (``spare_cover``). One pitch is what the full grid guarantees, and
it leaves 3.2 um of the 18.3 um for the cells that the clock tree and
repair add later and for legalization. Release 1.2's ECO does not call the
step, and its layout stayed byte for byte.

::

    spares: 162 clusters, 23 nodes dropped in keep-outs
    spares: 2 clusters added where logic lay over 15.12 um from every cluster, 0 bins with no free point
    spares: 2952 spare and tie cells in 164 clusters, 330.0 um2, 3.07% of the logic area, on 492 tie nets

The spare check passed with a worst reach of 15.55 um (``xor2``), every
kind between 14.28 and 15.55 um. Setup in the flow fell from +11.3 to
+7.4 ps on the moved placement, with hold at +10.1 ps and no router marker.
These settings are the release's; ``fast-5`` builds them in
``build/dmt_fast/`` and signs them off.

=========================  ===========  ===========
figure                     fast-3       fast-4
=========================  ===========  ===========
clusters                   162          164
spare reach, worst kind    19.68 um     15.55 um
setup, flow at SS          +11.3 ps     +7.4 ps
hold, flow                 +10.0 ps     +10.1 ps
=========================  ===========  ===========
