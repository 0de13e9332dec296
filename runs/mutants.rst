Mutants and coverage
====================

The sign-off command's mutant draw over the RTL first left four survivors
against the ten runs of the testbench (run m1, 28 of 30 caught over all
modules and 18 of 20 in control logic, both above the bars). The testbench
then gained cases for each survivor that the ports can show (run m2).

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

Mutant 98 swaps the two accumulator sets of every lane for every operation.
The sets are handled alike, both reset to zero, and no register reads them
directly, so from reset the mutated design holds the same values under the
other set's name, and every output is the same.

Mutant 23 leaves a MAC write-back at its second write edge (edge 8 after
acceptance) live after a newer load to the same register has become visible.
Under the stall rule a write-back lands at edge 8 at the latest, and the first
bundle allowed to read its register reads in cycle 8, so only a load captured
at edge 6 can overtake it. That load is written at edge 9 or later, after the
stale write, and reads from cycle 8 on return the load. The stale value
therefore never reaches an output. This rests on an exhaustive search of
bundle mixes up to four bundles ahead, not on a proof, and the ``order`` run
keeps the cases as positive tests.

Coverage of the RTL's lines and branches is 100% over the ten runs. Both
checks run in CI from this point.

=====  ==================  ==================  ========
run    caught, all         caught, control     coverage
=====  ==================  ==================  ========
m1     28 of 30            18 of 20            100%
m2     29 of 30            19 of 20            100%
=====  ==================  ==================  ========
