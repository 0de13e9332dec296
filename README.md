# Alamosa-EXU

Alamosa-EXU is the fixed-point execution cluster of one core of a VLIW
baseband DSP. Each cycle it accepts a bundle of two decoded operations, reads
their operands from a 128 x 64-bit register file held in ten two-port
register-file macros, and executes one shift/branch operation (partitioned
64-bit adder, compare, branch, logic, a funnel shifter with exponent detect
and a running block exponent) and one complex multiply-accumulate operation
(eight 16x16 multipliers into four 40-bit lanes with eight accumulators). The
block is one flat level, `exu`, in ASAP7 at 983.04 MHz at the SS corner, in
a 1105.92 MHz speed grade, `exu_1106`, with the same ports and outline, and
in a compact derivative, `exu_compact`, the base in a die 15% smaller.

![Placement of exu: ten macros in five face-to-face pairs on the south edge](doc/layout.png)

## Targets and results

This is release 1.4 of the block. Release 1.0 comes in two revisions with
the same ports, pipeline and floorplan: the base, which rounds MAC
write-back half up, and the convergent-rounding ECO revision, which rounds
half to even and is built from the base's routed database by a scripted
ECO. Release 1.1 adds the speed grade `exu_1106` at 1105.92 MHz, built from
the same RTL in the base's outline. Release 1.2 adds the grade's
convergent-rounding revision `exu_1106_eco`, and release 1.3 places the
grade again with its spares planned for that change and builds the change
as a metal-only ECO on them. Release 1.4 adds the compact derivative
`exu_compact`: the base's netlist, constraints, ports and pin order at
983.04 MHz in a die of 12,466 um2 (158.112 x 78.84 um), 15.0% below the
base's, because the block is instanced sixteen times in the parent.

The derivative departs from the specification's 50% starting utilization
by design: no outline within its 12,500 um2 can keep it, and it starts at
59.3% (the derivation is in the specification, "Floorplan of the compact
derivative"). The base keeps the 50% start and its outline.

The layouts of releases 1.1 and 1.2 (grade g3 and its all-layer ECO
revision ge7) rebuild from commit b220b7d. `make` builds the base (r16),
its ECO revision (e4), the grade (g7), its metal-only revision (ge11) and
the derivative (k6).

The base figures are from the whole sign-off run r16 and the ECO figures
from e4 (see runs/). Both ended in SIGNOFF PASS, on the RTL of commit
c7fc351, the layout flow of commit 647a24c, the testbench of commit 9d0a3c0
and the ECO of commit 1c0ec03, and are recorded in commit 76639e7. The
release bars (`--release`) passed on both revisions in runs b1 and b2 on the
same layouts.

`make signoff` from a clean checkout of commit c4594b5 (run c5) rebuilt all
five layouts bit for bit: the base and the ECO revision with the same
`final.def` as r16 and e4, the grade and its ECO revision with the same as
g7 and ge11, and the derivative with the same as k6. It gave SIGNOFF PASS on
all five (28, 29, 29, 29 and 29 checks), passed the project's own checks 4
of 4 on each layout and the derivative's floorplan check, and compared the
grade ECO's workload trace, in 71 minutes. In that checkout the `lock`
check had no locked copy of the limits to compare with and reported not
applicable; the runs in the working tree (b7 among them) passed it. The
commits after c4594b5 change documents and records only (the tree of the
release equals it in every other file). `make views` read back every view
of all four earlier configurations within 0.1 ps of the sign-off (run v4),
and the derivative's in run v5 (runs/release.rst and runs/views.rst).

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

The grade's figures are from its whole sign-off run g7 (runs/grade.rst),
which ended in SIGNOFF PASS and is recorded in commit 356bbb5, on the same
RTL and testbench, the layout flow and settings of commit 9b23705 and the
grade's limits (`signoff/exu_1106.limits.toml`). Its `frozen` check holds
the ports, pins, pin order and outline to the base's routed layout. The
release bars passed on the same layout (run b5).

| target | specification, grade | grade exu_1106 (g7) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| port budgets, ops / loads / stall and store / branch | 365 / 454 / 409 / 498 ps | met |
| setup slack, func / shift at SS | >= 0 | +41.5 ps / +340.7 ps |
| setup slack, func at TT / FF | >= 0 | +262.5 ps / +299.9 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +21.3 / +13.0 / +7.6 ps |
| port-register clock skew | within 30 ps of the mean | 17.2 ps (sign-off allows 45.2 ps, 5% of the period) |
| clock latency and skew of core_clk at SS | | 260 ps, 30 ps |
| ports, pins, pin order, outline | the base's | kept (`frozen`) |
| die area | at most 14,700 um2 | 14,671 um2, the base's outline |
| cells | at most 1.5 times the planned 60,000 | 29,273 synthesized, 37,081 placed |
| cell area, utilization | | 5,594 um2, 59.1% |
| SLVT share of cells (own check) | at most 28% | 2.7% |
| spares for the rounding change (count) | every function and the joins, in each lane's own group | 45 gates a lane for 30, 55 joins for 34 |
| MACs and shift/branch ops per cycle | at least 7.9 and 0.98 | 8.0 and 1.0 |
| power, workload at TT | | 102.6 mW (macros 89.3 mW, leakage 1.35 mW) |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 |
| signal routing layers | M1 to M7 | M2 to M7 |

The grade's ECO revision's figures are from its whole sign-off run ge11
(runs/grade_eco.rst), recorded in commit 356bbb5, on the flow of commit
b8291ce. It ended in SIGNOFF PASS, and the release bars passed on the same
layout (run b6). Its `frozen` check holds the ports, pins, pin order,
outline and clock tree to the grade's routed layout, keeps its base layers
(every cell, fill and taps included, with its master, place and
orientation) and shows which layers kept their wires and vias.

| target | specification, grade | grade ECO revision exu_1106_eco (ge11) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| setup slack, func / shift at SS | >= 0 | +41.5 ps / +340.7 ps |
| setup slack, func at TT / FF | >= 0 | +263.0 ps / +300.3 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +21.4 / +13.0 / +7.6 ps |
| rounding paths, worst setup at SS, lanes 0 to 3 (flow) | >= 0 | +59.6 / +47.1 / +56.3 / +55.4 ps (grade: +75.8 / +67.4 / +67.4 / +111.3) |
| base layers (`frozen`), metal-only | every cell kept, fill and taps too | kept: 120 spare gates wired in metal |
| cells added, removed, resized or moved (goal) | 0 | 0, 0, 0, 0 |
| ECO cells added plus moved | at most 1% of 37,081 (370) | 0 |
| layers left as they were (`frozen`) | | V6, M7, V7, M8, V8, M9 |
| masks changed (GDS compared layer by layer) | metal and vias only | V1 to V5 and M2 to M6; M1 and every base layer unchanged |
| ports, pins, pin order, outline, clock tree | the grade's | kept (`frozen`) |
| nets routed again | only those that changed | 264, every other wire held |
| equivalence to the patched RTL and its synthesis | proved | `equiv` and `rtl` pass |
| workload trace against the 983.04 MHz ECO revision's netlist | equal | equal edge for edge (run t2) |
| power, workload at TT | | 102.7 mW |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations in 26 draws, which reached all 21 windows of changed wiring; LVS pass |
| own checks | | 4 of 4 |

The derivative's figures are from its whole sign-off run k6
(runs/compact.rst), which ended in SIGNOFF PASS and is recorded in commit
0bb7fa4, on the layout flow and settings of commit 40722eb and the
derivative's limits (`signoff/exu_compact.limits.toml`: the base's, with
the die at most 12,500 um2). Its `frozen` check holds the ports and pin
order to the base's routed layout. The release bars on the same layout are
run b7.

![Placement of exu_compact at the scale of the base's picture, spare groups framed](doc/exu_compact_layout.png)

| target | specification, derivative | base (r16) | derivative exu_compact (k6) |
|---|---|---|---|
| die area | at most 12,500 um2, 1.9 to 2.1 to 1 | 14,671 um2 (168.75 x 86.94 um) | 12,466 um2 (158.112 x 78.84 um), 2.01 to 1 |
| core, utilization at the start / routed | the derivative's own start (59.3%) | 13,585 um2, 50.0% / 58.9% | 11,461 um2, 59.3% / 69.6% |
| core_clk period at SS | 1.01725 ns | met | met |
| setup slack, func / shift at SS | >= 0 | +57.1 ps / +380.8 ps | +48.9 ps / +436.1 ps |
| setup slack, func at TT / FF | >= 0 | +326.9 ps / +360.3 ps | +317.1 ps / +351.9 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +17.4 / +11.9 / +7.6 ps | +16.2 / +12.0 / +5.2 ps |
| port-register clock spread at SS | 5% of the period (50.9 ps) or 30 ps | 12.3 ps | 30.3 ps |
| clock latency and skew of core_clk at SS | | 250 ps, 33 ps | 247 ps, 42 ps |
| ports and pin order | the base's | | kept (`frozen`) |
| macro channels | | 10 um | 9 um |
| cells | at most 1.5 times the planned 60,000 | 29,029 synthesized, 36,606 placed | the same netlist, 36,479 placed |
| SLVT share of cells (own check) | at most 28% | 0.9% | 1.0% |
| spares for the rounding change (count) | every gate of the patch finds one | | 120 of 120 within 20 um, each in its lane's group |
| MACs and shift/branch ops per cycle | at least 7.9 and 0.98 | 8.0 and 1.0 | 8.0 and 1.0 |
| power, workload at TT | | 91.7 mW | 91.5 mW |
| static IR drop per rail | at most 3% | 2.02% VDD, 1.80% VSS | 2.19% VDD, 1.81% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| signal routing layers | M2 to M7 | M2 to M7 | M2 to M7 |
| own checks | | 4 of 4 | 4 of 4 |

Short excerpts of the sign-off reports and of the project's own checks are
in `runs/signoff_excerpt.txt`, and the recorded figures in
`runs/signoff.csv`.

## Build and test

The test command, which CI runs, is:

    make check

It runs three lanes side by side: the testbench of each revision through
the sign-off command (`lock`, `design`, `bench`, `coverage` and `mutants`)
and the comparison of the direct loop form's workload trace with the
recorded one (`make loops-trace`); synthesis, the layout flow through
placement, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan check of the base;
and the same steps for the grade, with the synthesis of the rounding patch
onto the grade's spare functions. The second lane also places the compact
derivative, proves its placed netlist equal to the RTL, runs its early
sign-off and its floorplan check with its own targets (`make
compact-place`, `compact-equiv-place`, `compact-early`,
`compact-floorplan-check`). On a clean checkout with an empty build folder
and an empty HOME, CI's run of `make check` passed 19 of 19 steps in 358
seconds (6 minutes).

`make` rebuilds every result from the committed files: synthesis, the layout
of the base (`make layout`, about 5 minutes at 4 threads), the ECO revision
on it (`make eco`), the grade (`make grade-layout`, in `build/exu_1106`) and
the grade's ECO revision on it (`make grade-eco`, in `build/exu_1106/eco`)
and the compact derivative (`make compact-layout`, in `build/exu_compact`).
`make signoff` signs off all five with the sign-off command, runs the
derivative's floorplan check, runs the
project's own checks on each layout (scan shift through every chain, a
four-state check that no control output is unknown after reset, clock
arrival at SS and FF, and the cell mix) and compares the grade ECO's
workload trace with the 983.04 MHz ECO revision's (`make grade-eco-trace`).
`make views` writes the hand-off views of all five to `build/views/` and
reads each back, and `make grade-classes` and `make grade-spares` give the
tables of the grade's record. `make grade-eco-count`, `grade-eco-report`,
`grade-eco-wiring`, `grade-eco-masks`, `grade-eco-route-probe`,
`grade-eco-picture` and `grade-scan-join` give those of the grade's ECO
record. `make compact-classes`, `compact-eco-count`, `compact-wiring` and
`compact-picture` give those of the derivative's record
(runs/compact.rst). `make loops`, `make loops-direct` and `make eco-report` give the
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
description), and all five configurations are signed off. Closed in release
1.4 (figures from k6, b7, c5, v5 and the DRC draws; commits 1c11c81 to
c4594b5 for the flow, records after it):

- The compact derivative `exu_compact` is signed off (k6, SIGNOFF PASS, 29
  checks; release bars b7, 30 checks, lock compared) in a die of
  12,466 um2, 15.0% below the base and under the specification's
  12,500 um2, at 2.01 to 1, with +48.9 ps of setup at SS and +5.2 ps of
  hold at FF. It was taken at the first outline: every candidate (k1 to
  k6, runs/compact.rst) kept it and changed the flow or the spares.
- The derivative departs from the 50% start by design (59.3%); its
  floorplan check runs with its own targets in `make check` and `make
  signoff`, and fails on an outline of aspect 2.5 with the same area
  (design review, cases D1 to D4).
- A flaw of the shared flow, found by the derivative's first sign-off (k1):
  setup repair could leave a scan-enable tile net carrying `scan_en`
  inverted, and flops moved onto it shifted in the functional mode. The
  move now skips such nets (case D5); every earlier layout rebuilds bit for
  bit under the fix (c5).
- The spare count and the ECO stage share one assignment
  (`flow/eco_assign.tcl`): the count runs the stage's own search without
  writing a layout and fails, naming the gate, where the stage would stop
  (on g7 at 15 um: lane 3's `_54_`), and passes at 20 um with ge11's mapping.
  `make compact-eco-count` passes on the derivative, every gate in its own
  lane's group within 18.3 um (case Y1).
- g7 and the derivative had 40 DRC draws each: 0 violations and no marker
  outside the stock classes; 143 of 153 windows of g7 and 124 of 128 of the
  derivative were drawn (case Y2, runs/drc.rst).
- The grade's 4 to 6 ps hold figure now names its source, the sign-off
  command's notes on closing; it was not measured here (case Y3).
- The derivative's views read back within 0.1 ps of its sign-off (v5).

Closed in release 1.3:

- The grade's spares are planned for the pending convergent rounding (the
  spare plan in the specification): each lane's group holds the patch's
  gates of each function plus half again, in SLVT at x2, placed by query
  between the lane's accumulator bits and the read path loads of their half
  bit. `make grade-eco-count` shows, before any ECO run, that each lane's own
  group covers the patch by function and in joins (55 joins for 34), and it
  fails on the release 1.2 grade (design review, case X1).
- The grade was laid out again (g7) with those spares and its own shift
  constraints in the layout flow (case X2), and signed off (SIGNOFF PASS,
  +41.5 ps setup, +7.6 ps hold at FF).
- The grade's rounding revision is a metal-only change (ge11, SIGNOFF PASS):
  120 spare gates wired in metal, no cell added, removed, resized or moved,
  264 nets routed again. The masks that change are V1 to V5 and M2 to M6; M1,
  every base layer and every layer from V6 up are the grade's. Its rounding
  paths keep 47 ps or more at SS, against +7.9 ps in release 1.2's all-layer
  revision. Four metal-only attempts are recorded (ge8 to ge11); two stopped
  at 15 um of reach on one first-level gate of lane 3.
- The recorded base workload trace is compared in `make check`, and the
  grade ECO's trace in `make signoff`; both fail on a changed trace (case X3).
- The DRC draws of the ECO's changed wiring ran, one seed and one output
  folder each, until every one of its 21 windows had been drawn: 26 draws
  (the default and seeds 1 to 25), 0 violations and no marker outside the
  stock classes (case X4, runs/drc.rst).
- The router's own incremental routing, run alone on a scratch copy of the
  ECO, moved one other net's wiring, so the ECO keeps every other net held as
  special wiring (case X5, `make grade-eco-route-probe`).
- The ECO picture now shows the die outline and the macros with the
  zoomed areas framed (`doc/exu_1106_eco_layout.png`).

Closed in release 1.2:

- The grade's spares were counted against the convergent-rounding patch
  before any ECO run, and the count showed that the grade's spares of that
  release could not build it in metal (case W1). The stage that builds the
  revision from the grade's routed layout, the scan join of a used spare
  flop (case W2), the ECO picture (case W3), the wiring checks (case W4) and
  the grade's own shift constraints (case W5) came with it. Its all-layer
  revision, which added 98 cells, is kept in runs/grade_eco.rst as the run
  that showed the shortfall.

Closed in release 1.1:

- The grade `exu_1106` closes at 904.22 ps with no RTL change (runs/grade.rst).
- The hand-off SDCs stand alone: the reference pin of every port delay is
  written out, and the read-back times each mode without the sign-off's
  helper file within 0.1 ps of the sign-off (case U2, runs/views.rst).
- The DRC windows were drawn further, to 40 draws of each 1.0 layout, with 0
  violations and no marker outside the stock classes (case U3, runs/drc.rst).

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

- The derivative's rounding revision is not built. Its spare count passes,
  but lane 2's budget (102 ps for set 0) is at the low end of what the
  grade's SLVT decisions took with their wires (93 to 106 ps), so that
  revision may miss setup in lane 2.
- The derivative's port registers lie up to 30.3 ps from the clock mean at
  SS (21.0 at TT, 15.3 at FF), against 12.3 ps in the base: within the
  sign-off's window (5% of the period, 50.9 ps), but not within 30 ps. The
  project's own clock check reports this window and does not fail on it;
  the sign-off's `clocks` check judges it. Bounding the tree builder's skew
  (`-max_skew 15`) did not change it.
- The derivative's hold slack at FF is +5.2 ps, 2.4 ps below the base's,
  on a scan shift path between two entries of one register bank.
- Repeated code: the patch's port mapping stands in both the 1.0 ECO and
  the shared spare assignment, and the supply grid's removal in three
  picture scripts. A change that shared them was taken back (1bf2bbe),
  because no clean rebuild on it fitted the session.

- One gate of lane 3 takes a spare of lane 2's group (13.4 um away); every
  lane group keeps 18 to 20 free gates for later changes.
- A fresh global route of the grade's ECO revision gave less overflow (758
  entries) than one of the grade (840), though only 264 of 39,169 nets
  differ, so these fresh routes vary by more than the change; neither is the
  routing that the layouts carry.
- Release 1.2's all-layer revision (ge7, 98 cells added) is no longer built
  by `make`; it and the release 1.1 grade rebuild from commit b220b7d.
- DRC: each sign-off run checks 36 of the die's 153 windows, and `--seed`
  draws others. After 40 draws of each 1.0 layout, six windows of each
  (0,0 1,0 3,0 15,1 0,8 16,8, as column,row) were never checked by the
  sign-off's DRC: the die's corners and the macro row. After 40 draws,
  ten windows of the grade g7 and four of the derivative were never drawn.
  A draw cannot be pointed at a window (runs/drc.rst).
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
  1.3 mW of 91.7 mW in the base and 1.35 mW of 102.6 mW in the grade).
- The 1.0 layouts keep their spares in the rounding ECO room. The ECO of
  release 1.0 used no spare cell, because none of a needed function lay
  within 20 um of its new cells.
- Every class of the grade between registers loses 40 to 60 ps to the
  clock after the tree, most of it the 5% derate on about 260 ps of
  insertion delay. The clock tree was not reworked for the grade.
- The metal-only revision changes 10 masks. Its changed nets are routed on
  M2 to M7 as the flow's, and no attempt was made to keep them below M6;
  M6 and V5 change on 16 nets.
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

- [Specification](doc/specification.rst): behaviour, pipeline, floorplan, derived sizes, the grade's spare plan and the revisions
- [Interface](doc/interface.rst): ports, register map, north-edge bit order and the outcome where requests meet
- [Integration notes](doc/integration.rst): pins, clocks, budgets, resets, scan, supplies, views, the masks of the grade's rounding revision and the compact derivative
- [Design review](doc/design_review.rst): failing cases and the test that covers each
- [Runs](runs/README.rst): the table of runs, the grade, the compact derivative, loop-closure, ECO, DRC and release records
- [Tools](tools/README.rst): the tools, their versions and which step each runs
