Loop closure
============

Two loops get no pipeline stage, because the compiler schedules dependent
operations back to back. The adder loop runs from the shift/branch operand
registers through operand inversion, the partitioned adder, the result
select and the bypass mux of every read port back into the operand
registers of both slots. The accumulate loop runs from an accumulator
through the set select, the 3:2 compression with the carry-save product and
the 40-bit adder back into the accumulator.

The frozen RTL holds five changes that shorten these loops or the paths that
meet them:

* Operand B is stored inverted for SUB, the compares and BR, from the
  cycle-2 decode.
* The result select is a registered one-hot, decoded in cycle 2.
* Exponent detect runs on A in cycle 3 and is registered, so that cycle 4
  only compares and selects.
* The MAC product stays in carry-save form into cycle 5, where one 3:2 level
  merges it with the accumulator ahead of the 40-bit adder.
* The bypass compares the read address with every registered source one
  cycle early and registers the selects.

Direct form
-----------

The direct form undoes all five. It is a patch of the RTL that
``make loops-direct`` applies to a copy and then synthesizes, floorplans,
scans and places with the base's rules. The patch does the following:

* It stores B as read and inverts it at the start of cycle 3.
* It registers the op as five bits, NOP when nothing issues, and decodes
  every select from it in cycle 3.
* It passes A through the shifter with a zero amount for EXP, so that the
  detector reads the shifter result in cycle 4.
* It resolves the product with its own 40-bit adder in cycle 5 and adds the
  result to the accumulator with a second one.
* It registers the read address and compares it in cycle 2 with the state of
  that cycle. For this the write steering offers the valid and register of
  each pending entry as they stand in that cycle, and keeps the last write's
  bank index in 14 new flops.

No piece had to stay restructured. The ports of the block are unchanged. The
interfaces between the write steering, the bypass and the top level do
change.

Before and after
----------------

Slack is at SS, with scan flops, clock gates, the constraints' 5% derate on
cells and nets and 30 ps of setup uncertainty. At placement the clocks are
ideal and the wires are the placement estimate. "Before" is the direct form
placed by ``make loops-direct``. "After" is the frozen RTL's layout (r13),
timed by ``make loops`` on its placed and routed databases. The routed rows
read the extracted parasitics of that layout, with ideal clocks
(``make loops LOOP_STAGE=final``) and with the clock tree
(``FLOW_LOOP_PROPAGATED=1 make loops LOOP_STAGE=final``).

Adder loop:

=============================================  ===============  ===============
path                                           before (ps)      after (ps)
=============================================  ===============  ===============
adder loop, placed                             +171.4           +163.2
bypass sources to the operand registers        +84.5            +163.6
shifter result to the operand registers        +133.2           +300.5
macro read to the operand registers            +520.6           +504.2
MAC write-back to the operand registers        +92.5            +44.1
adder loop, routed, ideal clocks               not routed       +130.9
adder loop, routed, clock tree                 not routed       +95.3
=============================================  ===============  ===============

Accumulate loop:

=============================================  ===============  ===============
path                                           before (ps)      after (ps)
=============================================  ===============  ===============
accumulate loop, placed                        +317.3           +265.1
product registers to the accumulators          +158.5           +303.0
accumulate loop, routed, ideal clocks          not routed       +255.4
accumulate loop, routed, clock tree            not routed       +235.8
=============================================  ===============  ===============

The rows of other paths come from the same report as the loops. The bypass
sources are the bypass's own registers and those of the write steering.
Synthesis (``build/synth/report.txt`` against
``build/loops-direct/synth/report.txt``) and the worst path that the
placement stage reports give the rest:

=============================================  ===============  ===============
figure                                         before           after
=============================================  ===============  ===============
cells after synthesis                          29,383           29,039
registers after synthesis                      5,147            5,380
cell area after synthesis                      6,778.2 um2      6,743.1 um2
worst placed slack of the block                +34.7 ps         -2.0 ps
=============================================  ===============  ===============

The workload trace of the direct form matches the frozen RTL's trace edge for
edge (``make loops-trace``)::

    workload_trace: 2729 trace lines over 4552 cycles
    loops-trace: comparing 2729 lines with 2729 in tests/cases/base_trace.txt
    loops-trace: PASS

The testbench's three-edge power-up reset, added later, moves the workload
39 edges later (4,592 cycles), and the recorded trace no longer matched the
bench. It was recorded again from the frozen RTL (``tests/record_trace.sh``)
in release 1.2, and the direct form still matches it::

    workload_trace: 2729 trace lines over 4592 cycles
    loops-trace: comparing 2729 lines with 2729 in tests/cases/base_trace.txt
    loops-trace: PASS

All eleven bench runs of the design description also pass on the direct form
(``make loops-bench``, "11 passed, 0 failed").

From release 1.3, ``make check`` runs ``make loops-trace`` in its bench lane
(about 34 s with the testbench built afresh), so a recorded trace that no
longer matches the bench fails there. With one line of a copy of the
recorded trace changed (``st_data`` at edge 1248) and given as
``LOOPS_REFERENCE``, the comparison fails, and the lane counts the failure::

    < TRACE 1248 0 1 00000000fffffffe 0 0 00000000 0 00000000 00
    > TRACE 1248 0 1 00000000ffffffff 0 0 00000000 0 00000000 00
    loops-trace: FAIL
    == loops-trace: FAILED in 2 s

What the figures show
---------------------

Two placements of different netlists differ by tens of picoseconds even where
the logic is the same. The MAC write-back path through the bypass, whose data
path no change touches, comes out 48 ps apart. Only larger differences tell
something.

The inverted B and the registered result select gave no gain that placement
can show. The direct form's adder loop is 8 ps better. In both forms the
worst path runs from a shift/branch operand register through the 64-bit carry
tree to a MAC operand register (``u_sb_slot.opa[8]`` to
``u_mac_slot.opa[55]`` after, ``u_sb_slot.opa[12]`` to
``u_mac_slot.opa[52]`` before), about 800 ps. The inversion of B is not on
it, because operand A reaches the carry tree as late.

The early bypass compare is worth 79 ps. Without it, the path from a read
address register through the 38 pending-write compares to the operand
registers is the tightest path into those registers. With it, the worst
bypass path starts at the load tag register.

Moving exponent detect off the shifter result gives that path 167 ps.

The carry-save product trades one path against another. Without the 3:2
level the loop itself is 52 ps shorter, but the product then passes two
adders in series, and the path from the product registers loses 145 ps. The
worst placed path of each form ends at the accumulator-overflow flag. In the
direct form it starts at a product register with +34.7 ps, and in the frozen
RTL at the set select with -2.0 ps. The later stages repair the frozen RTL's
path, and the routed block signs off with +57.1 ps.

The RTL is frozen and both loops keep at least 95 ps on the routed layout,
so no change follows.

Earlier figures
---------------

The loop report had no wire parasitics until this run. It now estimates the
wires of a placed stage and reads the extraction of the finished one. It
prints each path's arrival with and without the derates, and it stops when a
path has no clock uncertainty or the derates leave the arrival unchanged. On
the same r13 databases the old figures were these:

=============================================  ===============  ===============
loop                                           without wires    with wires
=============================================  ===============  ===============
adder loop, placed                             +259.9           +163.2
accumulate loop, placed                        +324.1           +265.1
adder loop, routed, ideal clocks               +244.1           +130.9
accumulate loop, routed, ideal clocks          +312.6           +255.4
=============================================  ===============  ===============

The stop on a missing derate was seen on a copy of the functional constraints
without its ``set_timing_derate`` lines::

    derate adder      arrival   754.4 ps,   754.4 ps without the derates
    FAIL: adder: the constraints' derates did not reach the path

A copy without ``set_clock_uncertainty`` stopped with
``FAIL: adder: the path has no clock uncertainty``. The trace compare failed,
as it must, against a copy of the base trace with ``op_stall`` changed at
edge 182 (``make loops-trace LOOPS_REFERENCE=`` followed by the copy's path).

Not checked
-----------

* The direct form was placed only, so it has no routed figure.
* Each form was synthesized and placed once, so the spread between two runs
  of one netlist was not measured. The write-back path is the only gauge of
  it.
* No equivalence check compares the direct form with the frozen RTL. Its
  sameness rests on the workload trace and the eleven bench runs. The trace
  alone is weak evidence: a copy of the direct form that left BR out of the
  inversion gave the same trace, and six of the bench runs failed on it with
  wrong ``br_taken``.
* The r03 placement no longer exists, so its loop figures were not timed
  again and are dropped.
