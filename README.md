# Alamosa-EXU

Alamosa-EXU is the fixed-point execution cluster of one core of a VLIW
baseband DSP. Each cycle it accepts a bundle of two decoded operations, reads
their operands from a 128 x 64-bit register file held in ten two-port
register-file macros, and executes one shift/branch operation (partitioned
64-bit adder, compare, branch, logic, a funnel shifter with exponent detect
and a running block exponent) and one complex multiply-accumulate operation
(eight 16x16 multipliers into four 40-bit lanes with eight accumulators). The
block is one flat level, `exu`, in ASAP7 at 983.04 MHz at the SS corner.

![Placement of exu: ten macros in five face-to-face pairs on the south edge](doc/layout.png)

## Targets and results

This is release 1.0 of the block. It comes in two revisions with the same
ports, pipeline and floorplan: the base, which rounds MAC write-back half up,
and the convergent-rounding ECO revision, which rounds half to even and is
built from the base's routed database by a scripted ECO. The base figures
are from the whole sign-off run r16 and the ECO figures from e4 (see
runs/). Both ended in SIGNOFF PASS, on the RTL of commit c7fc351, the
layout flow of commit 647a24c, the testbench of commit 9d0a3c0 and the ECO
of commit 1c0ec03, and are recorded in commit 76639e7. The release bars
(`--release`) passed on both revisions in runs b1 and b2 on the same
layouts. `make signoff` from a clean checkout of commit 720be0e (run c1)
rebuilt both layouts bit for bit, gave SIGNOFF PASS on both revisions and
passed the project's own checks 4 of 4 on each (runs/release.rst).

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

Short excerpts of both sign-off reports and of the project's own checks are
in `runs/signoff_excerpt.txt`, and the recorded figures in
`runs/signoff.csv`.

## Build and test

The test command, which CI runs, is:

    make check

It runs the testbench of each revision through the sign-off command
(`lock`, `design`, `bench`, `coverage` and `mutants`), synthesis, the layout
flow through placement, the equivalence of the placed netlist with the RTL,
the early sign-off on the placed layout and the floorplan and scan check.

`make` rebuilds every result from the committed files: synthesis, the layout
of the base (`make layout`, about 5 minutes at 4 threads) and the ECO
revision on it (`make eco`). `make signoff` signs off both revisions with
the sign-off command and runs the project's own checks on both layouts (scan
shift through every chain, a four-state check that no control output is
unknown after reset, clock arrival at SS and FF, and the cell mix). `make
views` writes the hand-off views of both revisions to `build/views/`, and
`make loops`, `make loops-direct` and `make eco-report` give the figures of
the loop-closure and ECO records. Results go to `build/`, which you can make
a link to a cache folder.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with OpenROAD,
KLayout, ImageMagick, Verilator and Tcl with tcllib, and SymbiYosys for
`make mutant-proofs`. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` at run time.

## Status

The RTL is frozen (see the north-edge bit order in the interface
description), and both revisions are signed off. Closed in this release:

- The locked limits (planned size 60,000 cells, die area at most
  14,700 um2) are the project's, and both sign-offs pass them.
- The loop-closure record gives each loop's placed slack before and after
  its restructuring, and the direct form's workload trace equals the frozen
  RTL's (runs/loop_closure.rst).
- The ECO revision is built from the routed base by `make eco` and signed
  off against a [frozen] table with 44 cells added and none moved
  (runs/eco.rst).
- A reset shorter than three clock edges could let the register port serve
  a request left from power-up. The specification now requires three edges
  and the testbench checks it (design review, case T1).
- The hand-off views build and read back for both revisions, and
  doc/integration.rst tells chip integration how to use the block.

Open or not done:

- DRC: each sign-off run checks 36 of the die's 153 windows. Thirteen
  draws checked 120 windows of the base and seven draws 108 of the ECO
  revision, including all ten that hold its new cells, with no violation.
  The other 33 windows, most of them in the macro row, were not checked
  (runs/drc.rst).
- Two mutants survive the bench in both revisions (runs/mutants.rst).
  Mutant 23, a MAC write at edge 8 that an adder result no longer cancels,
  can only show under a program that breaks program rule 2; a property
  proof shows that the RTL never reaches the state in which it differs when
  the rule is kept (`make mutant-proofs`). The step from that property to
  equal ports rests on reading the mutated netlist. Mutant 97, the
  accumulator sets swapped, cannot be seen at any output, but the
  equivalence check gave no answer in four setups, so it stays listed
  without a proof.
- Leakage recovery by an RVT swap after routing is not done (leakage is
  1.3 mW of 91.7 mW).
- The ECO used no spare cell: no spare of a needed function lay within
  20 um of the new cells, and the rounding logic sits next to the
  accumulators rather than in the room that the floorplan kept for it.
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
- [Runs](runs/README.rst): the table of runs, the loop-closure, ECO, DRC and release records
- [Tools](tools/README.rst): the tools, their versions and which step each runs
