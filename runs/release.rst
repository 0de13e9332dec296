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


Release 1.2
-----------

Release 1.2 adds the grade's convergent-rounding revision ``exu_1106_eco``
and gives the grade its own shift constraints. ``make signoff`` rebuilt and
signed off all four configurations from a clean checkout, and the release
bars ran on the grade's ECO revision.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
c3     ``make signoff`` from a clean checkout of           base SIGNOFF PASS (29 passed), ECO
       commit df6da74, with an empty build folder          revision SIGNOFF PASS (30), grade FAIL on
                                                           ``record`` alone (29 passed), grade's
                                                           ECO revision SIGNOFF OPEN (28 passed,
                                                           frozen and goals open); own checks 4 of
                                                           4 on each layout; 139 min
g5     ``signoff run signoff/exu_1106.toml -j 8            SIGNOFF PASS, 29 checks passed; the three
       --record``                                          figures recorded again
b4     ``signoff run signoff/exu_1106_eco.toml -j 8        SIGNOFF FAIL, 28 checks passed; frozen
       --release``                                         (base_layers) and goals
                                                           (eco_cells_changed) fail under the bars,
                                                           the two pending items; record within 2%
                                                           of ge7
v3     ``make views`` in the same checkout after c3,       every view of all four read back within
       updated to commit a4d2d24                           0.1 ps of its sign-off, 363 s
=====  ==================================================  ==========================================

c3 rebuilt synthesis, the base's layout, the ECO revision on it, the grade
and the grade's ECO revision, and signed off each. The ``final.def`` of the
first three have the same SHA-256 as r16, e4 and g3 (``1a6d2e63...``,
``bfd27c92...`` and ``f84b50ac...``), and that of the grade's ECO revision
the same as ge6 and ge7 (``5f0d6abf...``), so every layout of the release
is rebuilt bit for bit from the committed files. The later commits change
documents, reports and the views' SDC writer, and none of the layout
stages' inputs.

The grade's run failed only its ``record`` check: the grade's own shift
constraints (case W5) add three exceptions and bound the crossings to
0.90422 ns, so ``exceptions``, ``excepted_endpoints`` and ``max_delays_ns``
(17, 880 and 0.90422) no longer match the row recorded from g3 (14, 704
and 1.9215). Every other figure, the setup and hold slack included, is
g3's. Run g5 signed off the grade's layout again with ``--record`` (SIGNOFF
PASS, 29 checks passed), and its row is committed, so the grade's record
check passes from commit e5d7723 on. c3 itself was not run again.

The release bars on the grade's ECO revision (b4) fail exactly the two
items of ``signoff/pending``, since nothing may be open under them: the
base layers of a metal-only change and the goal of no cell added. Both stay
listed with their cause, the count that no metal-only change on the
grade's spares can build the rounding. Every other check passed.


Release 1.3
-----------

Release 1.3 places the grade again with its spares planned for the
convergent rounding (g7) and builds the grade's rounding revision on it as
a metal-only change (ge11). ``make signoff`` rebuilt and signed off all four
configurations from a clean checkout, and the release bars ran on the grade
and on its ECO revision.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
b5     ``signoff run signoff/exu_1106.toml -j 8            SIGNOFF PASS, 30 checks passed, antenna,
       --release``                                         rebuilt, levels and faults not
                                                           applicable, record within 2% of g7
b6     ``signoff run signoff/exu_1106_eco.toml -j 8        SIGNOFF PASS, 30 checks passed, antenna,
       --release``                                         rebuilt, levels and faults not
                                                           applicable, record within 2% of ge11
c4     ``make signoff`` from a clean checkout of           SIGNOFF PASS on all four configurations
       commit 356bbb5, with an empty build folder          (28, 29, 29 and 29 checks passed), own
                                                           checks 4 of 4 on each layout, the grade
                                                           ECO's trace equal; 143 min
v4     ``make views`` in the same checkout after c4        every view of all four read back within
                                                           0.1 ps of its sign-off, 253 s
=====  ==================================================  ==========================================

c4 rebuilt synthesis, the base's layout, the ECO revision on it, the grade
and the grade's ECO revision, signed off each, ran the own checks on each
layout and compared the grade ECO's workload trace (``make
grade-eco-trace``, now part of ``make signoff``). The ``final.def`` of the
base and its ECO revision have the same SHA-256 as r16 and e4
(``1a6d2e63...`` and ``bfd27c92...``), and those of the grade and its ECO
revision the same as g7 and ge11 (``3969afe2...`` and ``a9347eef...``), so
every layout of the release is rebuilt bit for bit from the committed
files. The later commits change documents and records only.

In the clean checkout the ``lock`` check found no locked copy of the limits
beside the checkout and reported not applicable; the runs in the working
tree (g7, ge11, b5 and b6) compared the lock and passed it.

Both release runs found nothing open. The grade's ECO revision has no
pending list any more: its base layers are kept and no cell is added, so
the items that stood in ``signoff/pending`` in release 1.2 are removed.


Release 1.4
-----------

Release 1.4 adds the compact derivative ``exu_compact`` (runs/compact.rst)
and a fifth configuration to ``make signoff``.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
b7     ``signoff run signoff/exu_compact.toml -j 8         SIGNOFF PASS, 30 checks passed (``lock``
       --release``                                         compared), antenna, rebuilt, levels and
                                                           faults not applicable, record within 2%
                                                           of k6
c5     ``make signoff`` from a clean checkout of           SIGNOFF PASS on all five configurations
       commit c4594b5, with an empty build folder          (28, 29, 29, 29 and 29 checks passed),
                                                           own checks 4 of 4 on each layout, the
                                                           derivative's floorplan check 10 of 10;
                                                           71 min
=====  ==================================================  ==========================================

c5 rebuilt synthesis and all five layouts and signed off each. The
``final.def`` files have the same SHA-256 as r16, e4, g7 and ge11
(``1a6d2e63...``, ``bfd27c92...``, ``3969afe2...`` and ``a9347eef...``) and
as the derivative's k6 (``2391b81d...``), so every layout of the release,
the base and grade among them after the scan-enable fix of d23e67d, is
rebuilt bit for bit from the committed files. The later commits change
documents and records only: a change that shared two pieces of flow code
(0f9509e) was taken back (1bf2bbe) because no clean rebuild on it fitted
the session, and the tree of the release commit equals that of c4594b5 in
every file but the documents and records.

In the clean checkout the ``lock`` check found no locked copy of the limits
beside the checkout and reported not applicable; b7 ran in the working tree
and compared the lock and passed it. b7 found nothing open, and the
derivative has no pending list.


Release 1.5
-----------

Release 1.5 mends the register port (commit d071018) and lays out all five
configurations again on the mended RTL.

=====  ==================================================  ==========================================
run    command                                             result
=====  ==================================================  ==========================================
q1     ``signoff run signoff/exu.toml --only bench``       on commit 6efc3e9 (locked testbench, RTL
       with the locked testbench                           before the mend): FAIL, run
                                                           ``cfg_reset``: "cfg_rdata 00000000 with
                                                           cfg_ack for a read of ID cut by a
                                                           register-port reset"; on d071018: PASS,
                                                           15 of 15 runs, coverage and mutants as
                                                           before (29 of 30, 19 of 20)
r17,   ``make signoff`` on the flow of release 1.4         every check passed but ``record`` (setup
e5,                                                        +23.4 ps against the recorded +57.1 ps);
g8,                                                        the base's core came one site wider
ge12                                                       (164.538 um) from the new netlist, so the
                                                           grade's ``frozen`` failed on 285 pins and
                                                           the outline; ge12 stopped in routing
                                                           (runs/grade_eco.rst)
r18    ``signoff run signoff/exu.toml --record``           SIGNOFF PASS, 28 checks, ``lock``
                                                           compared
e6     ``signoff run signoff/exu_eco.toml --record``       SIGNOFF PASS, 29 checks
g10    ``signoff run signoff/exu_1106.toml --record``      SIGNOFF PASS, 29 checks
ge13   ``signoff run signoff/exu_1106_eco.toml --record``  SIGNOFF PASS, 29 checks
t3     ``make grade-eco-trace``                            equal edge for edge, 2,728 lines from edge
                                                           90
k7     ``signoff run signoff/exu_compact.toml --record``   SIGNOFF PASS, 29 checks; floorplan check
                                                           10 of 10
c6     ``make signoff`` from a clean checkout of           SIGNOFF PASS on all five configurations
       commit 7722ea9, with an empty build folder          (28, 29, 29, 29 and 29 checks passed,
                                                           ``record`` compared on each), own checks
                                                           4 of 4 on each layout, the derivative's
                                                           floorplan check 10 of 10, the grade ECO's
                                                           trace equal; 72 min
=====  ==================================================  ==========================================

The recorded runs used the flow of commit 0867034, and each was followed
by the project's own checks (4 of 4 on each layout) and, for the
derivative, its floorplan check. The layouts of g10, ge13 and k7 are the
same files (SHA-256 of ``final.def``: ``4f47e411...``, ``7472838a...`` and
``b20896be...``) before and after the base's core was fixed, as the grade's
and the derivative's settings give their own cores. r18's ``final.def`` is
``404dffce...`` and e6's ``d5ffbbb9...``.

A first attempt to build the layouts side by side with ``make -j3 all``
stopped: the makefiles are not written for parallel jobs (two jobs
synthesized the grade at once, and one rule found no rule for an ``.odb``
that another rule writes). ``make`` runs its stages one at a time.

c6 rebuilt synthesis and all five layouts from the committed files, and
its ``final.def`` files have the same SHA-256 as r18, e6, g10, ge13 and k7
(``404dffce...``, ``d5ffbbb9...``, ``4f47e411...``, ``7472838a...`` and
``b20896be...``). In the clean checkout the ``lock`` check found no locked
copy beside it and reported not applicable; the recorded runs compared the
lock and passed it. Nothing is open in any configuration, and no pending
list stands in ``tb/`` or ``signoff/``.
