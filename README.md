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

The figures are from the whole sign-off run r14 (see runs/), which gave
SIGNOFF PASS on the RTL of commit c7fc351 and the flow of commit 647a24c,
unless the last column says otherwise. r13, the run before it on the same
layout, gave the same figures.

| target | specification | measured | source |
|---|---|---|---|
| core_clk period at SS | 1.01725 ns | 1.01725 ns | r14 |
| setup slack, func / shift at SS | >= 0 | +57.1 ps / +380.8 ps | r14 |
| setup slack, func at TT / FF | >= 0 | +326.9 ps / +360.3 ps | r14 |
| hold slack, func and shift at SS / TT / FF | >= 0 | +17.4 / +11.9 / +7.6 ps | r14 |
| port-register clock skew | within 30 ps of the mean | 12.3 ps | r14 |
| clock latency and skew of core_clk at SS | | 250 ps, 33 ps | r14 |
| macro clock lead at SS / FF | about 50 / 30 ps | 50.7 / 28.9 ps | r14 |
| cells | about 50,000 (estimate) | 29,029 synthesized, 36,606 placed | r14 |
| cell area, utilization | 50% at start | 5,566 um2, 58.9% final | r14 |
| core size | near 2:1 | 164.4 x 82.6 um | r14 |
| SLVT share of cells | at most 28% | 0.9% | r14, own check |
| MACs per cycle (workload) | at least 7.9 | 8.0 | bench |
| shift/branch ops per cycle (workload) | at least 0.98 | 1.0 | bench |
| power, workload at TT | | 91.8 mW (macros 79.4 mW) | r14 |
| static IR drop per rail | at most 3% | 2.02% VDD, 1.80% VSS | r14 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | r14 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 | bench runs |
| signal routing layers | M1 to M7 | M2 to M7 used | r14 |

Short excerpts of the sign-off report and of the project's own checks are in
`runs/signoff_excerpt.txt`, and the recorded figures in `runs/signoff.csv`.

## Build and test

The test command, which CI runs, is:

    make check

It runs the testbench through the sign-off command (`lock`, `design`,
`bench`, `coverage` and `mutants`), synthesis, the layout flow through
placement, the equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan check. `make`
rebuilds every result from the committed files, `make layout` takes the block
to GDS (about 5 minutes at 4 threads), and `make signoff` runs the whole
sign-off and the project's own checks (scan shift through every chain, a
four-state check that no control output is unknown after reset, clock
arrival at SS and FF, and the cell mix). `make loops` reports the slack of
the adder and accumulate loops. Results go to `build/`, which you can make a
link to a cache folder.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with OpenROAD,
KLayout, ImageMagick, Verilator and Tcl with tcllib. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7` at run time.

## Status

The RTL is frozen (see the north-edge bit order in the interface
description). The base revision is signed off: the whole sign-off run r14
ended in SIGNOFF PASS (28 checks passed, five not applicable), and the
project's own checks passed 4 of 4. `signoff/pending` holds one row of the
project's own: the locked planned size of 100,000 cells is twice the
statement of work's estimate of about 50,000, which the size check passes
under either figure.

Open or not done:

- The convergent-rounding ECO revision is not started.
- Leakage recovery by an RVT swap after routing is not done (leakage is
  1.3 mW of 91.8 mW).
- Two mutants survive (runs/mutants.rst): an inverted accumulator-set select,
  which no output can show, and a cancellation compare of a MAC write whose
  effect an exhaustive search of bundle mixes found unobservable, not proved.
- The RTL's write-latency assertions fire when a run starts from a random
  state before reset has acted. The sign-off bench starts from its default
  state and is not affected.
- `MULTIPLIERS` = 4 is not built; the rule for such a build is in the
  specification.
- Flat timing across a hierarchy does not apply: the block is one flat level.
- The macro has a typical view only, so its timing and the power and IR
  figures rest on that view and carry a 10% derate on its delays.

## Documents

- [Specification](doc/specification.rst): behaviour, pipeline, floorplan and derived sizes
- [Interface](doc/interface.rst): ports, register map, north-edge bit order and the outcome where requests meet
- [Design review](doc/design_review.rst): failing cases and the test that covers each
- [Runs](runs/README.rst): the table of runs, the loop-closure record and the run records
