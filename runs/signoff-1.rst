signoff-1: first whole sign-off run
===================================

The first whole sign-off run read the layout that ``make final`` built from
commit 8e57b86 (run ``final-2``): 74,508 placed cells, core 202.18 by
126.36 um. It took 34 minutes on 8 threads. The verdict::

    SIGNOFF FAIL dmt (not signed off): 23 passed; failed: crossings, ir, drc, slack, electrical, record

The functional mode met setup and hold at every corner (setup +23.0 ps at
SS, hold +3.3 ps at FF). The testbench passed on the RTL and on both
netlists, coverage reached 99.7% of lines and 99.2% of branches, and every
mutant of the draw was caught but three of the twenty in control logic.
Equivalence, LVS, routing, clocks, constraints and the goals passed.

Failing items
-------------

::

    fail synchroniser/u_ring.acknowledge: u_ring.status[0] to u_ring.u_ring_sync.meta[3]:
         stage 1 of 2 (u_ring.u_ring_sync.meta[3]) must feed one flip-flop of its own clock
         and nothing else, and feeds scan_lockup_1, u_ring.u_ring_sync.stable[3]
    fail slew/func/SS: 17 pins over; worst u_setup.u_bank1.g_word[17].value32_n[23]$_DFF_P_/SE
         0.3379 ns (at most 0.32)
    fail hold/shift/SS: -0.15445 ns (at least 0), u_ring.hold[7]$_DFF_P_/QN to
         u_ring.copy[7]$_DFF_P_/D; 34 of 26883 endpoints miss
    fail drop/VSS: 10.264 % (at most 3), 64.7 mV at u_height_store.u_buf1_bank0.u_macro
    fail rule/V6.S.1-2-3: 23395 of 'Min. spacing between V6 : 45nm'
    error run: runs/signoff.csv has no row for dmt

Diagnosis
---------

- The scan stitcher ended chain 1's ring part on a synchronizer's first
  stage, so the lockup latch hung on it. A first stage must be followed in
  its chain by its own second stage.
- The ``scan_en`` tree leaves 17 scan-enable pins in the setup unit's
  constant banks at 338 ps of slew.
- In shift both clocks come from the tester at 10 ns and the ring-to-core
  paths are timed for hold; the functional mode bounds them as an
  asynchronous crossing, so the flow's hold repair never saw them.
- The VDD rail met the 3% limit, VSS did not: the height-store SRAM's ground
  reaches the M9 straps through a via stack of two columns only.
- The power grid's V6 via arrays stand closer than the deck's 45 nm.

The project's own checks on the same layout: insertion delay of the
registers 279.9 to 318.2 ps with 38.4 ps of skew, but the SRAM clock pins
arrive at up to 359.0 ps (limit 350); SLVT 12.88% of cells; the scan shift
simulation passed on all eight chains of 1,644 flops; the four-state
simulation left no control output unknown.
