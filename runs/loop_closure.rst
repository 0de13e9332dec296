Loop closure
============

Two loops get no pipeline stage, because the compiler schedules dependent
operations back to back. The adder loop runs from the shift/branch operand
registers through operand inversion, the partitioned adder, the result
select and the bypass mux of every read port back into the operand
registers of both slots. The accumulate loop runs from an accumulator
through the set select, the 3:2 compression with the carry-save product and
the 40-bit adder back into the accumulator. ``make loops`` reports both on a
layout stage (``flow/loop_report.tcl``), with ideal clocks at SS.

Restructuring
-------------

The loops were restructured while the first RTL was written, before the
first placement, so the base trace comes from RTL that already holds these
changes, and the ports are cycle-for-cycle those of the base trace.

* Operand B is stored inverted for SUB, the compares and BR, from the
  cycle-2 decode. This takes a 64-way inversion select off the start of
  cycle 3.
* The result select is one registered one-hot AND-OR level, decoded in
  cycle 2.
* Exponent detect runs in cycle 3 and is registered, which keeps the
  detector off the shifter result that enters the bypass in cycle 4.
* The MAC product leaves cycle 4 in carry-save form, so cycle 5 holds only
  the set select, one 3:2 level and the 40-bit adder.
* The bypass compares the addresses of all registered sources one cycle
  early, so that only the adder, shifter and round results and the macro
  data meet the final mux.

The figures before the change are from synthesis of the shift/branch slot
alone, with ideal wires, because the unchanged version was never placed.

=========================================  ================  ===============
path                                       before            after
=========================================  ================  ===============
clock to ``add_result``, slot alone        about 470 ps      370 ps
adder loop slack, placement (r03)          --                +308.3 ps
accumulate loop slack, placement (r03)     --                +239.5 ps
adder loop slack, placement (r13)          --                +259.9 ps
accumulate loop slack, placement (r13)     --                +324.1 ps
adder loop slack, routed (r13)             --                +244.1 ps
accumulate loop slack, routed (r13)        --                +312.6 ps
=========================================  ================  ===============

The "before" figure of the adder is the unit figure of 370 ps plus the
roughly 100 ps that the inversion select added in the slot's own synthesis.
No change was made after placement, because both loops met timing there
with margin. The routed figures of r13 come from the routed database with
ideal clocks and the flow's wire estimate, not from extracted parasitics; the
whole sign-off of that layout met setup with +57.1 ps on its worst path,
which lies in the register port's counters. The worst adder-loop path ends at a MAC operand register, 656 ps
after the clock edge, through the bypass of the m1 read port.
