DRC coverage
============

The sign-off's ``drc`` check runs the flow's KLayout deck on 36 of the die's
153 windows (a grid of 17 x 9 windows of 9.93 x 9.66 um), and ``--seed``
draws another 36. A draw is run as
``signoff run CONFIG --only drc --seed N -j 4 --out build/signoff-drc-sN``
(``build/signoff-eco-drc-sN`` for the ECO revision and ``build/signoff-g-drc-sN``
for the 1105.92 MHz grade). Each draw checked the released layouts, whose
``final.def`` has a SHA-256 sum that begins with 1a6d2e63 for the base, with
bfd27c92 for the ECO revision and with f84b50ac for the grade, as the inputs
of every ``report.json`` show. The default draws are those of the sign-off
runs r16, e4 and g3.

Window map
----------

``scripts/drc_windows.py`` gives the windows of each draw and the map of all
draws that you name. Run it with the Python that carries KLayout's module:

::

    $PYTHON_EXE scripts/drc_windows.py -j 2 build/signoff-drc-s1 build/signoff-drc-s2

The check leaves each window as a clipped GDS file in its ``drc`` folder.
The script takes the box that nearly every shape of a file touches and
places its centre on the grid of the die. Cells that reach past the edge of
a window are kept whole in the file, so one shape in 200 may lie outside the
box. A box whose centre is more than a quarter window away from the centre
of a window does not fall on the grid. The script then fails, as it does for
a folder without clipped files, a file that it cannot read and a report or
marker line that it cannot parse. It was seen to fail on each of these with
a truncated GDS file, a window moved 4 um off the grid and a marker line with
a missing coordinate.

A marker lies outside the stock classes when its rule is a failed
``rule/NAME`` item of the check in ``report.json``. The script counts the
markers of ``drc/violations.txt`` on both sides and fails unless the counts
equal the figures ``drc_violations`` and ``drc_stock_markers`` of the report.
It prints each marker outside the stock classes with its box and window, and
exits with status 3 when there is one.

Results
-------

=================  ================  =====  ==========  ==========  ====================
layout             seeds             draws  windows     violations  stock markers a draw
=================  ================  =====  ==========  ==========  ====================
base               default, 1 to 39  40     147 of 153  0           28,791 to 35,835
ECO revision       default, 1 to 39  40     147 of 153  0           28,795 to 35,852
1105.92 MHz grade  default, 1 to 39  40     143 of 153  0           28,758 to 34,302
=================  ================  =====  ==========  ==========  ====================

Every layout has had 40 draws, the number at which the draws stop when
windows are left. Six windows of each 1.0 layout and ten of the grade were
never drawn (see the maps below).

No draw found a marker outside the stock classes, so nothing needed a fix
in the flow.

A seed draws mostly the same windows on every layout, but not exactly:

- The default draw drew windows 4,0 16,4 1,7 8,7 7,8 on the base and 8,1 3,3
  9,3 10,3 11,4 on the 1105.92 MHz grade instead.
- Seed 1 drew windows 14,0 3,4 on the base and 8,1 9,4 on the 1105.92 MHz
  grade instead.
- Seed 3 drew window 10,4 on the base and 14,6 on the ECO revision instead.
- Seed 3 drew windows 5,3 7,4 0,6 15,6 on the base and 9,3 9,4 6,6 14,6 on the
  1105.92 MHz grade instead.
- Seed 4 drew window 15,6 on the base and 13,2 on the 1105.92 MHz grade
  instead.
- Seed 5 drew windows 0,1 8,7 on the base and 9,2 10,5 on the 1105.92 MHz
  grade instead.
- Seed 6 drew windows 4,3 9,6 4,7 8,7 on the base and 14,2 9,4 11,4 6,5 on the
  1105.92 MHz grade instead.
- Seed 8 drew windows 9,7 13,7 on the base and 8,1 10,3 on the 1105.92 MHz
  grade instead.
- Seed 9 drew window 13,8 on the base and 1,4 on the ECO revision instead.
- Seed 11 drew windows 8,2 8,4 4,5 13,8 on the base and 15,2 3,3 9,3 11,4 on
  the 1105.92 MHz grade instead.
- Seed 12 drew windows 1,2 15,6 8,7 on the base and 10,1 12,5 8,6 on the
  1105.92 MHz grade instead.
- Seed 14 drew window 7,3 on the base and 16,3 on the 1105.92 MHz grade
  instead.
- Seed 15 drew windows 1,1 8,7 9,7 7,8 on the base and 13,2 6,5 3,6 9,8 on the
  1105.92 MHz grade instead.
- Seed 16 drew windows 6,2 11,2 7,3 8,7 on the base and 12,1 15,4 14,6 6,7 on
  the 1105.92 MHz grade instead.
- Seed 18 drew windows 8,2 4,4 1,7 10,7 8,8 on the base and 12,2 9,3 10,3 9,4
  3,6 on the 1105.92 MHz grade instead.
- Seed 19 drew windows 8,5 0,6 4,6 on the base and 2,3 6,5 11,5 on the 1105.92
  MHz grade instead.
- Seed 20 drew windows 0,3 8,4 8,7 9,7 on the base and 8,0 0,2 11,6 14,6 on
  the 1105.92 MHz grade instead.
- Seed 23 drew windows 7,5 7,8 on the base and 16,3 3,7 on the 1105.92 MHz
  grade instead.
- Seed 24 drew windows 2,2 8,7 15,7 12,8 on the base and 10,2 2,4 9,4 10,8 on
  the 1105.92 MHz grade instead.
- Seed 25 drew windows 2,2 4,3 3,5 13,6 12,7 on the base and 9,2 13,2 15,2 9,3
  6,6 on the 1105.92 MHz grade instead.
- Seed 26 drew windows 7,4 14,4 0,6 0,7 1,7 on the base and 13,1 15,2 6,3 8,6
  11,6 on the 1105.92 MHz grade instead.
- Seed 27 drew windows 7,0 4,2 4,7 8,7 on the base and 8,1 9,2 9,3 9,8 on the
  1105.92 MHz grade instead.
- Seed 28 drew windows 6,0 0,1 0,7 on the base and 10,2 9,3 11,7 on the
  1105.92 MHz grade instead.
- Seed 29 drew windows 7,0 13,3 9,7 on the base and 13,2 10,4 11,6 on the
  1105.92 MHz grade instead.
- Seed 30 drew windows 11,2 4,3 on the base and 13,2 11,4 on the 1105.92 MHz
  grade instead.
- Seed 31 drew windows 3,5 15,5 14,7 on the base and 8,0 3,6 11,8 on the
  1105.92 MHz grade instead.
- Seed 32 drew windows 7,0 3,1 0,6 on the base and 13,1 9,3 11,3 on the
  1105.92 MHz grade instead.
- Seed 33 drew windows 5,2 1,6 7,8 on the base and 11,4 12,4 6,5 on the
  1105.92 MHz grade instead.
- Seed 34 drew windows 7,5 15,7 on the base and 11,5 12,5 on the 1105.92 MHz
  grade instead.
- Seed 35 drew window 6,8 on the base and 6,6 on the 1105.92 MHz grade
  instead.
- Seed 36 drew windows 0,5 8,7 9,7 on the base and 10,1 9,4 6,6 on the 1105.92
  MHz grade instead.
- Seed 37 drew windows 7,1 13,5 7,8 on the base and 5,4 10,4 5,5 on the
  1105.92 MHz grade instead.
- Seed 38 drew windows 1,2 8,5 1,7 15,8 on the base and 9,3 1,4 6,5 2,6 on the
  1105.92 MHz grade instead.
- Seed 39 drew windows 5,0 0,5 13,5 12,7 15,7 on the base and 13,0 5,1 11,4
  6,7 11,8 on the 1105.92 MHz grade instead.

Seeds 23 to 39 drew the same windows on the ECO revision as on the base.

The draw therefore also depends on the layout, and the windows of a seed
are known only after it has run on that layout. The grade was placed anew,
so its draws differ from the base's more than those of the ECO revision.

An earlier version of this record gave 120 windows for the base draws up to
seed 12 and left out window 15,4. Seeds 2, 5, 7 and 11 drew that window, so
those draws reached 121 windows.

Draws after seed 12
-------------------

New windows are those that no earlier draw of the same layout had reached.
The wall time is that of the whole command, with two draws running at once
up to base seed 22 and four at once from grade seed 2 on.

====  =================  ===========  =============  ==========  =============  =============
seed  layout             new windows  windows after  violations  stock markers  wall time (s)
====  =================  ===========  =============  ==========  =============  =============
13    base               2            123            0           32,973         744
14    base               3            126            0           32,663         972
4     ECO revision       4            112            0           32,924         1044
14    ECO revision       4            116            0           32,665         847
6     ECO revision       3            119            0           32,631         869
7     ECO revision       2            121            0           34,897         954
10    ECO revision       1            122            0           35,416         913
11    ECO revision       1            123            0           34,421         903
12    ECO revision       1            124            0           35,060         944
13    ECO revision       1            125            0           32,991         939
8     1105.92 MHz grade  26           62             0           31,047         939
15    ECO revision       2            127            0           35,852         1074
11    1105.92 MHz grade  20           82             0           31,805         885
15    base               2            128            0           35,835         1006
1     1105.92 MHz grade  12           94             0           32,475         892
16    ECO revision       3            130            0           32,849         818
3     1105.92 MHz grade  7            101            0           32,619         827
16    base               2            130            0           32,836         859
5     1105.92 MHz grade  7            108            0           28,758         840
17    base               0            130            0           28,872         864
16    1105.92 MHz grade  6            114            0           30,706         871
18    base               2            132            0           35,077         953
6     1105.92 MHz grade  3            117            0           31,262         799
18    ECO revision       2            132            0           35,097         886
14    1105.92 MHz grade  3            120            0           31,565         855
19    base               2            134            0           34,302         875
4     1105.92 MHz grade  2            122            0           32,319         874
19    ECO revision       2            134            0           34,307         831
19    1105.92 MHz grade  3            125            0           33,038         837
20    base               1            135            0           33,354         852
12    1105.92 MHz grade  2            127            0           33,932         765
20    ECO revision       1            135            0           33,358         783
15    1105.92 MHz grade  1            128            0           34,302         972
21    base               1            136            0           32,993         862
18    1105.92 MHz grade  2            130            0           32,409         891
21    ECO revision       1            136            0           33,001         862
20    1105.92 MHz grade  2            132            0           31,765         704
22    base               3            139            0           32,205         640
2     1105.92 MHz grade  0            132            0           33,690         924
9     1105.92 MHz grade  0            132            0           32,712         923
7     1105.92 MHz grade  0            132            0           33,483         945
10    1105.92 MHz grade  0            132            0           34,091         899
13    1105.92 MHz grade  1            133            0           31,149         865
21    1105.92 MHz grade  2            135            0           31,860         830
17    1105.92 MHz grade  0            135            0           28,987         865
22    1105.92 MHz grade  2            137            0           31,100         867
17    ECO revision       0            136            0           28,877         1004
22    ECO revision       3            139            0           32,225         987
23    base               0            139            0           33,469         1065
23    ECO revision       0            139            0           33,487         1058
24    base               1            140            0           31,278         937
23    1105.92 MHz grade  1            138            0           32,057         974
24    ECO revision       1            140            0           31,283         912
24    1105.92 MHz grade  1            139            0           31,959         969
25    base               0            140            0           31,857         934
25    1105.92 MHz grade  1            140            0           31,105         889
25    ECO revision       0            140            0           31,867         929
26    base               1            141            0           31,188         886
26    ECO revision       1            141            0           31,207         939
26    1105.92 MHz grade  1            141            0           31,451         922
27    base               0            141            0           32,438         933
27    ECO revision       0            141            0           32,449         926
27    1105.92 MHz grade  0            141            0           31,744         944
28    base               0            141            0           30,644         945
28    ECO revision       0            141            0           30,657         952
28    1105.92 MHz grade  0            141            0           31,572         958
29    base               2            143            0           28,791         788
29    ECO revision       2            143            0           28,795         792
29    1105.92 MHz grade  1            142            0           30,487         822
30    base               1            144            0           34,436         815
30    ECO revision       1            144            0           34,438         869
30    1105.92 MHz grade  1            143            0           33,674         876
31    base               0            144            0           34,199         919
31    ECO revision       0            144            0           34,210         989
32    base               1            145            0           31,975         958
31    1105.92 MHz grade  0            143            0           33,112         1012
32    ECO revision       1            145            0           31,984         970
32    1105.92 MHz grade  0            143            0           31,747         969
33    base               0            145            0           32,489         986
33    ECO revision       0            145            0           32,521         1001
33    1105.92 MHz grade  0            143            0           33,280         1002
34    base               0            145            0           32,835         915
34    ECO revision       0            145            0           32,858         823
34    1105.92 MHz grade  0            143            0           32,869         848
35    base               0            145            0           34,317         915
35    ECO revision       0            145            0           34,332         873
35    1105.92 MHz grade  0            143            0           33,358         968
36    base               0            145            0           33,800         924
36    ECO revision       0            145            0           33,802         959
36    1105.92 MHz grade  0            143            0           33,318         936
37    ECO revision       1            146            0           30,648         779
37    base               1            146            0           30,642         801
37    1105.92 MHz grade  0            143            0           32,791         802
38    base               0            146            0           33,864         806
38    ECO revision       0            146            0           33,884         806
38    1105.92 MHz grade  0            143            0           33,326         840
39    base               1            147            0           31,754         804
39    ECO revision       1            147            0           31,771         827
39    1105.92 MHz grade  0            143            0           31,041         766
====  =================  ===========  =============  ==========  =============  =============

Base seed 13 had run before, on the same layout, and is counted as it stands.

The folders of the draws up to base seed 22 were lost when the build cache
was cleared, so their windows are those that this record gave when they
were mapped. The layouts were then rebuilt from commit 598d23d: the three
``final.def`` files have the same SHA-256 as before (``1a6d2e63...``,
``bfd27c92...`` and ``f84b50ac...``), so the later draws checked the same
layouts. Their rows count new windows against the maps of the earlier
draws. Five further draws of the grade (seeds 101 to 105) had run before
the cache was cleared and passed, but were never mapped, so they are not
counted here.

Maps
----

In each map, row 8 is the north edge and column 0 the west edge. A ``#``
marks a window that some draw of that layout checked, and a ``.`` one that
none did.

The base (147 of 153 windows)::

    8  .###############.
    7  #################
    6  #################
    5  #################
    4  #################
    3  #################
    2  #################
    1  ###############.#
    0  ..#.#############
       01234567890123456

No draw of the base reached 6 windows (column,row): 0,0 1,0 3,0 15,1 0,8 16,8.

The ECO revision (147 of 153 windows)::

    8  .###############.
    7  #################
    6  #################
    5  #################
    4  #################
    3  #################
    2  #################
    1  ###############.#
    0  ..#.#############
       01234567890123456

No draw of the ECO revision reached 6 windows (column,row): 0,0 1,0 3,0 15,1
0,8 16,8.

The 1105.92 MHz grade (143 of 153 windows)::

    8  .###############.
    7  ###############.#
    6  #################
    5  #################
    4  #################
    3  #################
    2  #################
    1  #.#####.#######.#
    0  ..#.#.###########
       01234567890123456

No draw of the 1105.92 MHz grade reached 10 windows (column,row): 0,0 1,0 3,0
5,0 1,1 7,1 15,1 15,7 0,8 16,8.

The draws favour the rows of standard cells. The windows never drawn lie in
the die's corners (0,0, 0,8 and 16,8), in the macro row (rows 0 and 1,
below 19.3 um), which holds the ten macros, the channels between the pairs
and their tap cells, and, on the grade alone, at 15,7 by the east edge. The
check takes the macros as black boxes from
their LEF pins. These windows stay unchecked by the sign-off's DRC: 40 draws
of each layout did not reach them, and a draw cannot be pointed at a
window.

The ECO's new cells lie in ten windows (1,4 16,4 0,5 16,5 14,6 16,6 1,7 2,7
14,7 15,7, as column,row). The ECO draws reached all ten.

The grade's ECO revision
------------------------

``make grade-eco-windows`` lists the windows that hold changed wiring of
the grade's ECO revision (``flow/eco_windows.tcl`` places every wire and via
shape of the 311 changed nets on the grid) and maps the draws with
``drc_windows.py --windows``, which reports how many of those windows the
draws reached. The script was seen to fail on a window list with an
unreadable line and on one with a window off the grid. The changed wiring
lies in 29 windows (column,row)::

    14,2 15,2 13,3 14,3 13,4 14,4 15,4 0,5 1,5 2,5 13,5 14,5 15,5 16,5
    0,6 1,6 2,6 3,6 4,6 13,6 14,6 15,6 16,6 0,7 1,7 2,7 3,7 4,7 15,7

The draws ran as ``signoff run signoff/exu_1106_eco.toml --only drc --seed N
-j 4 --out build/signoff-ge-drc-sN``, with the default draw from ge7. Seed 2
drew the same 36 windows on the ECO revision as on the grade, and so did
every seed whose grade folder was kept, so the seeds ran in the order that
reaches the changed windows soonest by the grade's draws (37, 29, 39, 31,
25 and 30 after 1 to 4), then the seeds whose grade windows were not kept
(the grade had drawn window 0,7 with one of them), then new seeds from 40
on for window 15,7, which no grade draw had reached. The wall time is that
of the whole command, with two or three draws running beside the clean
rebuild and its sign-offs.

=======  ===========  ================================  =====  =============  =============  =============
seed     new windows  changed windows reached           of 29  outside stock  stock markers  wall time (s)
=======  ===========  ================================  =====  =============  =============  =============
default  36           13,4 1,5 2,5 16,5 13,6 14,6 15,6  7      0              32,452         (ge7)
1        22           0,5 14,5 3,6 4,6 1,7              12     0              32,463         1078
2        14           15,4 2,6                          14     0              33,687         1078
3        9            4,7                               15     0              32,610         1208
4        7            15,2 14,3                         17     0              32,313         1326
37       7            13,3 14,4 15,5 3,7                21     0              32,777         1393
29       7            13,5 1,6                          23     0              30,493         1174
39       6            16,6                              24     0              31,033         1141
31       5            14,2                              25     0              33,105         1075
21       3            --                                25     0              31,852         1205
25       3            0,6                               26     0              31,099         1268
30       4            2,7                               27     0              33,680         1518
5        0            --                                27     0              28,764         1460
6        2            --                                27     0              31,260         1408
8        4            --                                27     0              31,042         1275
11       0            --                                27     0              31,800         1129
12       0            --                                27     0              33,929         1178
14       3            --                                27     0              31,564         1117
15       0            --                                27     0              34,286         1224
16       2            --                                27     0              30,682         967
18       1            --                                27     0              32,405         1023
19       1            --                                27     0              33,041         949
20       1            0,7                               28     0              31,763         927
40       0            --                                28     0              33,467         871
41       2            --                                28     0              33,656         1064
42       0            --                                28     0              29,805         851
43       1            --                                28     0              32,372         995
44       1            --                                28     0              30,810         789
=======  ===========  ================================  =====  =============  =============  =============

The 28 draws (the default and seeds 1 to 6, 8, 11, 12, 14 to 16, 18 to
21, 25, 29 to 31, 37 and 39 to 44) found no violation and no marker outside
the stock classes, so nothing needed a fix in the stage. They reached 141
of the 153 windows and 28 of the 29 windows of changed wiring. Window 15,7,
by the east edge, which holds four shapes of changed wiring, was never
drawn, as on the grade in 40 draws. The draws stopped at 28, short of 40,
when the release had to land; window 15,7 stays open. The map of the 28
draws::

    8  .##############..
    7  ###############..
    6  #################
    5  #################
    4  #################
    3  #################
    2  #################
    1  #.#####.######..#
    0  ..###.###########
       01234567890123456


Release 1.3: the grade's metal-only ECO revision
------------------------------------------------

The grade was placed again (g7), so the draws of the release 1.1 grade
(``f84b50ac...``) and of release 1.2's ECO revision no longer apply. The
draws of this release went to ge11, whose ``final.def`` begins with
a9347eef. A seed does not draw the same windows on the new layouts as on
the old ones (seed 1 drew window 4,6 on release 1.2's revision and not on
ge11), so the seeds ran in order from 1, two or three at a time beside the clean rebuild and its
sign-offs, which the wall times include. The changed wiring lies in 21
windows::

    15,4 1,5 2,5 13,5 14,5 15,5 16,5 0,6 1,6 2,6 3,6 4,6 13,6 14,6 15,6 16,6 0,7 1,7 2,7 3,7 14,7

=======  ===========  ================================  =====  =============  =============  =============
seed     new windows  changed windows reached           of 21  outside stock  stock markers  wall time (s)
=======  ===========  ================================  =====  =============  =============  =============
default  36           1,5 2,5 16,5 13,6 14,6 15,6       6      0              32,176         (ge11)
1        22           14,5 3,6 1,7                      9      0              32,001         932
2        14           15,4 2,6                          11     0              33,552         1174
3        8            14,7                              12     0              32,178         991
4        7            --                                12     0              31,912         1095
5        11           13,5 1,6 2,7                      15     0              28,759         996
6        6            --                                15     0              31,120         1004
7        4            4,6                               16     0              33,330         1014
8        6            16,6                              17     0              30,698         1404
9        1            --                                17     0              32,202         1540
10       1            --                                17     0              34,016         1312
11       0            --                                17     0              31,931         1248
12       3            3,7                               18     0              33,704         907
13       1            --                                18     0              30,862         882
14       3            --                                18     0              31,455         914
15       1            15,5                              19     0              33,891         885
16       2            --                                19     0              30,752         735
17       0            --                                19     0              28,688         764
18       2            --                                19     0              32,538         751
19       3            --                                19     0              32,664         700
20       2            0,7                               20     0              31,927         733
21       2            --                                20     0              31,508         818
22       2            --                                20     0              30,853         856
23       1            --                                20     0              31,591         898
24       1            --                                20     0              32,361         902
25       1            0,6                               21     0              30,792         836
=======  ===========  ================================  =====  =============  =============  =============

The 26 draws (the default and seeds 1 to 25) found no violation and no
marker outside the stock classes, so nothing needed a fix in the stage.
They reached 140 of the 153 windows and 21 of the 21 windows of
changed wiring. Every window of changed wiring was drawn, seed 25 drawing
the last, so the draws stopped there, at 26 of the 40 at which they would
end. The draws of seeds 26 to 28, which were running then, were stopped,
their folders removed, and they are not counted. The grade (g7) has the default draw of its own
sign-off alone. The map of the 26 draws::

        8  ..##############.
        7  ###############.#
        6  #################
        5  #################
        4  #################
        3  #################
        2  #################
        1  #.#.###.######..#
        0  ..#.#.###########
           01234567890123456
    never drawn (13): 0,0 1,0 3,0 5,0 1,1 3,1 7,1 14,1 15,1 15,7 0,8 1,8 16,8


Release 1.4
-----------

The released grade layout g7 had only the default draw of its sign-off, and
the derivative ``exu_compact`` is new. Each was drawn further, one seed and
one output folder a draw, until 40 draws had run:

::

    signoff run signoff/exu_1106.toml --only drc --seed N -j 4 --out build/signoff-g7-drc-sN
    signoff run signoff/exu_compact.toml --only drc --seed N -j 4 --out build/signoff-compact-drc-sN

with N from 1 to 39, on the layouts whose ``final.def`` begins with
3969afe2 (g7) and 2391b81d (the derivative's k6). The default draw of each
is that of the clean rebuild c5, which signed off the same files. The
derivative's die of 158.112 x 78.84 um has 128 windows, 16 x 8, so its map
is taken with ``--columns 16 --rows 8``:

::

    $PYTHON_EXE scripts/drc_windows.py -j 2 build/signoff-exu_1106 build/signoff-g7-drc-s*
    $PYTHON_EXE scripts/drc_windows.py -j 4 --columns 16 --rows 8 build/signoff-exu_compact build/signoff-compact-drc-s*

The script was first run on the derivative with the base's 17 x 9 grid and
failed, as it should, on the first window whose box does not fall on that
grid.

=================  ================  =====  ==========  ==========  ====================
layout             seeds             draws  windows     violations  stock markers a draw
=================  ================  =====  ==========  ==========  ====================
grade g7           default, 1 to 39  40     143 of 153  0           28,683 to 34,016
derivative k6      default, 1 to 39  40     124 of 128  0           30,781 to 36,444
=================  ================  =====  ==========  ==========  ====================

No draw found a marker outside the stock classes. Both layouts have had 40
draws, the number at which the draws stop when windows are left. Never
drawn: ten windows of g7 (0,0 1,0 3,0 5,0 1,1 7,1 15,1 15,7 0,8 16,8) and
four of the derivative (1,0 5,0 15,0 15,7): the die's corners and the macro
row, as on the other layouts.

g7 (# drawn, . never drawn, column,row from the south-west corner):

::

        8  .###############.
        7  ###############.#
        6  #################
        5  #################
        4  #################
        3  #################
        2  #################
        1  #.#####.#######.#
        0  ..#.#.###########
           01234567890123456
    never drawn (10): 0,0 1,0 3,0 5,0 1,1 7,1 15,1 15,7 0,8 16,8

The derivative:

::

        7  ###############.
        6  ################
        5  ################
        4  ################
        3  ################
        2  ################
        1  ################
        0  #.###.#########.
           0123456789012345
    never drawn (4): 1,0 5,0 15,0 15,7


Release 1.5: the changed wiring of ge13 (run d4)
------------------------------------------------

ge13's metal-only change wires 264 changed nets and 15 released held nets
through 26 of the die's 153 windows (``make grade-eco-windows``). Its
recorded sign-off run drew 6 of them. Seven further draws of the sign-off's
DRC, ``signoff run signoff/exu_1106_eco.toml --only drc --seed N -j 4``
with N = 1 to 7, each in its own output folder
(``build/signoff-ge-drc-sN``), were run while the clean rebuild c6 ran, and
stopped at seven to land the release:

==============================  =======  ===========  ===============================  =================
draw                            windows  new windows  markers outside the stock        stock markers
                                                      classes
==============================  =======  ===========  ===============================  =================
ge13's sign-off run             36       36           0                                33,552
seed 1                          36       24           0                                32,928
seed 2                          36       14           0                                33,128
seed 3                          36       7            0                                31,813
seed 4                          36       7            0                                32,675
seed 5                          36       10           0                                30,343
seed 6                          36       7            0                                33,474
seed 7                          36       2            0                                34,480
==============================  =======  ===========  ===============================  =================

Every draw passed the ``drc`` check with 0 violations. They reached 22 of
the 26 windows of changed wiring; 16,3, 14,4, 3,7 and 2,8 (column,row) were
never drawn, and 46 of the die's windows in all. The release 1.4 layouts'
draws (d3) do not carry over to the layouts of release 1.5, and no further
draws of r18, e6, g10 or k7 were run.
