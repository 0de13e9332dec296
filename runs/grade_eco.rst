Convergent rounding on the 1105.92 MHz grade
============================================

The grade's ECO revision ``exu_1106_eco`` carries the convergent rounding of
MAC write-back (``eco/rtl.patch``, the same change as the 983.04 MHz ECO
revision) into the grade's routed layout. It was meant as a metal-only
change on the spare cells that the grade placed for late changes, with every
cell of the grade keeping its master, place and orientation.

Count before the first run
--------------------------

``make grade-eco-count`` reads the grade's routed layout (g3) with its
extracted parasitics and counts the patch, synthesized onto the spare
functions alone, against the spares. Each set's decision is
``round_n = acc_n[14] | (acc_n[15] & acc_n[13] & ... & acc_n[0])`` on the
registers' inverted outputs, so it joins 16 signals into one.

The patch synthesized from every spare function takes 28 gates a lane (26
AND2 and 2 AO21, 4 levels). The grade has four AND2 spares in all. Synthesized
without AND2 and OR2, whose spares are the scarcest, it takes 30 gates a lane.
This table is for that patch. "own" counts the spares of the lane's own
group, "near" those within 20 um (Manhattan) of the lane's 32 accumulator
bits or its read path loads.

======  ======  ====  ====  ===  =====  ====  ====  ===  ====  ====  =====
lane    kind    AND2  AO21  INV  NAND2  NOR2  OA21  OR2  SDFH  XOR2  total
======  ======  ====  ====  ===  =====  ====  ====  ===  ====  ====  =====
each    needed  0     2     2    14     8     4     0    0     0     30
0 to 2  own     1     2     3    3      3     2     1    2     2     19
0 to 2  near    2     4     6    6      6     4     2    4     4     38
3       near    2     4     6    6      6     3     2    3     4     36
all     spares  4     11    18   18     18    11    4    11    11    106
all     needed  0     8     8    56     32    16    0    0     0     120
======  ======  ====  ====  ===  =====  ====  ====  ===  ====  ====  =====

A lane's own group gives at most 12 of its 30 gates (NAND2, NOR2, INV,
AO21 and OA21), and the lanes share the neighbouring groups (lanes 0 and 1,
lanes 2 and 3). The shortage does not depend on the mapping. A gate of n
inputs joins at most n - 1 signals, an inverter none, and the eight
decisions must join 8 x 15 = 120. The 95 spare gates of the whole die,
flops left out, join at most 99 even if each were wired to the best use:

::

    bound: the decisions need 120 joins, the 95 spare gates give at most 99

So no metal-only change on these spares can build the rounding of all four
lanes.

The timing budget comes from the same run (SS, ps). "select" is the latest
arrival at the load's other inputs (lane 3's set 1 load is an inverter, and
its select joins later), "bits" the latest of the 16 register outputs,
"required" the load pin's required time, and "budget" the time from the bits
to it.

======= ==== ================= ======= ====== ========= ======= =====
lane    set  read load         select  bits   required  budget  slack
======= ==== ================= ======= ====== ========= ======= =====
0       0    ``_35295_/B2``    459.9   375.5  525.5     150.0   148.7
0       1    ``_35295_/A2``    459.9   373.0  529.0     156.0   158.8
1       0    ``_36368_/B2``    460.8   377.7  523.0     145.3   143.1
1       1    ``_36368_/A2``    460.8   376.9  525.0     148.2   145.6
2       0    ``_37216_/B2``    453.7   366.1  521.4     155.3   154.2
2       1    ``_37216_/A2``    453.7   359.9  523.8     163.9   162.6
3       0    ``_33217_/A``     401.3   369.0  493.5     124.5   122.3
3       1    ``_33216_/A``     --      386.3  495.3     109.0   107.2
======= ==== ================= ======= ====== ========= ======= =====

Synthesis estimates the decision at 106.4 ps for the 4 levels of x2 RVT
gates, with wires by fan-out only (124.1 ps for the AND2 form). The read
select leads the bits by 32 to 94 ps, so every lane loses slack to the
change. The spares' wires come on top, and lane 3, with 109 ps, has the
least room.

In the grade's netlist the read multiplexer of the half bit is one cell in
lanes 0 to 2 (OA22 or OAI22), while lane 3 reads each set through its own
gate (a NOR2 for set 0 and an inverter for set 1). The stage therefore
finds each set's read load by its fan-out: the gate on the register's output
whose fan-out reaches the write-back stage and no accumulator.
