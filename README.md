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

This is release 1.2 of the block. Release 1.0 comes in two revisions with
the same ports, pipeline and floorplan: the base, which rounds MAC
write-back half up, and the convergent-rounding ECO revision, which rounds
half to even and is built from the base's routed database by a scripted
ECO. Release 1.1 adds the speed grade `exu_1106` at 1105.92 MHz, built from
the same RTL in the base's outline, and makes the hand-off constraints stand
alone. Release 1.2 adds the grade's convergent-rounding revision
`exu_1106_eco`, built on the grade's routed layout and spare cells. It was
to be a metal-only change, but the grade's spares cannot build it, so it
adds new cells and its two base-layer items stay open (see Status).

The base figures are from the whole sign-off run r16 and the ECO figures
from e4 (see runs/). Both ended in SIGNOFF PASS, on the RTL of commit
c7fc351, the layout flow of commit 647a24c, the testbench of commit 9d0a3c0
and the ECO of commit 1c0ec03, and are recorded in commit 76639e7. The
release bars (`--release`) passed on both revisions in runs b1 and b2 on the
same layouts.

`make signoff` from a clean checkout of commit df6da74 (run c3) rebuilt all
four layouts bit for bit: the base, the ECO revision and the grade with the
same `final.def` as r16, e4 and g3, and the grade's ECO revision with the
same as ge7. It gave SIGNOFF PASS on the base (29 checks) and the ECO
revision (30), SIGNOFF OPEN on the grade's ECO revision (28 passed, the two
pending items open), and passed the project's own checks 4 of 4 on each
layout, in 139 minutes. The grade failed only its record check there,
because its new shift constraints change three recorded exception figures;
run g5 signed it off again (SIGNOFF PASS, 29 checks) and recorded them in
commit e5d7723. `make views` then read back every view of all four within
0.1 ps of the sign-off (run v3, runs/release.rst and runs/views.rst).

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
| setup slack, func / shift at SS | >= 0 | +44.5 ps / +337.2 ps (g4 and g5: shift bounds crossings to 904.22 ps; +450.2 ps in g3 under the base's 1017.25 ps) |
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

The grade's ECO revision's figures are from its whole sign-off run ge7
(runs/grade_eco.rst), recorded in commit df6da74, on the flow of
commit c92660a. It ended in SIGNOFF OPEN: every check passed but the two
base-layer items, which stand in `signoff/pending`. Under the release bars
(run b4) those two items fail and the other 28 checks pass. Its `frozen` check holds
the ports, pins, pin order, outline and clock tree to the grade's routed
layout, and shows which layers kept their wires and vias.

| target | specification, grade | grade ECO revision exu_1106_eco (ge7) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| setup slack, func at SS / TT / FF | >= 0 | +18.5 ps / +265.8 ps / +302.3 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +22.9 / +15.8 / +8.2 ps |
| rounding paths, worst setup at SS, lanes 0 to 3 (flow) | >= 0 | +25.0 / +7.9 / +21.7 / +13.8 ps (grade: +67.3 / +66.5 / +78.9 / +107.2) |
| base layers (`frozen`), metal-only | every cell kept, fill and taps too | not met: 98 cells added (22 spare gates used in metal) |
| cells added, removed, resized or moved (goal) | 0 | 98 added, 0 removed, 0 resized, 0 moved |
| layers left as they were (`frozen`) | | V7, M8, V8, M9 (the grid above M7); M1 to M7 and V1 to V6 changed |
| ports, pins, pin order, outline, clock tree | the grade's | kept (`frozen`) |
| nets routed again | only those that changed | 311 listed, 294 with new wiring, every other wire held |
| equivalence to the patched RTL and its synthesis | proved | `equiv` and `rtl` pass |
| power, workload at TT | | 102.6 mW |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations in 28 draws (28 of the 29 windows of changed wiring), LVS pass |
| own checks | | 4 of 4 |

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
floorplan and scan check of the base; and the same steps for the grade,
with the synthesis of the rounding patch onto the grade's spare functions.

`make` rebuilds every result from the committed files: synthesis, the layout
of the base (`make layout`, about 5 minutes at 4 threads), the ECO revision
on it (`make eco`), the grade (`make grade-layout`, in `build/exu_1106`) and
the grade's ECO revision on it (`make grade-eco`, in `build/exu_1106/eco`).
`make signoff` signs off all four with the sign-off command and runs the
project's own checks on each layout (scan shift through every chain, a
four-state check that no control output is unknown after reset, clock
arrival at SS and FF, and the cell mix). `make views` writes the hand-off
views of all four to `build/views/` and reads each back, and `make
grade-classes` and `make grade-spares` give the tables of the grade's
record. `make grade-eco-count`, `grade-eco-report`, `grade-eco-wiring`,
`grade-eco-picture` and `grade-scan-join` give those of the grade's ECO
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
description), and both revisions and the grade are signed off. The grade's
ECO revision ends in SIGNOFF OPEN with two items open. Closed in release
1.2:

- The grade's spares were counted against the convergent-rounding patch,
  synthesized onto the spare functions, before any ECO run. The eight set
  decisions need 120 input joins, and the 95 spare gates of the die give at
  most 99, so no metal-only change on these spares can build it (design
  review, case W1; runs/grade_eco.rst).
- `make grade-eco` builds the grade's ECO revision from the grade's routed
  layout by a scripted stage: the patch on the spare functions, each gate
  given the nearest free spare by a stated rule, the changed nets routed
  alone with every other wire held, and new cells only where no spare lies
  within 6 um. Three metal-only attempts (ge1 to ge3) stopped at the
  assignment as the count foretold. The revision (ge6, signed off as ge7)
  uses 22 spare gates and adds 98 cells, passes 27 checks with setup
  +18.5 ps and hold +8.2 ps, and its `frozen` check keeps ports, pins, pin
  order, outline, clock tree and the layers V7, M8, V8 and M9.
- The stage can join a spare flop to the nearest scan chain in metal, shown
  on a scratch copy with the scan shift simulation through the changed
  chain (case W2).
- A committed picture marks the used and free spares, the new cells and the
  changed nets (case W3, `doc/exu_1106_eco_layout.png`), and the record
  gives the fresh global-route overflow and the free tracks around every
  changed cell before and after (case W4).
- The grade bounds its shift-mode crossings and resets to its own period
  (case W5, `constraints/exu_1106_shift.sdc`); its layout is unchanged.

Closed in release 1.1:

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

- The grade's ECO revision is not a metal-only change: `frozen` base_layers
  and the goal of no cell added both fail, and stand in `signoff/pending`.
  The spares cannot build the rounding (see above), so 98 cells are added
  beside 22 spare gates, with 1,204 fill cells cleared under them. A
  metal-only revision needs a spare mix set by the count in
  runs/grade_eco.rst, in a new placement of the grade.
- The rounding paths are now the grade's ECO revision's worst at SS
  (+18.5 ps at sign-off, against +44.5 ps elsewhere).
- DRC of the grade's ECO revision: its changed wiring lies in 29 windows,
  and 28 draws (default and 27 seeds) reached 28 of them with 0 violations.
  Window 15,7 was never drawn; the draws stopped at 28, short of the 40 at
  which they would end, when the release had to land (runs/drc.rst).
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
