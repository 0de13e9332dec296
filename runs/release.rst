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


Release 1.1
-----------

Release 1.1 adds the 1105.92 MHz grade. Its release bars ran on the layout
of its sign-off run g3, and ``make signoff`` then rebuilt and signed off all
three configurations from a clean checkout.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
b3     ``signoff run signoff/exu_1106.toml -j 6            SIGNOFF PASS, 30 checks passed, antenna,
       --release``                                         rebuilt, levels and faults not
                                                           applicable, record within 2% of g3
c2     ``make signoff`` from a clean checkout of           SIGNOFF PASS on all three configurations
       commit 427e394, with an empty build folder          (29, 30 and 30 checks passed), own
                                                           checks 4 of 4 on each layout, 95.6 min
v2     ``make views`` in the same checkout after c2        see the hand-off views record
=====  ==================================================  ==========================================

c2 rebuilt synthesis, the base's layout, the ECO revision on it and the
grade, and signed off each. Its base ``final.def`` and its ECO ``final.def``
have the same SHA-256 as the layouts of r16 and e4 (``1a6d2e63...`` and
``bfd27c92...``), and its grade ``final.def`` the same as g3's
(``f84b50ac...``), so the 1.0 revisions are rebuilt bit for bit by the flow
of release 1.1 and the README's figures are those of a clean build. The
record check of all three runs passed, with every main figure within 2% of
runs/signoff.csv. The grade's release bars found nothing open, so no item is
left to the release notes beyond the README's list.
