Release bars
============

``signoff run CONFIG --release`` applies the release bars, under which
nothing may be open. Neither configuration has a pending list, so every
check has to pass.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
b1     ``signoff run signoff/exu.toml -j 8 --release``     SIGNOFF PASS, 29 checks passed, antenna,
                                                           frozen, rebuilt, levels and faults not
                                                           applicable, record within 2% of r16
b2     ``signoff run signoff/exu_eco.toml -j 8             SIGNOFF PASS, 30 checks passed, antenna,
       --release``                                         rebuilt, levels and faults not
                                                           applicable, record within 2% of e4
c1     ``make signoff`` from a clean checkout of           SIGNOFF PASS on both configurations (29
       commit 720be0e, with an empty build folder          and 30 checks passed), own checks 4 of 4
                                                           on each layout
=====  ==================================================  ==========================================

Both release runs ran the same checks as the whole sign-off, on the same 36
of 153 DRC windows as the default draw. The release bars found nothing open,
so no item is left to the release notes. What the runs do not judge is listed
in the README under "Open or not done": the DRC windows that no draw reached
(see the DRC coverage record), the two surviving mutants, the macro's
typical-only view and the RVT leakage swap that was not done.

c1 rebuilt everything from the committed files in 48 minutes: synthesis,
the base's layout, the ECO revision on it and both sign-offs. Its base
``final.def`` and its ECO ``final.def`` have the same SHA-256 as the layouts
of r16 and e4 (``1a6d2e63...`` and ``bfd27c92...``), so the figures of the
README, which come from r16 and e4, are those of a clean build. The record
check of both runs passed, with every main figure within 2% of
runs/signoff.csv.

