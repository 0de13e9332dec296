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

This is release 1.5 of the block. Release 1.0 comes in two revisions with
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

Release 1.5 mends the register port: its read-data holding register has no
reset any more, so a read that a `cfg_rst_n` assertion cuts after the core
has served it is acknowledged with the data read, never with zero (design
review, case R5; the `cfg_reset` run of the testbench). All five
configurations are laid out again on the mended RTL and signed off: the
base (r18), its ECO revision (e6), the grade (g10), its metal-only revision
(ge13) and the derivative (k7). Every configuration keeps its outline, pins
and pin order. The grade's setup repair now holds the time that its
pending rounding change needs, and the grade ECO's router routes again the
held nets beside a violation that it cannot clear (runs/grade_eco.rst).

The derivative departs from the specification's 50% starting utilization
by design: no outline within its 12,500 um2 can keep it, and it starts at
59.3% (the derivation is in the specification, "Floorplan of the compact
derivative"). The base keeps the 50% start and its outline.

The layouts of releases 1.1 and 1.2 (grade g3 and its all-layer ECO
revision ge7) rebuild from commit b220b7d, and those of release 1.4 (r16,
e4, g7, ge11 and k6, on the register port before the mend) from commit
c4594b5. `make` builds the base (r18), its ECO revision (e6), the grade
(g10), its metal-only revision (ge13) and the derivative (k7).

The figures of all five are from their whole sign-off runs r18, e6, g10,
ge13 and k7, each of which ended in SIGNOFF PASS with `--record` on the
flow of commit 0867034 and the RTL and testbench of commit d071018, and are
recorded in commit 7722ea9 (runs/release.rst). `make signoff` from a clean
checkout of 7722ea9 with an empty build folder (run c6) rebuilt all five
layouts bit for bit (the same `final.def` as r18, e6, g10, ge13 and k7),
gave SIGNOFF PASS on all five with each `record` check compared (28, 29,
29, 29 and 29 checks; `lock` not applicable there, as no locked copy stands
beside a clean checkout), passed the own checks 4 of 4 on each, the
derivative's floorplan check and the grade ECO's trace comparison, in 72
minutes. The commits after 7722ea9 change documents and records only.

| target | specification | base (r18) | ECO revision (e6) |
|---|---|---|---|
| core_clk period at SS | 1.01725 ns | met | met |
| setup slack, func / shift at SS | >= 0 | +35.8 ps / +458.6 ps | +35.8 ps / +458.6 ps |
| setup slack, func at TT / FF | >= 0 | +323.8 ps / +356.4 ps | +323.8 ps / +356.0 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +18.3 / +13.2 / +7.3 ps | +13.1 / +6.5 / +1.8 ps |
| port-register clock skew | within 30 ps of the mean | 13.4 ps | 13.4 ps |
| clock latency and skew of core_clk at SS | | 255 ps, 33 ps | 255 ps, 33 ps |
| cells | at most 1.5 times the planned 60,000 | 29,065 synthesized, 36,276 placed | 29,157 synthesized, 36,320 placed |
| die area | at most 14,700 um2 | 14,671 um2 (168.75 x 86.94 um), the release 1.0 outline | the same outline |
| cell area, utilization | 50% at start | 5,530 um2, 58.7% | 5,535 um2, 58.7% |
| SLVT share of cells (own check) | at most 28% | 0.5% | 0.6% |
| ECO cells added plus moved | at most 1% of 36,276 (362) | | 44 added, 0 moved |
| MACs per cycle (workload) | at least 7.9 | 8.0 | 8.0 |
| shift/branch ops per cycle (workload) | at least 0.98 | 1.0 | 1.0 |
| power, workload at TT | | 91.6 mW (macros 79.4 mW) | 91.6 mW (macros 79.4 mW) |
| static IR drop per rail | at most 3% | 2.02% VDD, 1.80% VSS | 2.02% VDD, 1.80% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 | 100%; 29 of 30 and 19 of 20 |
| signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 |

The base's worst setup path at SS is now the register port's 32-bit stall
counter (+35.8 ps; +23.4 ps on r17, whose core was one site wider). The ECO
revision's worst hold at FF, +1.8 ps, is a scan shift path from lane 1's
accumulator half bit into `u_mac_slot.held_sum[126]`; it is met, but with
less room than the 4 to 6 ps by which a parent's flat timing can read hold
worse (see Open).

The grade's figures are from its whole sign-off run g10 (runs/grade.rst and
runs/grade_eco.rst), on the grade's limits
(`signoff/exu_1106.limits.toml`). Its `frozen` check holds the ports, pins,
pin order and outline to the base's routed layout.

| target | specification, grade | grade exu_1106 (g10) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| port budgets, ops / loads / stall and store / branch | 365 / 454 / 409 / 498 ps | met |
| setup slack, func / shift at SS | >= 0 | +44.3 ps / +313.8 ps |
| setup slack, func at TT / FF | >= 0 | +277.7 ps / +311.2 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +23.3 / +13.8 / +6.5 ps |
| port-register clock skew | within 30 ps of the mean | 13.6 ps (sign-off allows 45.2 ps, 5% of the period) |
| clock latency and skew of core_clk at SS | | 251 ps, 30 ps |
| ports, pins, pin order, outline | the base's | kept (`frozen`) |
| die area | at most 14,700 um2 | 14,671 um2, the base's outline |
| cells | at most 1.5 times the planned 60,000 | 29,197 synthesized, 36,962 placed |
| cell area, utilization | | 5,590 um2, 59.1% |
| SLVT share of cells (own check) | at most 28% | 2.9% |
| spares for the rounding change (count) | every function and the joins, in each lane's own group | 45 gates a lane for 30, 55 joins for 34 |
| time budget of the rounding decision at SS (flow) | 125 ps held in setup repair | 142.6 to 179.6 ps |
| MACs and shift/branch ops per cycle | at least 7.9 and 0.98 | 8.0 and 1.0 |
| power, workload at TT | | 102.6 mW (macros 89.3 mW, leakage 1.35 mW) |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations, LVS pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30 and 19 of 20 |
| signal routing layers | M1 to M7 | M2 to M7 |

The grade's ECO revision's figures are from its whole sign-off run ge13
(runs/grade_eco.rst). Its `frozen` check holds the ports, pins, pin order,
outline and clock tree to the grade's routed layout, keeps its base layers
(every cell, fill and taps included, with its master, place and
orientation) and shows which layers kept their wires and vias.

| target | specification, grade | grade ECO revision exu_1106_eco (ge13) |
|---|---|---|
| core_clk period at SS | 0.90422 ns | met |
| setup slack, func / shift at SS | >= 0 | +28.8 ps / +313.8 ps |
| setup slack, func at TT / FF | >= 0 | +265.3 ps / +310.9 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +23.3 / +13.8 / +6.5 ps |
| rounding paths, worst setup at SS, lanes 0 to 3 (flow) | >= 0 | +51.5 / +71.7 / +19.5 / +35.0 ps (grade: +81.7 / +136.2 / +95.0 / +97.4) |
| base layers (`frozen`), metal-only | every cell kept, fill and taps too | kept: 120 spare gates wired in metal |
| cells added, removed, resized or moved (goal) | 0 | 0, 0, 0, 0 |
| ECO cells added plus moved | at most 1% of 36,962 (369) | 0 |
| layers left as they were (`frozen`) | | V6, M7, V7, M8, V8, M9 |
| masks changed (GDS compared layer by layer) | metal and vias only | V1 to V5 and M2 to M6; M1 and every base layer unchanged |
| ports, pins, pin order, outline, clock tree | the grade's | kept (`frozen`) |
| nets routed again | the changed ones | 279: the 264 changed and 15 held nets beside the first pass's violations (sign-off counts 277 rerouted); every other wire held |
| equivalence to the patched RTL and its synthesis | proved | `equiv` and `rtl` pass |
| workload trace against the 983.04 MHz ECO revision's netlist | equal | equal edge for edge (run t3) |
| power, workload at TT | | 102.6 mW |
| static IR drop per rail | at most 3% | 2.27% VDD, 2.02% VSS |
| DRC, LVS, routing | clean | 0 violations in 8 draws, which reached 22 of the 26 windows of changed wiring (d4); LVS pass |
| own checks | | 4 of 4 |

The derivative's figures are from its whole sign-off run k7
(runs/compact.rst), on the derivative's limits
(`signoff/exu_compact.limits.toml`: the base's, with the die at most
12,500 um2). Its `frozen` check holds the ports and pin order to the base's
routed layout.

![Placement of exu_compact at the scale of the base's picture, spare groups framed](doc/exu_compact_layout.png)

| target | specification, derivative | base (r18) | derivative exu_compact (k7) |
|---|---|---|---|
| die area | at most 12,500 um2, 1.9 to 2.1 to 1 | 14,671 um2 (168.75 x 86.94 um) | 12,466 um2 (158.112 x 78.84 um), 2.01 to 1 |
| core, utilization at the start / routed | the derivative's own start (59.3%) | 13,585 um2, 50.0% / 58.7% | 11,461 um2, 59.3% / 69.7% |
| core_clk period at SS | 1.01725 ns | met | met |
| setup slack, func / shift at SS | >= 0 | +35.8 ps / +458.6 ps | +53.2 ps / +424.7 ps |
| setup slack, func at TT / FF | >= 0 | +323.8 ps / +356.4 ps | +321.9 ps / +351.4 ps |
| hold slack, worst mode, at SS / TT / FF | >= 0 | +18.3 / +13.2 / +7.3 ps | +21.4 / +13.0 / +7.6 ps |
| port-register clock skew at SS (sign-off) | 5% of the period (50.9 ps) or 30 ps | 13.4 ps | 14.1 ps |
| clock latency and skew of core_clk at SS | | 255 ps, 33 ps | 272 ps, 35 ps |
| ports and pin order | the base's | | kept (`frozen`) |
| macro channels | | 10 um | 9 um |
| cells | at most 1.5 times the planned 60,000 | 29,065 synthesized, 36,276 placed | the same netlist, 36,507 placed |
| SLVT share of cells (own check) | at most 28% | 0.5% | 1.2% |
| spares for the rounding change (count) | every gate of the patch finds one | | 120 of 120 within 18.6 um, all but one in its lane's group (one NOR2 of lane 0 in the register port's group) |
| MACs and shift/branch ops per cycle | at least 7.9 and 0.98 | 8.0 and 1.0 | 8.0 and 1.0 |
| power, workload at TT | | 91.6 mW | 91.7 mW |
| static IR drop per rail | at most 3% | 2.02% VDD, 1.80% VSS | 2.19% VDD, 1.82% VSS |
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
`compact-floorplan-check`). On a clean clone of commit 7722ea9 with an
empty build folder and an empty HOME, CI's run of `make check` passed 19 of
19 steps in 330 seconds (6 minutes).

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

The RTL is frozen apart from the register-port mend of release 1.5 (see
the north-edge bit order in the interface description), and all five
configurations are signed off on it. Closed in release 1.5 (figures from
r18, e6, g10, ge13, k7, c6, v6 and d4; RTL and testbench of commit d071018,
flow of commit 0867034, records after it):

- A register-port read that a `cfg_rst_n` assertion cut after the core had
  served it, about 35 ns of each read, was acknowledged with
  `cfg_rdata` = 0: the handshake reset cleared the read-data holding
  register before the `cfg_clk` side's own reset acted. That register now
  has no reset and changes only at a core access. The testbench's
  `cfg_reset` run resets the register port at 48 points of a read of ID and
  failed on the earlier RTL (run q1); it passes on the RTL and, through the
  sign-off's gate-level runs, on every configuration's synthesized and
  final netlist. The crossing entry of the register and the specification
  say what the RTL now does.
- All five configurations are laid out again on the mended RTL and signed
  off with `--record`: r18, e6, g10, ge13 and k7 (SIGNOFF PASS, 28, 29, 29,
  30 and 29 checks), own checks 4 of 4 on each, the grade ECO's workload
  trace equal to the 983.04 MHz ECO revision's (t3). The clean rebuild c6
  rebuilt all five bit for bit and signed each off again.
- The base keeps its released core (164.43 x 82.62 um). The mended netlist
  had sized it one site wider (r17), which moved 285 pins and failed the
  grade's `frozen` check; the size is now set.
- The grade's setup repair holds the paths through the rounding decision's
  eight read loads 125 ps below the period. Without it the grade's
  revision missed by 13.2 ps at the flow's timing (ge12); with it every
  rounding path keeps 19.5 ps or more (ge13).
- The grade ECO's router left end-of-line violations between two changed
  nets at one spare's pins; the held nets within 0.4 um of such a violation
  are now routed again in a second pass (15 nets in ge13).
- The derivative's port registers now lie within 15.8 ps of the clock mean
  at SS (sign-off: 14.1 ps), inside 30 ps, and its hold at FF is +7.6 ps;
  both were open in release 1.4 (30.3 ps and +5.2 ps on k6).
- `make views` wrote and read back the views of all five layouts; each
  read-back came within 0.17 ps of its sign-off (run v6).

Closed in release 1.4 (figures from k6, b7, c5, v5 and the DRC draws;
commits 1c11c81 to c4594b5 for the flow, records after it):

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

- The derivative's rounding revision is not built. Its spare count passes
  (`make compact-eco-count` on k7), and its budgets from the bits to the
  read loads are 117.8 to 153.7 ps at SS (lane 3 least), against the 76 to
  100 ps that the wired decision took from the grade's rounding paths in
  ge12. The derivative's repair holds no rounding budget, so that revision
  may have little room in lane 3.
- The ECO revision's worst hold at FF is +1.8 ps (e6), on a scan shift path
  from lane 1's accumulator half bit into `u_mac_slot.held_sum[126]`. It is
  met, but a parent's flat timing can read hold inside a block 4 to 6 ps
  worse, so a parent that times it flat may see it miss. No hold repair was
  run on the ECO revision.
- The grade's rounding revision routes 15 held nets again besides the 264
  that changed (ge13), so the rule of release 1.3 that only changed nets are
  routed holds no longer. They lie within 0.4 um of two spares' pins.
- Two gates of lane 0 take spares of lane 1's group (18.0 and 18.3 um away);
  every lane group keeps 17 to 21 free gates for later changes (ge13).
- The release bars (`signoff run ... --release`) were not run on the
  layouts of release 1.5; their whole sign-off runs, recorded and again in
  c6, found nothing open.
- Repeated code: the patch's port mapping stands in both the 1.0 ECO and
  the shared spare assignment, and the supply grid's removal in three
  picture scripts. A change that shared them was taken back (1bf2bbe),
  because no clean rebuild on it fitted the session.
- The DRC draws beyond the sign-off's own (d1 to d3) ran on the layouts of
  releases 1.0 to 1.4. Of the release 1.5 layouts, only ge13 had further
  draws: 8 in all, 0 violations, reaching 22 of the 26 windows of its
  changed wiring (16,3 14,4 3,7 2,8 never drawn; run d4). r18, e6, g10 and
  k7 had only their sign-off runs' draws of 36 windows each.
- The wiring figures of the grade's ECO (fresh global routes, congestion
  maps) and the grade's path classes were made on g7 and ge11 and not
  repeated on g10 and ge13.

- A fresh global route of the grade's ECO revision ge11 gave less overflow
  (758 entries) than one of g7 (840), though only 264 of 39,169 nets
  differ, so these fresh routes vary by more than the change; neither is the
  routing that the layouts carry.
- Release 1.2's all-layer revision (ge7, 98 cells added) is no longer built
  by `make`; it and the release 1.1 grade rebuild from commit b220b7d.
- DRC: each sign-off run checks 36 of the die's 153 windows, and `--seed`
  draws others. After 40 draws of each 1.0 layout, six windows of each
  (0,0 1,0 3,0 15,1 0,8 16,8, as column,row) were never checked by the
  sign-off's DRC: the die's corners and the macro row. After 40 draws,
  ten windows of the grade g7 and four of the derivative k6 were never
  drawn. A draw cannot be pointed at a window (runs/drc.rst).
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
  the worst setup slack at SS reads up to 9.4 ps below the sign-off's, which
  extracts the layout itself (run v6, runs/views.rst).
- Leakage recovery by an RVT swap after routing is not done (leakage is
  1.34 mW of 91.6 mW in the base and 1.35 mW of 102.6 mW in the grade).
- The 1.0 layouts keep their spares in the rounding ECO room. The ECO of
  release 1.0 used no spare cell, because none of a needed function lay
  within 20 um of its new cells.
- Every class of the grade between registers lost 40 to 60 ps to the
  clock after the tree on g7, most of it the 5% derate on about 260 ps of
  insertion delay. The clock tree was not reworked for the grade.
- The metal-only revision changes 10 masks (ge13). Its changed
  nets are routed on M2 to M7 as the flow's, and no attempt was made to keep
  them lower.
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
