signoff-4: whole sign-off run with the cb_ready check
=====================================================

The fourth whole sign-off run read the same layout as `signoff-3`_ (run
`final-6`_) with the bench of commit 08cc00b, which adds the check that
``cb_ready`` stays high through the first block after a core reset. It took
46 minutes on 8 threads and was made with ``--record``; ``runs/signoff.csv``
did not change. The verdict::

    SIGNOFF PASS dmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of signoff-3: setup +24.6 ps at SS, hold +11.5 ps,
static drop 2.04%, 59.04 mW, coverage 99.745% of lines and 99.364% of
branches, mutants 30 of 30 and 18 of 20 with the same two decoder
survivors, and 24 of 24 gate-level runs. The twelve runs took 22.7 s of
RTL simulation. The project's own checks read only the layout and the
RTL, which did not change, except ``make levels``, which passed again with
this bench.

The second mutant draw (``--only mutants --seed 2``) on the same commit
caught 24 of 30 over all modules and 20 of 20 in control logic; the
``cb_ready`` check catches the control survivor that it had on the
eleven runs of signoff-2. The verification document lists the six that
remain.

.. _signoff-3: signoff-3.rst
.. _final-6: final-6.rst
