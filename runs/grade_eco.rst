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

The stage
---------

``make grade-eco-layout`` builds ``build/exu_1106/eco/flow/`` from the
grade's routed database and its extraction, in four steps.

1. ``make grade-eco-patch`` synthesizes ``eco/exu_round_eco.sv`` onto the
   spare functions alone (``GRADE_PATCH_CELLS``), with the synthesis tool's
   own restriction.
2. ``flow/grade_eco.tcl`` wires the patch in, lane by lane. It moves each
   set's read path load from the half bit to a new decision net, and gives
   each gate a spare by this rule: gates are taken from the decision
   backwards (the most critical first, since every path runs through the
   last levels), and each takes the nearest free spare, by Manhattan
   distance from the mean of the placed pins on its nets, that can stand
   for it within the reach. A spare of the gate's own function comes
   first, then a tie-off equivalent (an AO21 with B, or an OA21 with A2,
   left on its tie-low net for an AND2, and a NAND2 or NOR2 with its inputs
   joined for an inverter). The spares are found by query on their names
   and masters, and their inputs leave the tie nets only where the patch
   uses them. A used spare flop joins the nearest scan chain. With
   ``GRADE_ECO_NEW_CELLS = 0`` the stage stops where a gate finds no spare,
   as a metal-only change must; otherwise a new cell of the gate's function
   stands at its place, the new cells are sized for setup with every other
   cell held, the fill under them is cleared, they are legalized alone, and
   the gaps are filled again.
3. ``flow/eco_route.tcl`` routes the nets that gained or lost a pin, and
   nothing else. Every other net, the clock tree's included, is held as
   special wiring with its real widths and end extensions, the clock nets'
   wider spacing is kept by thin blockages, and the routed nets are spliced
   back into the patched layout, which is then compared net by net with the
   input. The router must end with no violation.
4. ``flow/grade_eco_finish.tcl`` writes ``final.def``, the netlist and the
   extraction, and the base's rule streams the GDS.

Runs
----

Slack is at SS for setup and at FF for hold. The estimates before routing
take the grade's extraction for every net but the changed ones, which are
estimated from placement.

=====  ===================================  ===========================  ===============================
run    change                               result                       cause and next step
=====  ===================================  ===========================  ===============================
ge1    metal-only, patch from every spare   stopped: 92 gates without a  104 AND2 needed, 4 in the die;
       function (28 gates a lane), reach    spare (88 AND2, 4 AO21), 20  patch restructured without
       20 um                                spares taken                 AND2 and OR2
ge2    metal-only, patch without AND2 and   stopped: 72 gates without a  the lanes share groups, and 12
       OR2 (30 gates a lane), reach 20 um   spare (44 NAND2, 20 NOR2,    of 30 gates a lane fit a group;
                                            8 OA21), 48 spares taken     reach widened
ge3    metal-only, ge2's patch, every       stopped: 57 gates without a  the count's bound: no metal-only
       spare of the die within reach        spare (38 NAND2, 14 NOR2,    change exists; new cells allowed
                                            5 OA21), 63 spares taken
ge4    new cells where no spare, reach 20   48 spares, 72 new cells;     RVT x2 spares up to 20 um away
       um                                   rounding paths -17.6 ps      on every level; not routed
                                            before routing
ge5    reach 10 um                          36 spares, 84 new cells;     first route left one M2
                                            -5.7 ps before routing,      spacing violation and was
                                            -0.1 ps after (flow)         stopped (a try at 6 um found no
                                                                         access to a new cell's pin):
                                                                         wires held over the cleared
                                                                         fill cover new cells' pins, so
                                                                         nets crossing new cells on M1
                                                                         or M2 are routed again
ge6    reach 6 um                           22 spares, 98 new cells,     sign-off: +18.5 ps, hold
                                            311 nets routed, 0           +8.2 ps; fails base_layers, the
                                            violations; flow +7.9 ps     cell goal and ``record``
ge7    ge6's layout, ``--record``           see below                    the two base-layer items pending
=====  ===================================  ===========================  ===============================

ge1 to ge3 are the three metal-only attempts: the spares of the patch's
own functions, a restructured patch on the plentiful NAND2 and NOR2 spares,
and every spare of the die. Each stopped at the assignment, as the count
foretold, so no metal-only layout was routed. The count of what an
all-layer change adds is that of ge6: 98 new cells (53 NAND2, 26 NOR2, 14
OA21, 4 AO21 and one inverter, sized by the stage to LVT and SLVT), with
1,204 fill cells cleared under them. The 983.04 MHz revision's patch, built
from the whole library with no spare, took 44 new cells.

The reach of ge6 follows from the paths. In ge4 and ge5 the worst rounding
paths ran through two or three x2 RVT spares in series, each 40 to 52 ps
with its wire. A spare within 6 um of a gate's place costs little more than
the new cell that would stand there, so ge6 keeps only those.

Mapping
-------

``build/exu_1106/eco/flow/reports/eco_mapping.txt`` gives every gate of
every lane. These are the 22 gates of ge6 that took a spare, with the
distance from the spare to the mean of the placed pins on the gate's nets.
The other 98 gates are new cells (25, 22, 25 and 26 in lanes 0 to 3).

====  ========  ========  =======================================  ========
lane  gate      function  spare                                    distance
====  ========  ========  =======================================  ========
0     ``_33_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_R_2``     2.9 um
0     ``_37_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_R_1``     3.2 um
0     ``_30_``  INV       ``spare_lane0_INVx2_ASAP7_75t_R_0``      5.7 um
0     ``_34_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_R_0``    3.1 um
0     ``_46_``  INV       ``spare_lane0_NAND2x2_ASAP7_75t_R_1``    2.4 um
1     ``_44_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_R_1``     4.9 um
1     ``_42_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_R_0``     2.4 um
1     ``_43_``  AO21      ``spare_lane0_AO21x2_ASAP7_75t_R_1``     4.9 um
1     ``_56_``  AO21      ``spare_lane0_AO21x2_ASAP7_75t_R_0``     5.4 um
1     ``_33_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_R_1``     5.8 um
1     ``_37_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_R_2``     2.8 um
1     ``_40_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_R_0``     5.7 um
1     ``_46_``  INV       ``spare_lane0_INVx2_ASAP7_75t_R_2``      1.3 um
2     ``_43_``  AO21      ``spare_lane2_AO21x2_ASAP7_75t_R_0``     3.5 um
2     ``_37_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_R_2``     5.9 um
2     ``_30_``  INV       ``spare_lane2_INVx2_ASAP7_75t_R_1``      2.9 um
2     ``_34_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_R_1``    5.4 um
2     ``_46_``  INV       ``spare_lane2_INVx2_ASAP7_75t_R_0``      2.0 um
3     ``_43_``  AO21      ``spare_lane3_AO21x2_ASAP7_75t_R_1``     5.5 um
3     ``_30_``  INV       ``spare_lane2_NOR2x2_ASAP7_75t_R_0``     3.5 um
3     ``_34_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_R_2``    5.5 um
3     ``_46_``  INV       ``spare_lane3_INVx2_ASAP7_75t_R_1``      1.0 um
====  ========  ========  =======================================  ========

The spare gates left tied, by group: lane0 8 of 17, lane1 13, lane2 10,
lane3 15, and all 9 of each of mac_operands, sb_operands and regport. No
spare flop was used, so no chain changed.

The stage listed 311 nets that gained or lost a pin: the 32 accumulator
outputs of each lane, each set's half bit and decision, the patch's inner
nets, the tie nets of the used spares, and 56 nets whose M1 or M2 wiring
crossed a new cell. The sign-off counts 294 nets rerouted; the rest came
out with the wiring that they had.

Rounding paths
--------------

``make grade-eco-report`` times each set's read path on extracted
parasitics, through the output of its read load (lanes 0 to 2 read both
sets through one cell, so both sets give the same path). Setup is the worst
path at SS, hold the worst at FF.

====  ===================  ===================  ==================  ==================
lane  setup, grade (g3)    setup, ECO (ge6)     hold, grade         hold, ECO
====  ===================  ===================  ==================  ==================
0     +67.3 ps             +25.0 ps             +60.0 ps            +69.9 ps
1     +66.5 ps             +7.9 ps              +52.7 ps            +72.2 ps
2     +78.9 ps             +21.7 ps             +76.6 ps            +94.1 ps
3     +107.2 ps (set 1)    +13.8 ps (set 1)     +82.8 ps            +93.5 ps
====  ===================  ===================  ==================  ==================

These are the flow's extraction; the sign-off's own gave +18.5 ps on the
worst, lane 1 (``accumulator0[15]`` to ``u_mac_slot.opb[27]``, through the
bypass into the operand registers). The rounding paths are now the block's
worst at SS; the grade's +44.5 ps elsewhere is unchanged. Lane 1 loses most
because both of its last levels are spares (two OA21x2 in RVT), and lane 3
has the least budget.

Wiring
------

``make grade-eco-wiring`` routes the grade and its ECO revision globally
afresh, with all their signal and clock nets and the flow's settings, and
counts the overflow in 10 um tiles with ``scripts/congestion_map.py``. The
grade's own report, from its routing stage, maps to 899 entries; a fresh
route of its final layout gives 870, so both sides below are fresh routes.

======  ================  ====
layout  overflow entries  peak
======  ================  ====
grade   870               113
ECO     911               108
======  ================  ====

Free tracks count the track positions on each layer whose line within 5 um
of a changed cell no wire or via of any net covers (a window holds up to
260 on M2, 278 on M3, 209 on M4 and M5 and 157 on M6 and M7). M1 is never
free, since the rails cross every vertical M1 track, and M2 and M3 are
nearly full over any 10 um; the room is on M4 and up. Least and median over
the used spares and the new cells of each lane, before (the grade) and
after (the ECO revision). "spares" are the used spares of a group, "new"
the new cells of a lane.

============  =====  ==========  ==========  ===========  ===========
cells         count  M4 before   M4 after    M5 before    M5 after
============  =====  ==========  ==========  ===========  ===========
lane0 spares  9      26 / 38     23 / 33     93 / 118     93 / 110
lane1 spares  4      27 / 44     24 / 39     95 / 120     94 / 114.5
lane2 spares  7      36 / 43     35 / 38     128 / 146    124 / 145
lane3 spares  2      43 / 49     46 / 49     136 / 137    141 / 141.5
lane 0 new    25     36 / 54     32 / 41     126 / 136    115 / 127
lane 1 new    22     32 / 70     27 / 59.5   104 / 138.5  98 / 130.5
lane 2 new    25     39 / 82     35 / 72     136 / 153    133 / 157
lane 3 new    26     45 / 63     41 / 50.5   135 / 140    136 / 141.5
============  =====  ==========  ==========  ===========  ===========

M6 and M7 keep at least 80 and 116 free tracks in every window.

No changed cell sits near the operand-select groups over the ``st`` macro
pair, whose spares the change did not need. The peak tiles lie over the
macro pairs as before.

Scan join
---------

No spare flop was used, so no chain changed in ge6, and the stage rewrote
the chain report unchanged. ``make grade-scan-join`` shows the join once,
on a scratch copy of the grade's routed database: it joins
``spare_lane0_SDFHx1_ASAP7_75t_R_0`` to chain 5 between
``u_mac_slot.held_carry[58]`` and
``u_mac_slot.g_lane[0].u_lane.product_carry[27]`` (a link of 3.1 um, 2.7 um
added), moves the second flop's SI to the spare's QN, puts the spare's SE on
the scan enable of the nearer flop, and shifts through the netlist:

::

    chain 5: 758 -> 759 flops (changed)
    scan-sim: chains of 759 757 757 757 757 759 757 78 flops
      chain 5 passed, 64 bits back after 759 edges
    PASS: scan shift through all 8 chains

The same netlist with the grade's old chain report fails on chain 5 (43 of
64 bits wrong). The join picks a link on the spare's own clock, never a
chain's end, and never a link that leaves a synchronizer's first stage. The
hold slack of the two new links, estimated from placement, was 12.1 and
12.8 ps; a change that uses a spare flop must route and time them.

Shift constraints of the grade
------------------------------

The grade read the base's ``constraints/exu_shift.sdc``, which bounds the
clock domain crossings and the resets to 1017.25 ps, the base's functional
period. ``constraints/exu_1106_shift.sdc`` reads that file and bounds them
to the grade's 904.22 ps. The grade's sign-off, its ECO revision and the
hand-off views read the new file; the grade's layout flow still reads the
shared one, so its released layout keeps the SHA-256 of g3.

Run g4 timed the released layout under the new file
(``signoff run signoff/exu_1106.toml --only timing``). Every check passed
but ``exceptions``, which found no reason comment at the new reset bound.
With one added, ``--only exceptions`` passed. The functional mode is
unchanged (+44.5 ps), and the shift mode's worst setup path at SS, now the
crossing from ``u_regport.cfg_addr_q[2]`` to ``u_regport.macops_q[30]``,
has +337.2 ps against +450.2 ps under the old bound.

Workload trace
--------------

``make grade-eco-trace`` (run t1, on the ge6 layout) simulates the
sustained workload on the grade's ECO netlist and on the 983.04 MHz ECO
revision's netlist, each with the kit's cell models and the ECO testbench,
and on that revision's RTL, all at the 983.04 MHz period so that the
asynchronous ``cfg_clk`` meets the same core edges. Each run ends in BENCH
PASS after 4,592 cycles.

::

    compare_trace: comparing 2731 with 2731 lines from the first edge, every port but scan_out
    compare_trace: PASS
    compare_trace: comparing 2728 with 2728 lines from edge 90, every port but scan_out
    compare_trace: PASS
    grade-eco-trace: PASS

``scan_out`` is left out, because each layout stitches its own chains and
the RTL holds it low. Against the RTL the comparison starts at core edge 90:
until the register port's reset acts, ``cfg_ack`` and ``cfg_rdata`` show the
flops' power-up state, 0 in the RTL and 1 behind the netlists' inverting
flops, and the testbench judges that port only from the fourth ``cfg_clk``
edge (88.1 ns at the latest). The comparison failed, as it must, on a trace
with one ``st_data`` digit changed, on a log that ends in BENCH FAIL or
stops short, on an empty trace and on runs of different length (the grade's
own period gives 4,773 cycles).
At the grade's own period its ECO netlist's trace also equals the patched
RTL's. The workload meets no rounding tie: the base RTL's trace equals the
ECO revision's.

DRC windows
-----------

The changed wiring lies in 29 of the die's 153 DRC windows
(``make grade-eco-windows``). The default draw of ge7 and 27 further
``--seed`` draws (28 in all, see the DRC coverage record) reached 28 of
them, with 0 violations and no marker outside the stock classes. Window
15,7, by the east edge with four shapes of changed wiring, was never drawn;
the draws stopped at 28, short of 40, when the release had to land, and
that window stays open.
