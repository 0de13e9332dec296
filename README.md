# Alamosa-EXU

Alamosa-EXU is the fixed-point execution cluster of one core of a VLIW
baseband DSP. Each cycle it accepts a bundle of two decoded operations, reads
their operands from a 128 x 64-bit register file held in ten two-port
register-file macros, and executes one shift/branch operation (partitioned
64-bit adder, compare, branch, logic, a funnel shifter with exponent detect
and a running block exponent) and one complex multiply-accumulate operation
(eight 16x16 multipliers into four 40-bit lanes with eight accumulators). The
block is one flat level, `exu`, in ASAP7 at 983.04 MHz at the SS corner, and
in a 1105.92 MHz speed grade, `exu_1106`, with the same ports and outline.

![Placement of exu: ten macros in five face-to-face pairs on the south edge](doc/layout.png)

## Targets and results

This is release 1.1 of the block. Release 1.0 comes in two revisions with
the same ports, pipeline and floorplan: the base, which rounds MAC
write-back half up, and the convergent-rounding ECO revision, which rounds
half to even and is built from the base's routed database by a scripted
ECO. Release 1.1 adds the speed grade `exu_1106` at 1105.92 MHz, built from
the same RTL in the base's outline, and makes the hand-off constraints stand
alone.

The base figures are from the whole sign-off run r16 and the ECO figures
from e4 (see runs/). Both ended in SIGNOFF PASS, on the RTL of commit
c7fc351, the layout flow of commit 647a24c, the testbench of commit 9d0a3c0
and the ECO of commit 1c0ec03, and are recorded in commit 76639e7. The
release bars (`--release`) passed on both revisions in runs b1 and b2 on the
same layouts.

`make signoff` from a clean checkout of commit 427e394 (run c2) rebuilt the
base and the ECO revision bit for bit (the same `final.def` as r16 and e4)
and the grade bit for bit (the same as g3), gave SIGNOFF PASS on all three
and passed the project's own checks 4 of 4 on each, in 96 minutes; `make
views` then read back every view of all three (run v2, runs/release.rst and
runs/views.rst).

| target | specification | base (r16) | ECO revision (e4) |
|---|---|---|---|
| core_clk period at SS | 1.01725 ns | met | met |
| setup slack, func / shift at SS | >= 0 | +57.1 ps / +380.8 ps | +57.1 ps / +380.8 ps |
| setup slack, func at TT / FF | >= 0 | +326.9 ps / +360.3 ps | +327.4 ps / +360.0 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +17.4 / +11.9 / +7.6 ps | +17.4 / +12.0 / +7.0 ps |
| port-register clock skew | within 30 ps of the mean | 12.3 ps | 12.3 ps |
| clock latency and skew of core_clk at SS | | 250 ps, 33 ps | 250 ps, 33 ps |
| cells | at most 1.5 times the planned 60,000 | 29,029 synthesized, 36,606 placed | 29,113 synthesized, 36,650 placed |
| die area | at most 14,700 um2 | 14,671 um2 (168.75 x 86.94 um) | the same outline |
| cell area, utilization | 50% at start | 5,566 um2, 58.9% | 5,571 um2, 59.0% |
| SLVT share of cells (own check) | at most 28% | 0.9% | 0.9% |
| ECO cells added plus moved | at most 1% of 36,606 (366) | | 44 added, 0 moved |
| MACs per cycle (workload) | at least 7.9 | 8.0 | 8.0 |
| shift/branch ops per cycle (workload) | at least 0.98 | 1.0 | 1.0 |
| power, workload at TT | | 91.7 mW (macros 79.4 mW) | 91.7 mW (macros 79.4 mW) |
| static IR drop per rail | at most 3% | 2.02% VDD, 1.80% VSS | 2.02% VDD, 1.80% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 | 100%; 29 of 30 and 19 of 20 |
| signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 |

The grade's figures are from its whole sign-off run g3 (runs/grade.rst),
which ended in SIGNOFF PASS and is recorded in commit 368bb1b, on the same
RTL and testbench, the layout flow and settings of commit e7f9b26 and the
grade's limits (`signoff/exu_1106.limits.toml`). Its `frozen` check holds
the ports, pins, pin order and outline to the base's routed layout. The
release bars passed on the same layout (run b3).

| target | specification, grade | grade exu_1106 (g3) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| port budgets, ops / loads / stall and store / branch | 365 / 454 / 409 / 498 ps | met |
| setup slack, func / shift at SS | >= 0 | +44.5 ps / +450.2 ps |
| setup slack, func at TT / FF | >= 0 | +266.6 ps / +298.2 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +22.9 / +15.4 / +8.2 ps |
| port-register clock skew | within 30 ps of the mean | 22.8 ps (sign-off allows 45.2 ps, 5% of the period) |
| clock latency and skew of core_clk at SS | | 260 ps, 33 ps |
| ports, pins, pin order, outline | the base's | kept (`frozen`) |
| die area | at most 14,700 um2 | 14,671 um2, the base's outline |
| cells | at most 1.5 times the planned 60,000 | 29,273 synthesized, 36,778 placed |
| cell area, utilization | | 5,583 um2, 59.1% |
| SLVT share of cells (own check) | at most 28% | 1.1% |
| MACs and shift/branch ops per cycle | at least 7.9 and 0.98 | 8.0 and 1.0 |
| power, workload at TT | | 102.6 mW (macros 89.3 mW, leakage 1.34 mW) |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 |
| signal routing layers | M1 to M7 | M2 to M7 |
| spares within 20 um of each lane's write-back logic | | 49 to 58, every function and flops |

Short excerpts of the sign-off reports and of the project's own checks are
in `runs/signoff_excerpt.txt`, and the recorded figures in
`runs/signoff.csv`.

## Build and test

The test command, which CI runs, is:

    make check

It runs three lanes side by side: the testbench of each revision through
the sign-off command (`lock`, `design`, `bench`, `coverage` and `mutants`);
synthesis, the layout flow through placement, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed layout and the
floorplan and scan check of the base; and the same steps for the grade.

`make` rebuilds every result from the committed files: synthesis, the layout
of the base (`make layout`, about 5 minutes at 4 threads), the ECO revision
on it (`make eco`) and the grade (`make grade-layout`, in `build/exu_1106`).
`make signoff` signs off all three with the sign-off command and runs the
project's own checks on each layout (scan shift through every chain, a
four-state check that no control output is unknown after reset, clock
arrival at SS and FF, and the cell mix). `make views` writes the hand-off
views of all three to `build/views/` and reads each back, and `make
grade-classes` and `make grade-spares` give the tables of the grade's
record. `make loops`, `make loops-direct` and `make eco-report` give the
figures of the loop-closure and ECO records. Results go to `build/`, which
you can make a link to a cache folder.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with OpenROAD,
KLayout, ImageMagick, Verilator and Tcl with tcllib, and SymbiYosys for
`make mutant-proofs`. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` at run time.

## Status

The RTL is frozen (see the north-edge bit order in the interface
description), and both revisions and the grade are signed off. Closed in
release 1.1:

- The grade `exu_1106` closes at 904.22 ps with no RTL change. Its record
  gives the first run with the 1.0 flow unchanged, the worst path of each
  class on every run, the congestion maps and the repair margins that
  closed it (runs/grade.rst).
- The grade's spare cells stand by each lane's accumulators, the operand
  selects and the register port, with spare flops among them (design
  review, case U1).
- The hand-off SDCs stand alone: the reference pin of every port delay is
  written out, and the read-back times each mode without the sign-off's
  helper file within 0.1 ps of the sign-off (case U2, runs/views.rst).
- The DRC windows were drawn further, to 40 draws of each layout (seeds
  default and 1 to 39), with 0 violations and no marker outside the stock
  classes in any draw. The draws reached 147 of the 153 windows on each 1.0
  layout and 143 on the grade, and the mapping script is kept (case U3,
  runs/drc.rst; recorded in commit dec98b9).

Closed in release 1.0:

- The locked limits (planned size 60,000 cells, die area at most
  14,700 um2) are the project's, and every sign-off passes them.
- The loop-closure record gives each loop's placed slack before and after
  its restructuring, and the direct form's workload trace equals the frozen
  RTL's (runs/loop_closure.rst).
- The ECO revision is built from the routed base by `make eco` and signed
  off against a [frozen] table with 44 cells added and none moved
  (runs/eco.rst).
- A reset shorter than three clock edges could let the register port serve
  a request left from power-up. The specification now requires three edges
  and the testbench checks it (design review, case T1).

Open or not done:

- DRC: each sign-off run checks 36 of the die's 153 windows, and `--seed`
  draws others. After 40 draws of each layout, six windows of each 1.0
  layout (0,0 1,0 3,0 15,1 0,8 16,8, as column,row) and ten of the grade
  (those and 5,0 1,1 7,1 15,7) were never checked by the sign-off's DRC:
  the die's corners and the macro row. A draw cannot be pointed at a
  window (runs/drc.rst).
- Two mutants survive the bench in every configuration (runs/mutants.rst).
  Mutant 23, a MAC write at edge 8 that an adder result no longer cancels,
  can only show under a program that breaks program rule 2; a property
  proof shows that the RTL never reaches the state in which it differs when
  the rule is kept (`make mutant-proofs`). The step from that property to
  equal ports rests on reading the mutated netlist. Mutant 97, the
  accumulator sets swapped, cannot be seen at any output, but the
  equivalence check gave no answer in four setups, so it stays listed
  without a proof.
- The handed-off `exu.spef` is the layout flow's extraction. Timed on it,
  the worst setup slack at SS reads up to 13.6 ps below the sign-off's,
  which extracts the layout itself (runs/views.rst).
- Leakage recovery by an RVT swap after routing is not done (leakage is
  1.3 mW of 91.7 mW in the base and 1.34 mW of 102.6 mW in the grade).
- The 1.0 layouts keep their spares in the rounding ECO room. The ECO of
  release 1.0 used no spare cell, because none of a needed function lay
  within 20 um of its new cells.
- Every class of the grade between registers loses 40 to 55 ps to the
  clock after the tree, most of it the 5% derate on about 260 ps of
  insertion delay. The clock tree was not reworked for the grade.
- The RTL's write-latency assertions fire when a run starts from a random
  state before reset has acted. The sign-off bench starts from its default
  state, and the gate-level runs from random states pass.
- The direct form of the loops was placed only, not routed, and is not
  proved equivalent to the frozen RTL.
- `MULTIPLIERS` = 4 is not built; the rule for such a build is in the
  specification.
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The macro has a typical view only, so its timing and the power and IR
  figures rest on that view and carry a 10% derate on its delays.

## Documents

- [Specification](doc/specification.rst): behaviour, pipeline, floorplan, derived sizes and the two revisions
- [Interface](doc/interface.rst): ports, register map, north-edge bit order and the outcome where requests meet
- [Integration notes](doc/integration.rst): pins, clocks, budgets, resets, scan, supplies and views for chip integration
- [Design review](doc/design_review.rst): failing cases and the test that covers each
- [Runs](runs/README.rst): the table of runs, the grade, loop-closure, ECO, DRC and release records
- [Tools](tools/README.rst): the tools, their versions and which step each runs
