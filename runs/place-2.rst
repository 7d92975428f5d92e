place-2: chain 0 stopped at the core reset synchronizer
=======================================================

The first placement of the integrated RTL passed the placed timing and
fanout checks (setup WNS +16.1 ps, TNS 0), but the floorplan check failed
on the scan chains::

    check: FAIL chain 0 splits or stops after its input: 0 successors
    check: info chain 0 has 2 flops
    check: FAIL chains hold 11508 of 13151 scan flops
    check: FAIL chain lengths 2 to 1645 are not balanced

Cause and fix
-------------

The stitching script took the second stage of each reset synchronizer to be
the one with the larger fanout. In the integrated RTL the second stage's
reset output drives a single inverter at the root of the reset tree, so
both stages had one load, and the first stage was taken. Chain 0 was
stitched behind the first stage's output, where the check, which follows
the synchronizer from its scan input, did not find it. The script now takes
the second stage as the synchronizer flop that the first stage feeds.

========================  ================  ================
figure                    before            after
========================  ================  ================
flops in chain 0          2                 1,645
flops traced in chains    11,508 of 13,151  13,151 of 13,151
floorplan check           FAIL              PASS
setup WNS                 +16.1 ps          +20.3 ps
========================  ================  ================
