equivalence-1: equivalence with the units kept apart
====================================================

Synthesis first kept the border of each unit, so that every cell could be
counted by unit. The equivalence check of the placed netlist against the RTL
then ended without an answer: 25,693 registers of the reference had no
partner in the placed netlist. The lines of the log are kept with the
equivalence tool's notes in ``tools/README.rst``.

A run that starts both designs from reset, on the units before they were joined in
the top level, ended the same way after 18 minutes, with
802 registers of the reference left unknown.

Cause and fix
-------------

Registers kept under a unit border carry names that the checker could not
pair with the reference, and the RTL holds many data registers without a
reset, whose power-up values a paired or reset-based proof must choose.
Synthesis is now flat, and the cells are counted by unit from the
connectivity of the netlist instead: a gate counts with the unit whose
registers it feeds. The check now runs in a mode in which registers
are free and the designs need only agree after a few cycles.

========================  ==================  ==================
figure                    before              after
========================  ==================  ==================
cells after synthesis     65,082              62,681
verdict                   no answer           equivalent
time                      25 min, no answer   27 s
========================  ==================  ==================

The pass is claimed with ``scan_en`` held at 0 and the control rule off, so
glitches on clocks and resets and the crossings between the two clocks are
not judged by this check. The scan outputs are removed from both designs.
