fast-9: the speed grade signed off, with the record
===================================================

This run built ``fast-8``'s settings in ``build/dmt_fast/`` with ``make
fast`` on 8 threads in 3 min 40 s. Its ``final.def`` came out byte for byte
as ``fast-8``'s (sha256 5899f614...). The whole sign-off run of
``signoff/dmt_fast.toml`` on 12 threads with ``--record`` took 20 min 17 s
and wrote the ``dmt-fast`` rows of ``runs/signoff.csv``:

::

    SIGNOFF PASS dmt-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check of the project's own on the layout passed beside it:

::

    check_floorplan: PASS
    fanout: 4162 lane registers, largest fanout 16, 0 over 16
    SCAN PASS
    slvt: PASS SLVT is 17.05% of 77382 cells, limit 28%
    clock: PASS insertion delay 329.2 ps (limit 350), skew 29.9 ps (limit 80)
    spares: PASS 168 clusters, 2520 spare cells, 504 tie cells, worst reach 15.61 um (xnor2) against the bound of 18.3 um
    gated-reset: PASS

The bench printed ``clk 0.892 ns`` in each of its 12 runs. The mutant
survivors are 108 and 111 in the decoder, as in release 1.3, since the RTL
and bench are revision 2's.

=============================  ==================  ==================  ==================
figure                         release 1.3         fast-5              fast-9
=============================  ==================  ==================  ==================
clock                          943 ps              892 ps              892 ps
setup at SS                    +2.3 ps             +16.7 ps            +22.7 ps
setup at TT, FF                +131.9, +200.4 ps   +134.0, +183.3 ps   +136.9, +182.6 ps
hold at SS, TT, FF             +18.4, +14.7,       +21.5, +15.1,       +19.2, +13.6,
                               +7.6 ps             +7.6 ps             +6.5 ps (shift)
power at the workload          56.972 mW           62.287 mW           62.325 mW
leakage at SS                  1.291 mW            1.863 mW            1.908 mW
static drop                    2.04%               2.15%               2.15%
placed cells                   76,463              77,950              77,382
cell area                      11,329.1 um2        11,511.7 um2        11,500.3 um2
SLVT share                     6.49%               17.50%              17.05%
insertion delay, skew          334.9, 30.1 ps      --                  329.2, 29.9 ps
setup in its band              --                  74%, failed         91%
overflow after global route    69                  120                 61
spare reach, worst kind        16.7 um (19.3)      15.55 um (18.3)     15.61 um (18.3)
=============================  ==================  ==================  ==================

The worst hold slack is +6.5 ps in the shift mode at FF (+7.7 ps in the
functional mode), since the ECO stage repairs only the ends that miss.
Setup leaves 22.7 ps, and power 0.68 mW of the goal of 63.0 mW. Leakage is
1.908 mW with 17% SLVT, below the plan's estimate of 2.2 mW at the cap of
28%.

The views of the speed grade were then written into ``build/views_fast/``
from this layout and read back, with the slack report of this sign-off
run (``make product-views`` with the speed grade's layout, constraints and
configuration), and release 1.3's into ``build/views/``:

::

    views: sdc: func  SS: setup slack    22.1 ps, sign-off    22.7 ps, tolerance 5.9 ps (4 s)
    views: sdc: func  FF: setup slack   183.5 ps, sign-off   182.6 ps, tolerance 4.6 ps (4 s)
    views: sdc: shift FF: hold  slack     6.5 ps, sign-off     6.5 ps, tolerance 4.6 ps (4 s)
    views: PASS lef, gds, liberty, sdc of 9 views (22 s)

The two abstracts (``dmt.lef``) are the same file, byte for byte.
