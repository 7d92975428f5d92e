fast-5: sign-off with spares, floorplan check missed on setup's band
====================================================================

This run built ``fast-4``'s settings in ``build/dmt_fast/`` with ``make
fast`` on 8 threads. Its ``final.def`` came out byte for byte as
``fast-4``'s in its own folder (sha256 bb5606ba...), so the flow does not
depend on the folder. The whole sign-off run of ``signoff/dmt_fast.toml``
on 10 threads passed, and the project's own checks ran beside it.

::

    SIGNOFF PASS dmt-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The floorplan and scan check on the routed layout failed on one item, and
it fails on the placed layout too, where CI runs it:

::

    check: FAIL u_setup has 74% of its cell area in its band of 28-80%, centroid at 35% of the width
    check: units u_setup          15216    2922.6    12.6    8.2  116.7  115.7    73.2   58.5  28-80%        74%   21% /  74%

Release 1.0 had 91% of setup in its band and 6% west of the height-store
column. At 892 ps, global placement put 21% of setup's cell area west of
the column among the decoder: setup's FMAs (``u_setup.u_fma32``,
``u_setup.u_fma16``), their operand registers and part of both constant
banks. These connect to no port, so no port budget explains the move, and
the fanout, scan shift, SLVT, spare and reset-reach checks all passed. The
following runs (``fast-6`` to ``fast-8``) bring setup back into its band.

=============================  ==================  ==================
figure                         fast-1              fast-5
=============================  ==================  ==================
setup at SS, sign-off          +14.3 ps            +16.7 ps
hold at FF, sign-off           +7.4 ps             +7.6 ps
power at the workload          62.103 mW           62.287 mW
leakage at SS                  1.885 mW            1.863 mW
static drop                    2.15%               2.15%
placed cells                   73,918              77,950
cell area                      11,092.1 um2        11,511.7 um2
SLVT share                     18.62%              17.50%
spare reach, worst kind        --                  15.55 um
setup in its band              not measured        74%, failed
overflow after global route    113                 120
=============================  ==================  ==================
