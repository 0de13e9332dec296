1105.92 MHz grade
=================

The grade ``exu_1106`` is the released RTL built for ``core_clk`` at
1105.92 MHz (904.22 ps) at SS, with the four ``core_clk`` port budgets cut
to the same share of the period. It keeps the ports, pins, pin order and
outline of the 983.04 MHz base, and the sign-off's ``frozen`` check holds
its layout to the base's routed ``final.def``. ``make grade-layout`` builds
it in ``build/exu_1106`` with ``constraints/exu_1106_func.sdc``,
``constraints/exu_1106_shift.sdc`` (from release 1.3) and the settings in
``flow/exu_1106.tcl``, and ``make grade-classes`` and ``make
grade-spares`` give the tables below. Slack is at SS and hold at FF.

Runs
----

====  ============================================  ==================  ==========  =========  ==============================
run   change                                        stage reached       WNS (ps)    hold (ps)  result
====  ============================================  ==================  ==========  =========  ==============================
g1    the 1.0 flow unchanged, grade constraints     GDS                 +14.3       +7.6       flow figures; core sized from
                                                                                               the netlist, 164.92 um wide
g2    base's core kept, spares spread by the        sign-off            +22.8       +6.4       all checks pass but ``record``
      lanes, operand selects and register port                                                 (no row yet)
g3    repair after routing keeps 25 ps of setup     sign-off            +44.5       +8.2       SIGNOFF PASS, recorded
      and 8 ps of hold in hand
====  ============================================  ==================  ==========  =========  ==============================

g1 ran the flow of release 1.0 as it stands under the grade's constraints.
Synthesis met the estimate of 904 ps with 4 ps to spare (29,283 cells, 3.7%
SLVT), and placement met the period with 29.9 ps. The floorplan sized the
core from this netlist, whose cells take 20.5 um2 more than the base's, so the core
came out 164.92 um wide in place of 164.43 um, and the outline would have
failed the ``frozen`` check. The layout picture of g1 is
``runs/grade/g1_layout.png``.

g2 keeps the base's core of 164.43 x 82.62 um (``core_size``), so that the
die, the rows and every pin fall where the base has them, and it spreads the
spare cells as described below in place of the base's rounding ECO room.
The sign-off passed every check but ``record``, which wants a recorded row
for a new configuration: setup +22.8 ps at SS, hold +6.4 ps at FF, port
register skew 22.3 ps, IR drop 2.27%.

g3 adds the repair margins. The limiting paths of g2 after routing were the
register-port counters (+18.9 ps in the flow), the MAC write-back through
the bypass and the adder into the MAC operands, all within 60 ps of each
other, so a margin on the repair after routing reaches all three classes
and leaves the rest alone. The flow's slack went from +18.9 to +40.3 ps
and its hold from +7.0 to +8.4 ps, for 11 um2 more cell area and SLVT
still at 1.1% of cells (421, measured by the own check).

The sign-off of g3 (``signoff run signoff/exu_1106.toml --record``) passed
29 checks and recorded the grade's row in ``runs/signoff.csv``:

========================================  ==================================
figure                                    g3
========================================  ==================================
setup slack, func at SS / TT / FF         +44.5 / +266.6 / +298.2 ps
setup slack, shift at SS                  +450.2 ps
hold slack at SS / TT / FF                +22.9 / +15.4 / +8.2 ps
``core_clk`` mean arrival, SS / TT / FF   259.5 / 189.5 / 150.3 ps
port register spread, SS / TT / FF        22.8 / 16.5 / 12.5 ps (at most 45.2)
clock skew, clock slew                    33.1 ps, 39.9 ps
cells, cell area                          29,273 synthesized, 36,778 placed,
                                          5,583 um2, 59.1% of the core
power, workload at TT                     102.6 mW (macros 89.3, clock 2.5,
                                          leakage 1.34)
static IR drop, VDD / VSS                 2.27% / 2.02%
DRC, LVS, routing                         0 violations, LVS pass
own checks (``make grade-own-checks``)    4 of 4 (scan shift, X after
                                          reset, clock arrival, SLVT 1.1%)
========================================  ==================================

The placed layout of g3 is in release 1.2's ``doc/exu_1106_layout.png``. Both loops and
every class now have 40 ps or more at SS. No RTL change was
needed, because every class closed by the implementation alone.

Worst path of each class
------------------------

The worst setup path of each class at SS, from ``make grade-classes`` on
each run's placement (ideal clocks, wire estimate) and final layout
(propagated clocks, extracted wires). The counters are the register port's
32-bit ``stalls``, ``macops`` and ``bundles`` counters, which synthesis
built as a ripple of OR gates 24 stages deep.

===============  ============  ============  ============  ============  ============
class            g1 placed     g1 final      g2 final      g3 placed     g3 final
===============  ============  ============  ============  ============  ============
counters         +96.2         +14.3         +18.9         +98.7         +40.3
adder, SB        +123.8        +48.4         +76.7         +85.1         +80.8
adder, MAC       +129.7        +24.4         +53.7         +61.9         +71.0
accumulate       +235.8        +182.7        +165.8        +245.6        +156.6
macro read       +336.1        +348.3        +376.8        +305.5        +385.7
write-back       +77.3         +41.5         +54.2         +102.2        +66.5
port inputs      +327.5        +204.7        +200.7        +319.0        +196.6
port outputs     +193.0        +170.4        +187.7        +204.8        +187.3
block            +29.9         +14.3         +18.9         +53.7         +40.3
===============  ============  ============  ============  ============  ============

At placement the block's worst path is the accumulate overflow flag
(``u_mac_slot.take_set1`` to ``u_mac_slot.acc_overflow``), which no class
above names and which has more than 100 ps after the tree. After the tree
every class between registers loses 40 to 55 ps to the clock: the launch
register's clock is taken late and the capture register's early, with the
5% derate on about 250 ps of insertion delay. The counters lose most,
because their paths are the longest and took no repair at placement.

Congestion
----------

The maps count the global router's tracks over capacity in 10 um tiles,
north at the top, from ``scripts/congestion_map.py`` on each run's
``route_congestion.rpt``. All runs routed in detail with no violation.
Nearly every entry is a horizontal edge with one track over, in the middle
of the die, over and above the ``st`` macro pair where both slots' operand
selects meet the macros' read data.

::

    g1: 360 entries, peak 59              g3: 699 entries, peak 87
     80 |                 |                80 |                 |
     70 |                 |                70 |       .         |
     60 |        .        |                60 |         ...     |
     50 |         . .     |                50 |     .. .=:.     |
     40 |       ...       |                40 |      : :#..     |
     30 |       *   ..    |                30 |      + -@.      |
     20 |   ... *. ..-    |                20 |     :-.-#...    |
     10 |   .-: #...-= .  |                10 |     =---%.:. .  |
      0 |    .. @. :-.    |                 0 |     =:-.%.:.    |
         01234567890123456                     01234567890123456

Spare cells
-----------

The base keeps all 96 spare gates in the room that its floorplan left for
the rounding ECO. The grade places seven groups instead: one for each lane's
accumulators (19 cells with two spare flops), one for each slot's operand
registers and one for the register port (10 cells with one flop each), 106
spares in all with 11 tie cells. Each group is laid out on a 3 um grid
around the placed centre of its registers before legalization. Gate inputs
are tied low and the gates are kept from repair. The spare flops take the
clock, so that a change can use them without a new clock branch, and they
stay off the scan chains.

The spares of each function within 20 um of each lane's write-back logic
(the cells behind the lane's 16 result bits at the write-back register,
back to the accumulators), from ``make grade-spares``:

======  ======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====
layout  lane    AND2   AO21   INV    NAND2   NOR2   OA21   OR2    XOR2   flop   total
======  ======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====
base    0       2      3      0      0       0      2      6      1      0      14
base    1       2      5      3      0       2      2      6      4      0      24
base    2       8      12     16     16      16     8      8      12     0      96
base    3       8      12     16     16      16     8      8      12     0      96
g3      0       2      5      8      8       8      6      2      5      6      50
g3      1       2      6      10     10      10     6      2      6      6      58
g3      2       2      5      9      9       9      5      2      6      5      52
g3      3       2      5      8      8       8      5      2      6      5      49
======  ======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====

Lanes 2 and 3 of the base lie next to its ECO room, and lanes 0 and 1 have
neither an inverter nor a NAND gate within reach. Every lane of the grade
has every function, flops included.

The floorplan check's ``spares`` item was seen to fail on the base's
placement read with the grade's settings (``FAIL spares: 96 spare cells, 0
of them flops, in 8 of 7 groups``). ``make grade-spares`` fails on a stage
without spares (``FAIL: no spare cells in 4_scan``), and
``scripts/congestion_map.py`` stops on a report line that it cannot parse.

Release 1.3: spares planned for the rounding change
---------------------------------------------------

The grade is laid out again with the spare plan of the specification: each
lane's group holds the convergent-rounding patch's gates of each function
plus half again, in SLVT at x2, and is placed by query between the lane's
accumulator bits and the read path loads of their half bit. The layout flow
now also reads the grade's own shift constraints
(``constraints/exu_1106_shift.sdc``), as its sign-off does. RTL, limits,
outline, pins and every other setting are those of g3.

====  ==========================================  ================  ==========  =========  ====================================
run   change                                      stage reached     WNS (ps)    hold (ps)  result
====  ==========================================  ================  ==========  =========  ====================================
g6    the spare plan, and the grade's shift       sign-off          +40.9       +3.5       SIGNOFF PASS, 30 checks; hold at FF
      constraints in the flow                                                              3.5 ps after the flow's +4.9
g7    repair after routing keeps 12 ps of hold    sign-off          +41.5       +7.6       SIGNOFF PASS, 29 checks, recorded
      in hand, not 8
====  ==========================================  ================  ==========  =========  ====================================

g6 met every check, but detailed routing took 3 ps of the 8 ps of hold that
repair left in hand, and the worst hold path at FF (``lastwrite_q[32]`` to
an entry of the bank 1 load queue) kept 3.5 ps. The sign-off command's notes
on closing ("closing: tool traps between a stock flow and sign-off", section
"asap7, at 20,000 cells and more") report that flat timing of a top read
hold inside a block 4 to 6 ps worse than the block alone. No run of this
project measured that figure, since no parent exists here. g7 keeps 12 ps,
for the up to 5 ps that detailed routing takes (3 ps in g6) and those 4 to
6 ps. Its flow ended at +8.8 ps of hold and +36.7 ps of setup, with 389 more
cells than g6 (hold buffers).

The sign-off of g7 (``signoff run signoff/exu_1106.toml --record``) passed
29 checks and recorded the grade's row again in ``runs/signoff.csv``:

========================================  ==============================  ==============================
figure                                    g3                              g7
========================================  ==============================  ==============================
setup slack, func at SS / TT / FF         +44.5 / +266.6 / +298.2 ps      +41.5 / +262.5 / +299.9 ps
setup slack, shift at SS                  +337.2 ps (g5)                  +340.7 ps
hold slack at SS / TT / FF                +22.9 / +15.4 / +8.2 ps         +21.3 / +13.0 / +7.6 ps
port register spread, SS / TT / FF        22.8 / 16.5 / 12.5 ps           17.2 / 12.1 / 9.3 ps
clock latency, skew, slew                 260 ps, 33.1 ps, 39.9 ps        260 ps, 30.5 ps, 33.0 ps
cells, synthesized / placed               29,273 / 36,778                 29,273 / 37,081
cell area, utilization                    5,583 um2, 59.1%                5,594 um2, 59.1%
power, workload at TT                     102.6 mW (leakage 1.34)         102.6 mW (leakage 1.35)
static IR drop, VDD / VSS                 2.27% / 2.02%                   2.27% / 2.02%
DRC, LVS, routing                         0 violations, LVS pass          0 violations, LVS pass
own checks                                4 of 4, SLVT 1.1%               4 of 4, SLVT 2.7%
========================================  ==============================  ==============================


The spares cost 257 cells (234 spares and 23 tie cells, 0.7% of the placed
cells), 2.7% of cells in SLVT against 1.1% in g3 (990 against 421, the 180
planned spares among them), and about 1.6 uW of leakage at TT. Placement
legalizes them among the accumulator registers, which cost nothing that the
classes show: every class keeps 36 ps or more at SS, and the worst path is
still a register-port counter.

===============  ============  ============
class            g3 final      g7 final
===============  ============  ============
counters         +40.3         +36.7
adder, SB        +80.8         +77.6
adder, MAC       +71.0         +67.2
accumulate       +156.6        +161.8
macro read       +385.7        +350.5
write-back       +66.5         +55.2
port inputs      +196.6        +184.5
port outputs     +187.3        +196.1
block            +40.3         +36.7
===============  ============  ============

The spares of each function within 20 um of each lane's write-back logic
(``make grade-spares``) now number 112 to 122 a lane, against 49 to 58 in
g3:

======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====
lane    AND2   AO21   INV    NAND2   NOR2   OA21   OR2    XOR2   flop   total
======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====
0       2      8      8      44      26     14     2      6      6      116
1       2      8      10     46      28     14     2      6      6      122
2       2      7      8      45      27     13     2      6      5      115
3       2      7      8      44      26     13     2      5      5      112
======  =====  =====  =====  ======  =====  =====  =====  =====  =====  =====

The global route of g7's final layout, routed afresh by ``make
grade-eco-wiring``, has 840 overflow entries with a peak of 110 tracks in
a 10 um tile, against 870 and 113 for g3. The placed layout of g7 is
``doc/exu_1106_layout.png``.
