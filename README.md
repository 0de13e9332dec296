# Alamosa-EXU

Alamosa-EXU is the fixed-point execution cluster of one core of a VLIW
baseband DSP. Each cycle it accepts a bundle of two decoded operations, reads
their operands from a 128 x 64-bit register file held in ten two-port
register-file macros, and executes one shift/branch operation (partitioned
64-bit adder, compare, branch, logic, a funnel shifter with exponent detect
and a running block exponent) and one complex multiply-accumulate operation
(eight 16x16 multipliers into four 40-bit lanes with eight accumulators). The
block is one flat level, `exu`, in ASAP7 at 983.04 MHz at the SS corner.

![Layout of exu after routing](doc/layout.png)

## Targets and results

Figures come from the commit named in the last column, or from the run of
that commit named there.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period at SS | 1.01725 ns | met at placement, WNS +42.1 ps, TNS 0 | layout flow, r03 in runs/ |
| setup at SS after routing (flow's own timing) | slack >= 0 | +47.9 ps | r05 |
| hold at FF after routing (flow's own timing) | slack >= 0 | +6.5 ps | r05 |
| sign-off timing, every mode and corner | slack >= 0 | not run yet | open |
| cells | about 50,000 (estimate) | 28,993 synthesized (MULTIPLIERS = 8) | r02 |
| cell area | | 6,742.5 um2 synthesized | r02 |
| core utilization at start | 50% | 50.0% | r03 |
| SLVT share of cells | at most 28% | 2.8% synthesized | r02 |
| MACs per cycle (workload) | at least 7.9 | 8.0 | bench, workload run |
| shift/branch ops per cycle (workload) | at least 0.98 | 1.0 | bench, workload run |
| static IR drop per rail | at most 3% | not run yet | open |
| DRC, LVS | clean | router DRC 0, decks not run yet | open |

## Build and test

The test command, which CI runs, is:

    make check

It runs the testbench through the sign-off command (`lock`, `design` and
`bench`), synthesis, the layout flow through placement, the equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout and the
floorplan and scan check. `make` rebuilds every result from the committed
files, `make layout` takes the block to GDS and `make signoff` runs the whole
sign-off. Results go to `build/`, which you can make a link to a cache folder.

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), together with OpenROAD,
KLayout, Verilator and Tcl with tcllib. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` at run time.

## Status

The design is not signed off. Closed: the full RTL at size, its testbench
with ten runs, the base trace, the constraints of both modes, synthesis, the
flow to GDS, and CI. Open: a whole sign-off run on the routed layout, scan
flush and four-state simulations, power and IR drop, coverage and mutants in
CI, RTL freeze with the north-edge bit order, and the rounding ECO. Misses
are listed in `signoff/pending` and `tb/pending` with their figures.

## Documents

- [Specification](doc/specification.rst): behaviour, pipeline, floorplan and derived sizes
- [Interface](doc/interface.rst): ports, register map and the outcome where requests meet
- [Design review](doc/design_review.rst): failing cases and the test that covers each
- [Runs](runs/README.rst): the table of runs and their records
