Convergent rounding on the 1105.92 MHz grade
============================================

The grade's ECO revision ``exu_1106_eco`` carries the convergent rounding of
MAC write-back (``eco/rtl.patch``, the same change as the 983.04 MHz ECO
revision) into the grade's routed layout, as a change in metal on the spare
cells that the grade holds for it. Every cell of the grade keeps its master,
place and orientation, fill and taps included. Release 1.3 builds it on the
grade laid out again with spares planned for this change (run g7, see the
grade's record and the spare plan in the specification), and release 1.5
builds it again on the grade laid out on the mended register port (run
g10, below). Release 1.2's revision, on the earlier spares, added 98 cells.
It stays below as the run that showed the shortfall.

Release 1.5: the revision on the grade of the mended register port
------------------------------------------------------------------

The register port's read-data holding register lost its reset (commit
d071018), so the grade and its revision were laid out again with the flow of
release 1.4 and the same spares. Slack is from the flow's extraction unless
marked, and the budget is the one defined below under "Count".

=====  ==================================  ===============================  ================================
run    change                              result                           cause and next step
=====  ==================================  ===============================  ================================
g8     the grade on the mended RTL         flow +67.7 ps setup; budgets     --
                                           of the read loads 106.6 to
                                           146.2 ps (lane 2: 106.6)
ge12   the stage of ge11 on g8             router: 6 violations left on     end-of-line spacing on M2 where
                                           changed nets; rounding paths     two changed nets meet at the
                                           +28.0 / +16.1 / -13.2 / -1.6     pins of one AO21 spare (lanes 0
                                           ps, losses of 76 to 100 ps       and 1), walled in by held
                                                                            wiring; the budgets are 40 ps
                                                                            short of g7's 148 to 170 ps
g9     g8 with the budget held at 125 ps   budgets 155.8 to 177.0 ps; the   timing-driven placement drew
       (the largest loss and 25 ps) in     assignment stopped: 14 gates of  lane 2's read loads 42 um from
       placement and setup repair          lane 2 without a spare within    their bits, so the group, a
                                           20 um                            quarter of the way, is out of
                                                                            reach of the last levels
g10    the budget in setup repair only     budgets 142.6 to 179.6 ps; all   --
       (after the tree and after global    120 gates within 20 um;
       routing), placement as g8           sign-off +44.3 ps setup, +6.5
                                           ps hold
ge13   the stage on g10; where the router  pass 1: 5 violations, 15 held    SIGNOFF PASS, 30 checks;
       leaves violations on changed nets,  nets within 0.4 um; pass 2: 279  rounding paths +51.5 / +71.7 /
       the held nets within 0.4 um of      nets, 0 violations; 0 cells      +19.5 / +35.0 ps (flow)
       them are routed again (at most      added, 120 spares
       three passes)
=====  ==================================  ===============================  ================================

Rounding paths of g10 and ge13 (``make grade-eco-report``, the flow's
extraction, setup at SS and hold at FF):

====  ==============  ==============  ============  ============
lane  setup, grade    setup, ECO      hold, grade   hold, ECO
====  ==============  ==============  ============  ============
0     +81.7 ps        +51.5 ps        +61.2 ps      +82.2 ps
1     +136.2 ps       +71.7 ps        +41.0 ps      +61.0 ps
2     +95.0 ps        +19.5 ps        +66.5 ps      +86.5 ps
3     +97.4 ps        +35.0 ps        +64.0 ps      +78.5 ps
====  ==============  ==============  ============  ============

ge13 routes 279 nets: the 264 whose pins changed and 15 held nets that lay
within 0.4 um of the first pass's violations. The sign-off counts 277 nets
rerouted. Every other wire is held as in ge11. The release 1.3 rule that
only the changed nets are routed no longer holds for these 15 nets; they
stay on the same layers (the frozen check lists the layers kept).

Metal-only revision (release 1.3)
---------------------------------

Count
~~~~~

``make grade-eco-count`` on g7 counts the patch (30 gates a lane, the same
NAND2 and NOR2 form as in release 1.2, 34 joins) against the free spares
within 20 um of each lane's 32 accumulator bits or its read loads. "own"
counts the lane's own group, "near" every group, and the lanes 0 and 1 and
the lanes 2 and 3 share their neighbourhoods. The count passes only if each
lane's own group covers the patch by function and in joins.

======  ======  ====  ===  =====  ====  ====  ====  ===  ====  ====  =====
lane    kind    AO21  INV  NAND2  NOR2  OA21  AND2  OR2  SDFH  XOR2  joins
======  ======  ====  ===  =====  ====  ====  ====  ===  ====  ====  =====
each    needed  2     2    14     8     4     0     0    0     0     34
each    own     3     3    21     12    6     1     1    2     2     55
0 to 2  near    6     6    42     24    12    2     2    4     4     110
3       near    6     5    42     24    12    2     2    4     4     110
all     spares  15    18   90     54    27    4     4    11    11
======  ======  ====  ===  =====  ====  ====  ====  ===  ====  ====  =====

::

    cover: each lane's own group holds free spares within 20.0 um for every gate of the patch by function, and 34 joins or more
    bound: the decisions need 120 joins, the 223 spare gates give at most 247

The same count on release 1.2's grade (g3) fails: each lane's own group
holds 3 NAND2, 3 NOR2 and 2 OA21, 18 joins against 34.

Each set's budget, from the latest accumulator bit to the required time of
its read load at SS, is now 148 to 170 ps (it was 109 to 164 ps in g3).
Lane 3's layout reads both sets through one cell (``remap7179``) as lanes 0
to 2 do.

======= ==== ==================== ======= ====== ========= =======
lane    set  read load            select  bits   required  budget
======= ==== ==================== ======= ====== ========= =======
0       0    ``_35295_/B2``       465.4   368.0  533.7     165.7
0       1    ``_35295_/A2``       465.4   367.6  536.5     168.9
1       0    ``_36368_/B2``       465.5   368.2  520.5     152.3
1       1    ``_36368_/A2``       465.5   367.1  522.8     155.7
2       0    ``_37216_/B2``       469.5   375.1  524.4     149.3
2       1    ``_37216_/A2``       469.5   373.4  526.5     153.1
3       0    ``remap7179/B2``     445.4   384.7  542.8     158.1
3       1    ``remap7179/A2``     445.4   383.5  545.0     161.4
======= ==== ==================== ======= ====== ========= =======

Runs
~~~~

``make grade-eco`` runs the stage described below for release 1.2, with
three changes: no new cell is allowed (a gate that finds no spare stops the
stage), each gate searches its lane's own group before the others, and the
reach is 20 um. Slack is from the flow's extraction unless marked.

=====  ==================================  ===============================  ================================
run    change                              result                           cause and next step
=====  ==================================  ===============================  ================================
ge8    g6, metal-only, reach 15 um,        stopped: 1 NAND2 without a       lane 0 took two of lane 1's
       nearest spare of any group          spare (lane 3, ``_54_``)         NAND2s and lane 3 three of lane
                                                                            2's; own group searched first
ge9    own group first, reach 15 um        stopped: the same gate           its bits lie 3 um past the east
                                                                            edge of lane 3's group and the
                                                                            nearer spares were taken;
                                                                            reach widened
ge10   reach 20 um                         0 cells added, 120 spares, 264   sign-off: every check passed but
                                           nets routed; rounding paths      ``record`` (figures of ge7);
                                           +46.5 ps or more                 the grade's hold was +3.5 ps,
                                                                            so the grade was rebuilt (g7)
ge11   ge10's stage on g7, ``--record``    SIGNOFF PASS, 29 checks; setup   the release bars (b6) on the
                                           +41.5 ps, hold +7.6 ps; 0 cells  same layout
                                           added, base layers kept
=====  ==================================  ===============================  ================================

All four runs are metal-only attempts on the planned spares, and ge10 and
ge11 close, so no further attempt was needed. The patch keeps the form of
release 1.2. The spares are SLVT at x2, and ge10's rounding paths had 46.5
ps or more, so no change of layer or width of the changed nets was tried.

Mapping
~~~~~~~

``build/exu_1106/eco/flow/reports/eco_mapping.txt`` of ge11 gives every gate,
with the distance from its spare to the mean of the placed pins on the
gate's nets when the gate was placed (gates are placed from the decision
backwards). Lane 3's ``_54_`` took lane 2's ``NAND2x2`` 9 at 13.4 um; every
other gate took a spare of its own lane. The distances average 6.4 to 7.0 um
a lane, and the longest is 16.4 um.

====  ========  ========  ========================================  ========
lane  gate      function  spare                                     distance
====  ========  ========  ========================================  ========
0     ``_44_``  OA21      ``spare_lane0_OA21x2_ASAP7_75t_SL_1``     3.7 um
0     ``_58_``  OA21      ``spare_lane0_OA21x2_ASAP7_75t_SL_0``     5.9 um
0     ``_42_``  OA21      ``spare_lane0_OA21x2_ASAP7_75t_SL_5``     7.4 um
0     ``_43_``  AO21      ``spare_lane0_AO21x2_ASAP7_75t_SL_1``     4.0 um
0     ``_56_``  AO21      ``spare_lane0_AO21x2_ASAP7_75t_SL_0``     4.5 um
0     ``_57_``  OA21      ``spare_lane0_OA21x2_ASAP7_75t_SL_4``     7.7 um
0     ``_33_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_10``    2.4 um
0     ``_37_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_11``    3.7 um
0     ``_40_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_4``     3.8 um
0     ``_41_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_9``     3.9 um
0     ``_48_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_8``     3.3 um
0     ``_50_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_2``     4.3 um
0     ``_52_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_3``     4.1 um
0     ``_55_``  NOR2      ``spare_lane0_NOR2x2_ASAP7_75t_SL_5``     8.2 um
0     ``_29_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_14``   7.5 um
0     ``_30_``  INV       ``spare_lane0_INVx2_ASAP7_75t_SL_0``      9.7 um
0     ``_31_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_15``   4.3 um
0     ``_32_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_16``   3.7 um
0     ``_34_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_18``   2.8 um
0     ``_35_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_7``    5.1 um
0     ``_36_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_8``    8.0 um
0     ``_38_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_9``    6.6 um
0     ``_39_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_17``   10.1 um
0     ``_45_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_0``    7.6 um
0     ``_46_``  INV       ``spare_lane0_INVx2_ASAP7_75t_SL_1``      8.8 um
0     ``_47_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_10``   7.3 um
0     ``_49_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_1``    8.5 um
0     ``_51_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_11``   12.2 um
0     ``_53_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_2``    13.6 um
0     ``_54_``  NAND2     ``spare_lane0_NAND2x2_ASAP7_75t_SL_19``   14.3 um
1     ``_44_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_SL_1``     4.1 um
1     ``_58_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_SL_2``     6.3 um
1     ``_42_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_SL_0``     0.9 um
1     ``_43_``  AO21      ``spare_lane1_AO21x2_ASAP7_75t_SL_1``     3.2 um
1     ``_56_``  AO21      ``spare_lane1_AO21x2_ASAP7_75t_SL_2``     3.4 um
1     ``_57_``  OA21      ``spare_lane1_OA21x2_ASAP7_75t_SL_5``     9.0 um
1     ``_33_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_4``     2.0 um
1     ``_37_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_11``    3.4 um
1     ``_40_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_3``     5.5 um
1     ``_41_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_5``     3.9 um
1     ``_48_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_10``    2.0 um
1     ``_50_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_9``     3.5 um
1     ``_52_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_6``     5.0 um
1     ``_55_``  NOR2      ``spare_lane1_NOR2x2_ASAP7_75t_SL_7``     6.9 um
1     ``_29_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_14``   6.9 um
1     ``_30_``  INV       ``spare_lane1_INVx2_ASAP7_75t_SL_0``      7.5 um
1     ``_31_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_16``   4.3 um
1     ``_32_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_17``   5.0 um
1     ``_34_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_19``   1.7 um
1     ``_35_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_15``   5.4 um
1     ``_36_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_7``    7.4 um
1     ``_38_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_8``    6.9 um
1     ``_39_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_0``    12.3 um
1     ``_45_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_9``    8.9 um
1     ``_46_``  INV       ``spare_lane1_INVx2_ASAP7_75t_SL_1``      8.8 um
1     ``_47_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_10``   6.5 um
1     ``_49_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_18``   8.5 um
1     ``_51_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_1``    12.3 um
1     ``_53_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_11``   15.3 um
1     ``_54_``  NAND2     ``spare_lane1_NAND2x2_ASAP7_75t_SL_2``    14.4 um
2     ``_44_``  OA21      ``spare_lane2_OA21x2_ASAP7_75t_SL_5``     4.0 um
2     ``_58_``  OA21      ``spare_lane2_OA21x2_ASAP7_75t_SL_0``     6.4 um
2     ``_42_``  OA21      ``spare_lane2_OA21x2_ASAP7_75t_SL_1``     4.8 um
2     ``_43_``  AO21      ``spare_lane2_AO21x2_ASAP7_75t_SL_0``     2.2 um
2     ``_56_``  AO21      ``spare_lane2_AO21x2_ASAP7_75t_SL_1``     4.3 um
2     ``_57_``  OA21      ``spare_lane2_OA21x2_ASAP7_75t_SL_2``     7.7 um
2     ``_33_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_5``     1.6 um
2     ``_37_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_11``    2.1 um
2     ``_40_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_10``    3.4 um
2     ``_41_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_4``     3.6 um
2     ``_48_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_7``     1.9 um
2     ``_50_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_6``     4.0 um
2     ``_52_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_3``     6.1 um
2     ``_55_``  NOR2      ``spare_lane2_NOR2x2_ASAP7_75t_SL_9``     8.2 um
2     ``_29_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_18``   5.9 um
2     ``_30_``  INV       ``spare_lane2_INVx2_ASAP7_75t_SL_0``      6.7 um
2     ``_31_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_19``   4.0 um
2     ``_32_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_20``   7.1 um
2     ``_34_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_17``   2.8 um
2     ``_35_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_13``   6.3 um
2     ``_36_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_12``   7.0 um
2     ``_38_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_5``    8.1 um
2     ``_39_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_4``    10.4 um
2     ``_45_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_11``   8.3 um
2     ``_46_``  INV       ``spare_lane2_INVx2_ASAP7_75t_SL_1``      13.2 um
2     ``_47_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_10``   8.0 um
2     ``_49_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_3``    9.4 um
2     ``_51_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_6``    8.8 um
2     ``_53_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_16``   12.1 um
2     ``_54_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_15``   12.3 um
3     ``_44_``  OA21      ``spare_lane3_OA21x2_ASAP7_75t_SL_5``     5.9 um
3     ``_58_``  OA21      ``spare_lane3_OA21x2_ASAP7_75t_SL_4``     7.5 um
3     ``_42_``  OA21      ``spare_lane3_OA21x2_ASAP7_75t_SL_0``     1.5 um
3     ``_43_``  AO21      ``spare_lane3_AO21x2_ASAP7_75t_SL_1``     3.3 um
3     ``_56_``  AO21      ``spare_lane3_AO21x2_ASAP7_75t_SL_0``     3.5 um
3     ``_57_``  OA21      ``spare_lane3_OA21x2_ASAP7_75t_SL_1``     3.8 um
3     ``_33_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_11``    2.2 um
3     ``_37_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_4``     4.1 um
3     ``_40_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_10``    5.5 um
3     ``_41_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_3``     3.8 um
3     ``_48_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_5``     2.1 um
3     ``_50_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_6``     3.8 um
3     ``_52_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_9``     5.9 um
3     ``_55_``  NOR2      ``spare_lane3_NOR2x2_ASAP7_75t_SL_2``     7.6 um
3     ``_29_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_20``   10.9 um
3     ``_30_``  INV       ``spare_lane3_INVx2_ASAP7_75t_SL_0``      3.0 um
3     ``_31_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_13``   6.6 um
3     ``_32_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_19``   4.4 um
3     ``_34_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_16``   1.5 um
3     ``_35_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_6``    6.8 um
3     ``_36_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_12``   11.5 um
3     ``_38_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_5``    8.9 um
3     ``_39_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_18``   12.9 um
3     ``_45_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_4``    10.9 um
3     ``_46_``  INV       ``spare_lane3_INVx2_ASAP7_75t_SL_2``      9.6 um
3     ``_47_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_17``   8.6 um
3     ``_49_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_11``   8.5 um
3     ``_51_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_3``    16.1 um
3     ``_53_``  NAND2     ``spare_lane3_NAND2x2_ASAP7_75t_SL_10``   16.4 um
3     ``_54_``  NAND2     ``spare_lane2_NAND2x2_ASAP7_75t_SL_9``    13.4 um
====  ========  ========  ========================================  ========

The groups keep free spare gates as follows (of 49 gates in each lane group
and 9 in each of the others): lane0 19, lane1 19, lane2 18, lane3 20,
mac_operands 9, sb_operands 9 and regport 9. 120 of the 223 spare gates are
used and 103 stay tied. No spare flop was used, so no scan chain changed.

Frozen layers and masks
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``frozen`` check (ge11) keeps the ports, pins, pin order,
outline and clock tree, and ``base_layers``: every cell in its place with
its master, fill and taps too, so the revision is metal-only. The layers
that keep their wires and vias are V6, M7, V7, M8, V8 and M9. A run of the
check alone with every layer listed (``--only frozen``, on the layout of
ge11) counts the changes on the others, a net each:

======  =======  ==========================================
layer   changes  first lines
======  =======  ==========================================
M1      241      ``_00410_ (VIA12 new at 7.803 66.303)``
V1      241      the same
M2      264      ``_00410_ (VIA12 new at 7.803 66.303)``
V2      262      ``_00410_ (VIA23 new at 8.001 66.303)``
M3      262      the same
V3      215      ``_00410_ (VIA34 new at 8.001 66.588)``
M4      215      the same
V4      102      ``_00410_ (VIA45 new at 20.604 59.868)``
M5      102      the same
V5      16       ``_00465_ (VIA56 gone from 22.284 60.368)``
M6      16       the same
V6      0
M7      0
V7      0
M8      0
V8      0
M9      0
======  =======  ==========================================

The check counts a via under its lower layer too, so every new or removed
V1 cut shows as a change on M1. No M1 wire changed. ``make grade-eco-masks``
(``scripts/mask_diff.py``) flattens both GDS files and compares each drawing
layer. It finds M1 (layer 19) unchanged, since each V1 cut's M1 enclosure
lies on the cell's pin, and the tie connections that the used spares left
need no M1 either. The masks that differ are V1 to V5 and M2 to M6:

::

     layer    before     after   differ   area um2
        20    194361    194660      968     6.4585
        21   1337557   1337677      674     0.2184
        25    221472    221830     1296     0.4199
        30    127741    128127      966    18.1198
        35     93977     94400      775     0.3348
        40     66400     66716      500    27.3452
        45     64125     64325      266     0.1532
        50     33085     33189      149     9.2119
        55     25993     26001       32     0.0246
        60     17969     17973       16     3.5441
    mask_diff: 10 of 33 masks differ: 20 21 25 30 35 40 45 50 55 60

So the revision changes 10 masks. Every layer below M1 (the cells) and
every layer from V6 up is as it was. M6 and V5 change on 16 nets: 7 of the
patch's own nets, the decisions among them, and 9 accumulator output nets
that were routed again, 6 of which lost M6 wiring that they had. The comparison fails on a GDS that cannot be read (a copy
cut short after 2 MB).

The stage listed 264 nets that gained or lost a pin: the 32 accumulator
outputs of each lane, each set's half bit, the decision and the patch's
inner nets, and the tie nets of the used spares. The sign-off counts 264
nets rerouted, every one of them.

Rounding paths
~~~~~~~~~~~~~~

``make grade-eco-report`` on the flow's extraction, worst setup at SS and
hold at FF of each set's read path (lanes 0 to 3 each read both sets through
one cell, so both sets give the same path):

====  ==============  ==============  ============  ============
lane  setup, g7       setup, ge11     hold, g7      hold, ge11
====  ==============  ==============  ============  ============
0     +75.8 ps        +59.6 ps        +48.6 ps      +63.7 ps
1     +67.4 ps        +47.1 ps        +45.6 ps      +58.6 ps
2     +67.4 ps        +56.3 ps        +82.4 ps      +97.2 ps
3     +111.3 ps       +55.4 ps        +80.5 ps      +96.1 ps
====  ==============  ==============  ============  ============

The change costs the rounding paths 11 to 56 ps, against 42 to 93 ps in release 1.2's
revision, and the rounding paths keep 47 ps or more. The block's worst path
at SS is elsewhere, as in the grade (+41.5 ps at sign-off on both).

Wiring
~~~~~~

``make grade-eco-wiring`` routes both layouts globally afresh:

======  ================  ====
layout  overflow entries  peak
======  ================  ====
g7      840               110
ge11    758               82
======  ================  ====

The fresh route of the changed layout came out with less overflow than that
of the grade. Neither is the routing that the layouts carry, and the
changed nets are 264 of 39,169, so the difference shows how far a fresh
global route of the same block varies rather than a gain. Free tracks on M4
and M5 within 5 um of the used spares (least / median), before and after:

======  =====  ==========  ==========  ===========  ===========
group   count  M4 before   M4 after    M5 before    M5 after
======  =====  ==========  ==========  ===========  ===========
lane0   30     39 / 54     27 / 39.5   112 / 137.5  103 / 123.5
lane1   30     25 / 43.5   18 / 33     95 / 119.5   87 / 108
lane2   31     45 / 72     31 / 47     137 / 156    113 / 139
lane3   29     42 / 62     32 / 41     111 / 138    104 / 128
======  =====  ==========  ==========  ===========  ===========

Held wiring
~~~~~~~~~~~

``flow/eco_route.tcl`` holds every other net as special wiring while it
routes the changed nets. ``make grade-eco-route-probe`` tests the reason on
a scratch copy: it routes the changed nets of ge11 once with the router's
own incremental routing alone (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``) and compares every other net
shape by shape with its input.

::

    read build/exu_1106/eco/flow/7_patch.odb, nets of build/exu_1106/eco/flow/changed_nets.txt
    264 changed nets, 38905 other nets with 1090546 shapes, 7 dont_touch nets (2.511 s)
    global route: 264 nets, 0 wires dropped (3.094 s)
    detailed route done (5.18 s)
    nets routed: 264 of 264 changed nets, 0 with two or more pins unrouted
    router violations: 0 at the last check, 0 in build/exu_1106/eco/route_probe/reports/route_probe_drc.rpt, 0 of them on changed nets
    cells added by the router: 0
    other nets changed: 1 of 38905 (6.283 s)
      kinds: wire changed 1
      nets by layer: V1 1, M2 1, V2 1, M3 1
    first 1 changed other nets (name, kind, layers, shapes lost, shapes gained):
      net4654: wire changed on V1, M2, V2, M3, 4 lost, 4 gained
    run time: 6.284 s

The router moved the pin access of one other net (``net4654``) by a track
to make way, so the hold stays. On release 1.2's revision the same probe
moved 4 other nets (V1 to M4), and on ge10 2. The comparison was seen to
fail on an input with one other net's wire removed (1 net changed without
routing, 5 with it).

DRC windows
~~~~~~~~~~~

The changed wiring of ge11 lies in 21 of the die's 153 DRC windows
(``make grade-eco-windows``, column,row)::

    15,4 1,5 2,5 13,5 14,5 15,5 16,5 0,6 1,6 2,6 3,6 4,6 13,6 14,6 15,6 16,6 0,7 1,7 2,7 3,7 14,7

The default draw of ge11 and the ``--seed`` draws 1 to 25, each run as
``signoff run signoff/exu_1106_eco.toml --only drc --seed N -j 4 --out
build/signoff-ge-drc-sN`` (26 draws, see the DRC coverage record),
reached 21 of them and 140 of the 153 windows, with 0 violations and
no marker outside the stock classes. Every window of changed wiring was
drawn, seed 25 drawing the last (0,6), so the draws stopped there. The
draws of seeds 26 to 28, which were running then, were stopped and are not
counted.

Workload trace
~~~~~~~~~~~~~~

``make grade-eco-trace`` (run t2, on the netlist of ge11) simulates the
sustained workload on the grade's ECO netlist, on the 983.04 MHz ECO
revision's netlist and on that revision's RTL, as described for release
1.2. Each run ends in BENCH PASS after 4,592 cycles, and the grade's ECO
netlist equals the 983.04 MHz ECO revision's edge for edge:

::

    compare_trace: comparing 2731 with 2731 lines from the first edge, every port but scan_out
    compare_trace: PASS
    compare_trace: comparing 2728 with 2728 lines from edge 90, every port but scan_out
    compare_trace: PASS
    grade-eco-trace: PASS

``make signoff`` now runs this comparison after the grade ECO's own checks
and counts its failure. Given a copy of the three runs with one line of the
grade's trace changed (``st_data`` at edge 1248), the comparison fails on
both references.

All-layer revision of release 1.2
---------------------------------

Count before the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

The changed wiring lies in 29 of the die's 153 DRC windows
(``make grade-eco-windows``). The default draw of ge7 and 27 further
``--seed`` draws (28 in all, see the DRC coverage record) reached 28 of
them, with 0 violations and no marker outside the stock classes. Window
15,7, by the east edge with four shapes of changed wiring, was never drawn;
the draws stopped at 28, short of 40, when the release had to land, and
that window stays open.
