signoff-3: whole sign-off run on the revision with STATUS bit 3
================================================================

The third whole sign-off run read the layout of `final-6`_ (78,079 placed
cells, core 203.472 by 127.17 um) with the RTL and bench of the same
commit, afb9019. It took 48 minutes on 8 threads and was made with ``--record``,
which wrote ``runs/signoff.csv``. The verdict::

    SIGNOFF PASS dmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    slack       setup/func/SS  0.024584 ns, u_lane.component[1].u_dir_second.s1_addend[1] to ...s2_lead_zeros[2]
    slack       hold/func/FF   0.011512 ns, u_lane.component[1].u_pos_first.s1_addend[1] to ...s1_addend[24]/SI
    slack       hold/shift/SS  0.029662 ns
    electrical  slew/func/SS   0 pins over; worst scan_out_buffer_7/Y 0.3064 ns (at most 0.32)
    ir          drop/VSS       2.0397 % (at most 3), 12.8 mV at u_height_store.u_buf1_bank0.u_macro
    power       total          59.04 mW on the run test=workload, mode func, corner SS
    gatesim     24 of 24 runs pass on the synthesized and the final netlist from seed1, seed2, seed3, ones
    mutants     all: 30 of 30 caught; control: 18 of 20 caught (3 others proved equivalent)
    coverage    lines 99.745 % (1957 of 1962), branches 99.364 % (1093 of 1100)
    rtl         13154 of 13155 registers' next states proved equal to the RTL

The project's own checks on the same layout::

    check_floorplan: PASS (check-routed, after the fix below)
    gated-reset: 546 registers take a reset, 514 on a free clock, 32 behind a clock gate
    gated-reset: PASS
    levels: run test=levels passed, 1 passed, 0 failed
    FOUR-STATE PASS
    SCAN PASS (eight chains of 1,644 and 1,645 flops)
    slvt: PASS SLVT is 16.09% of 78079 cells, limit 28%
    clock: PASS insertion delay 339.6 ps (limit 350), skew 39.3 ps (limit 80)

``check-routed`` first failed: chain 1 stopped after 145 flops at
``u_ring.u_ring_sync.stable[3]``, because repair had resized the lockup
latch from ``DLLx1`` to ``DLLx2`` and the check matched the latch by its
name with only the threshold voltage free. The scan shift simulation passed
the same chain whole. The check now matches the latch by its cell family,
and passes on the placed and the routed design.

=============================  ==================  ==================
figure                         signoff-2           signoff-3
=============================  ==================  ==================
setup slack, SS                +18.9 ps            +24.6 ps
hold slack, all corners        +11.5 ps            +11.5 ps
static drop, worst rail        2.04%               2.04%
power at the workload          58.2 mW             59.0 mW
bench runs                     11                  12
control mutants caught         17 of 20            18 of 20
insertion delay (own check)    328.4 ps            339.6 ps
clock skew (own check)         36.5 ps             39.3 ps
SLVT share                     12.87%              16.09%
=============================  ==================  ==================

The survivor of signoff-2 in the assembler (the write enable of the second
boundary-store half stuck at 1) is now caught. The two decoder survivors
remain, as described in the verification document.

What was not judged: the SRAMs have a typical timing view only, so paths
through them and their share of power and drop are estimates; ASAP7 has no
antenna rules and no LVS deck beyond tracing metal to the cells' pins; the
DRC deck ran on 59 of the die's 294 windows. The ``rtl`` check proved 13,154
of 13,155 registers equal to the RTL; the next state of
``u_walker.word_index[6]`` rests on 20,000 random cycles, not on a proof.
The equivalence checks compare with ``scan_en`` at 0 only. The insertion
delay of 339.6 ps leaves 10.4 ps to its limit, less than the 21.6 ps of
signoff-2.

.. _final-6: final-6.rst
