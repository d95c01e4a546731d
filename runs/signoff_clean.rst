Sign-off from a clean checkout
==============================

Run: ``make signoff NUM_CORES=8`` in a fresh clone of commit 105747d, with an empty build folder and an empty
home folder, 32 minutes. It synthesized the RTL, ran every layout stage to GDS, wrote the views, ran the whole
sign-off and then the project's own checks.

The synthesized netlist and the routed DEF came out bit for bit equal to those of the second whole sign-off run
(the same SHA-256 hashes), so the layout rebuilds exactly from committed files at a fixed thread count. Sign-off
ended in SIGNOFF OPEN with 29 checks passed: the 28 of the second run and the record check, whose figures lie
within 2% of the recorded ones. The mutant check stands open at 25 of 30, as before. Every own check passed,
with the same figures as on the second run's layout.

::

    PASS  drc          3 of 3 items passed, 1739 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN mineola_dec (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
