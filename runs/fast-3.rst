fast-3: corner nodes kept, reach still missed beside the macros
===============================================================

A node that no single move frees now moves across a second keep-out edge
(``spare_free_point`` in ``flow/spare_clusters.tcl``). Release 1.2's ECO
uses the same procedure, and ``make eco-spare`` rebuilt its layout byte for
byte (sha256 010f769d...), since none of its nodes needed the second move.

The step kept 162 clusters, with 23 nodes dropped. A node is dropped only
where no free point lies within half a pitch (7.56 um), and a port strip
is 5 um wide, so every dropped node lay inside an SRAM's keep-out (its
halo and pin strip). Timing in the flow stayed at +11.3 ps. The worst reach
fell to 19.68 um, still above 18.3 um:

::

    spares: FAIL reach of oai21 is 19.68 um at hold15211, above the bound of 18.3 um
    spares: FAIL reach of aoi22 is 19.30 um at u_lane.component\[3\].u_displace.s3_result\[20\]$_DFF_P_, above the bound of 18.3 um
    spares: FAIL 11 findings

The gaps that the dropped nodes leave beside the SRAMs are the likely
place of the cells beyond the bound, but this run did not locate them. A
node is dropped when it would move over half a pitch, to keep the clusters
spread, so the grid alone cannot close such gaps. The next run (``fast-4``) adds clusters where placed
logic lies over one pitch from every cluster.

=========================  ===========  ===========
figure                     fast-2       fast-3
=========================  ===========  ===========
clusters                   160          162
nodes dropped              25           23
spare reach, worst kind    22.14 um     19.68 um
=========================  ===========  ===========
