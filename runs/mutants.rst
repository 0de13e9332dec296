Mutants and coverage
====================

The sign-off command's mutant check plants one mutant at a time in the RTL
and runs the ten runs of the testbench against it. The first draws left four
survivors (run m1, 28 of 30 caught over all modules and 18 of 20 in control
logic, both above the bars), and the testbench then gained cases for each
survivor that the ports can show (run m2). The numbers in this table are
those of that earlier draw.

=======  ======================================================  ==============  =================================
mutant   change                                                  m1              m2
=======  ======================================================  ==============  =================================
23       a MAC write waiting for its second edge is not          survived        survived, not seen at the ports
         cancelled by a newer load to its register
29       one address bit of odd-bank queue entry 14 stuck in     survived        caught by ``+test=order``
         its cancellation compare
98       the MAC accumulator-set select inverted for every       survived        survived, not seen at the ports
         operation
109      ``cfg_rdata`` not cleared when the acknowledge falls    survived        caught by ``+test=ports``
=======  ======================================================  ==============  =================================

Coverage of the RTL's lines and branches is 100% over the ten runs. Both
checks run in CI from this point.

Survivors of the current draw
-----------------------------

The whole sign-off run ``build/signoff-full`` catches 29 of 30 mutants over
all modules and 19 of 20 in control logic (96.7% and 95%, against bars of
85% and 70%), and covers 429 of 429 lines and 137 of 137 branches. Two
mutants survive. Each was located in the run's mutated netlist
(``mutants/mutated.v``), where the select bit of the mutant drives exactly
one gate, and each is written again as a patch of the RTL in
``tests/mutants/``.

======  ==========================================================  ==================================  ============================
mutant  change, as the report gives it                              gate in the mutated netlist         patch
======  ==========================================================  ==================================  ============================
23      ``rtl/exu_wsteer.sv:123``: ``'visible[source] ==            the compare of ``sb3_register_q``   ``mac_write_kept_past_add``
        register' stuck at 0, in the logic of                       with the register of MAC stage 7,
        u_wsteer.mac_next_valid``                                   ANDed with ``fresh_valid[ADD]``
97      ``rtl/exu_intake.sv:265``: ``u_intake.mac_set inverted``    the output of the ``mac_set`` flop  ``mac_set_inverted``
                                                                    before ``set3``
======  ==========================================================  ==================================  ============================

Mutant 23 of this draw is not the load compare that the earlier draw's
mutant 23 changed. It removes the adder source from the cancellation of a
MAC write that waits at stage 7 for edge 8. With the mutant, an adder-class
result to the same register that becomes visible in cycle 7 no longer
cancels the write, which then lands at edge 8 over the newer value.

Mutant 97 swaps the two accumulator sets of every lane for every operation.

Why no test can kill them
~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 23 needs an adder result from the bundle accepted four edges after
the MAC's bundle. The intake gives a MAC write edge 8 only when edge 7 of its
bank is already taken. In cycle 1 of the MAC's bundle, the stall for edge 2
places a worst-case bundle at edge 1 and another at edge 2, and the second
one's shift/branch window (edges 7 to 9) is then full. ``op_stall`` therefore
refuses edge 2 unless it already refuses edge 1, and at most three bundles
are accepted at edges 1 to 4. The adder operation is then at most the third
bundle after the MAC, and program rule 2 forbids it to write the MAC's
register. A program that breaks rule 2 does show the mutant, because the
stale write-back then reaches the register file at edge 8.

Mutant 97 is not seen by any input sequence, legal or not. The two sets of a
lane are built alike and both reset to zero, no port or register-port
address reads a set by its number, and the sticky flags do not depend on
the set. From reset the mutant holds in set 1 what the RTL holds in set 0 and
the other way round, so every output is the same.

Neither survivor can therefore be killed by a bench run, and no run was
added to the testbench.

Proofs
~~~~~~

You run every case with::

    make mutant-proofs

Each equivalence case copies the RTL, applies the case's patches to the
copy, synthesizes it, and compares it with the RTL from a reset of both
domains (held six ticks), with both clocks, ``scan_en`` held at 0, and the
registers without a reset powering up alike in both designs. A case passes
only on its expected answer, so the cases that expect a difference pass when
the equivalence check finds one. The candidate for mutant 97 also swaps the
names of the two sets in ``exu_acc_lane`` and ``exu_mac_slot``
(``accumulator_sets_renamed.patch``). That patch changes no logic, and lets
the check pair registers that hold the same values.

For mutant 23 the comparison needs rule 2, which the equivalence check cannot
assume. ``tests/mutants/exu_rule2_top.sv`` puts the cluster behind a filter
that drops a slot-0 operation writing a register that a MAC write-back of
one of the last three accepted bundles writes. Every program that keeps rule
2 passes the filter unchanged. Because the equivalence search gave no answer
behind the filter, SymbiYosys with ABC's PDR engine stands in with a
property proof (``tests/mutants/overtake.sby``). It claims that behind the filter the RTL
never holds a MAC write at stage 7 that waits for edge 8 while an adder
result to its register becomes visible. That is the only state in which the
mutant computes a different next state, so from a common reset the mutant
and the RTL then step alike. The property is checked on the RTL with its
macro and clock-gate models, both clocks free, ``core_rst_n`` low for the
first six core edges, ``scan_en`` at 0, and any power-up state. The RTL's own
assertions are left out of this model, because it would check them before
the reset has acted.

Two reach tasks guard the proof against a model that is too narrow. Each
claims that a state that the program rules allow never occurs, and must be
refuted: a MAC write waiting for edge 8 beside an adder result to another
register, and an adder result to the MAC's register from the fourth bundle
after it while the write is due at edge 7.

=================================  ============================  =========================================  ========
case                               claim                         result                                     wall
=================================  ============================  =========================================  ========
``overtake``, task filtered        mutant 23's state is never    proved, PDR, output proved in frame 21     128 s
                                   reached behind the filter     (1016 latches, 936 inputs)
``overtake``, task unfiltered      the same without the filter   refuted at step 37, as expected            30 s
``overtake``, late_beside_adder    reach case                    refuted at step 45, as expected            373 s
``overtake``, adder_beside_due     reach case                    refuted at step 33, as expected            182 s
``mac_write_kept_past_add_``       mutant 23 equal to the RTL    not equivalent, as expected                145 s
``unfiltered``                     without the filter
``next_multiply_on_cmac``          mutant 108, killed by         not equivalent, as expected                46 s
                                   ``+test=bypass``
``sb3_write_lost``                 mutant 99, killed by          not equivalent behind the filter,          42 s
                                   ``+test=bypass``              as expected
``mac_set_inverted``               mutant 97 equal to the RTL    undecided, no relation between the         1,311 s
                                                                 registers found (budget 1,800 s)
``mac_write_kept_past_add``        mutant 23 equal to the RTL    undecided, no relation found (budget       1,335 s
                                   behind the filter             1,800 s)
(no case)                          the RTL equal to its own      equivalent                                 13 s
                                   synthesized netlist
=================================  ============================  =========================================  ========

The figures come from ``make mutant-proofs``
and its case targets, in ``build/mutants-proof/<case>/``. The undecided case
of mutant 23 is not in the default list. You run it alone as the target
``build/mutants-proof/mac_write_kept_past_add/passed``. The last row is
``tclsh tools/reset_equivalence.tcl`` run by hand on the unmutated RTL's
netlist (``build/mutants-proof/unmutated``), and shows that the setup itself
closes. The filtered task
ends with these lines::

    engine_0: Proved output 0 in frame 21.
    engine_0: Property proved.  Time =   105.76 sec
    summary: engine_0 (abc pdr) returned PASS

The longest run for mutant 97 (budget 4,800 s on three threads, kept in
``build/mutants-proof/mac_set_inverted-4800s``) gave up its search at
3,187 s. Its report lists 629 compare points that differ when registers are
paired by name or behaviour, names the write-back data register of MAC stage
7 and the set register of cycle 6 as suspects, and finds no run in which the
designs differ. The undecided run for mutant 23 behind the filter reports
that some of its runs made paired registers differ with no port showing it,
and gives no trace. The property proof covers every run from a reset behind
the filter. The last lines of these logs are kept with the tool notes.

An earlier form of the property, which claimed that an adder result to the
MAC's register from the fourth bundle after it never meets the write at stage
8, was proved as well (frame 19, run ``build/mutants-proof/overtake-first-run``).
A bundle four after a MAC written at edge 8 is therefore accepted at edge 6 at
the earliest, as the earlier search of bundle mixes had found.

Outcome
~~~~~~~

Mutant 23 is settled by the property proof, under rule 2, in the functional
mode, from a reset. The step from the property to equal ports rests on the
reading of the mutated netlist above, not on a tool.

Mutant 97 stays listed as a survivor. The equivalence check was run in four
setups and gave no answer in any of them: on the sign-off's own mutated
netlist with the select fixed (``build/mutants-proof/try97``, given up at
1,420 s of 1,800 s), on the patched RTL (``p97``, 1,378 s), with the sets
renamed (``p97r``, 1,314 s), and with ``scan_en`` also held at 0
(``mac_set_inverted``, 1,311 s of 1,800 s, and 3,190 s of 4,800 s). It found
no run in which the designs differ either. Its report names the write-back
data registers of the write stage and the set register of cycle 6, whose
values differ between the designs while no operation uses them, so the
relation that a proof needs holds only under the valid bits, and the search
does not find such a relation. The same setup proves the unmutated RTL
against its own netlist in 13 s. No bounded check stands in for the missing
proof.
