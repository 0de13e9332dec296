Alamosa-EXU integration notes
=============================

``exu`` is one flat hardened block of 168.75 x 86.94 um in ASAP7. Its ten
register-file macros stand along the south edge, the wide interfaces enter on
the north edge, and the register port, the clocks, the resets and the scan
ports enter on the west edge. Signals are routed on M2 to M7 inside the
block, the power grid reaches up to M9, and the supply pins are the block's
M9 straps. You place it as a macro from its LEF abstract and time it from its
Liberty models, or flat from its netlist and parasitics.

Unless a figure names another source, it comes from the whole sign-off run
r18 of the base revision in release 1.5, which ended in SIGNOFF PASS (see
runs/). The base keeps the outline, pins and supply straps of its earlier
releases. The views are made from the same layouts, and the figures under
"Views" come from ``make views`` on them (run v6).

Views
-----

``make views`` builds the views of every revision under
``build/views/REVISION/``, and ``make views-base`` or ``make views-eco`` builds
one. The revisions are listed in ``VIEWS_REVISIONS`` (default ``base eco
exu_1106 exu_1106_eco exu_compact``, where ``exu_1106`` is the 1105.92 MHz
grade, ``exu_1106_eco`` its ECO revision and ``exu_compact`` the compact
derivative), and they read the
sign-off reports that ``make signoff`` leaves, so run that first. Every revision has the same file names.

==================  ==============================================================
file                contents
==================  ==============================================================
``exu.gds``         the layout as routed, with the standard cells' layout. The
                    macro cell ``fakeregfile_64x64`` is empty, because the kit
                    ships no layout for it.
``exu.lef``         the abstract: pins as placed, every layer from M1 to M8
                    blocked over the whole block, and the supply pins on M9
``exu_SS.lib``      timing model at SS (0.63 V, 100 C)
``exu_TT.lib``      timing model at TT (0.70 V, 25 C)
``exu_FF.lib``      timing model at FF (0.77 V, 0 C)
``exu.v``           the routed netlist, with tap and fill cells
``exu.spef``        the parasitics of the routed layout
``exu_func.sdc``    the constraints of the functional mode, stand-alone
``exu_shift.sdc``   the constraints of the scan shift mode, stand-alone
``readback.txt``    each view read back once, with the command and its result
==================  ==============================================================

Each timing model is written in a layout session that loads that corner's
libraries alone, from the revision's ``exu_func.sdc`` without its
``set_driving_cell`` line, so that no driving cell is counted into the arcs.
The models therefore describe the functional mode (``scan_en`` at 0). They
include the 5% derate on cells and wires and the 10% derate on the macro that
the block was signed off with, so leave the block's arcs out of your own
derate. The block was extracted once, with one set of RC rules for every
corner, so there is one SPEF.

M9 is left out of the abstract's obstructions. The block has nothing on M9
but its supply straps, so you may route or strap on M9 between them. M8
carries the block's own grid and stays blocked.

Constraints
~~~~~~~~~~~

The two SDC files stand alone: they source no other file and name only the
block's ports and its own leaf pins, so you read them as they are, with the
netlist and the SPEF or with the models. Every port delay counts from the
clock's arrival at one register clock pin of the block, given in the file as
its reference pin, for example in the base revision's ``exu_func.sdc``::

    set core {-clock core_clk -reference_pin {u_wsteer.g_bank[0].g_entry[14].entry_data_q[4]$_DFF_P_/CLK}}
    set cfg {-clock cfg_clk -reference_pin {u_regport.cfg_wdata_q[24]$_DFFE_PP_/CLK}}
    set_input_delay {*}$core -max 410 $op_inputs

The block's own constraints, from which these are written, take that
reference from the sign-off command's ``at_mean_arrival``, which picks the
register clock pin nearest the mean clock arrival of all the block's
registers. ``make views`` evaluated it on each revision's routed layout with
its SPEF, at SS, TT and FF at once, so the pin is the one nearest the mean at
all three corners, and wrote the pin into the file in place of the call,
with a comment that says where it came from. The chosen pins see their
clock within 0.16 ps of the mean at every corner.

========  ===================================================================
revision  reference pins
========  ===================================================================
base      ``core_clk``: ``u_wsteer.g_bank[0].g_entry[14].entry_data_q[4]$_DFF_P_/CLK``

          ``cfg_clk``: ``u_regport.cfg_wdata_q[24]$_DFFE_PP_/CLK``
eco       ``core_clk``: ``u_wsteer.g_bank[0].g_entry[14].entry_data_q[8]$_DFF_P_/CLK``

          ``cfg_clk``: ``u_regport.cfg_wdata_q[24]$_DFFE_PP_/CLK``
========  ===================================================================

The sign-off timed each corner in a session of its own, so it took the
register nearest the mean at that corner, another pin at each. On the
layout's own extraction at SS, the base revision's pins see the clock
+0.08 ps (``core_clk``) and -0.04 ps (``cfg_clk``) from the mean, and the
read-back below times both modes within 0.11 ps of the sign-off. Because
the reference is a pin inside the block, the port
budgets follow the clock latency that your tree gives the block, as
described under "Port budgets".

Read-back
~~~~~~~~~

``make views`` reads every view back once with the tool that uses it. Each
mode's SDC is read with the netlist and the SPEF at SS in a layout session
that has not sourced the sign-off command's file, and the read-back fails if
the SDC sources any file, defines ``at_mean_arrival``, or names a reference
pin that no port delay counts from as read. Its worst setup and hold slack
are then compared with those of the sign-off run of the same layout, by
default the one that ``make signoff`` leaves in ``build/``, whose report
must name the revision's ``final.def`` with the same digest. The sign-off extracts its own parasitics
and times the inputs of a gate one by one, so the read-back times the mode
once more in that way on the sign-off's parasitics, and fails unless both
slacks are within 1 ps of the sign-off's. They came within 0.17 ps in both
modes of all five configurations (run v6, runs/views.rst). An SDC with its
references dropped landed 110 ps off in setup and 214 ps in hold on the
release 1.0 layout, and failed.

Timed on ``exu.spef`` instead, the functional mode at SS has 29.5 ps setup
and 20.8 ps hold slack with the inputs one by one. The setup slack is 6.3 ps
under the sign-off's, because ``exu.spef`` is the layout tool's extraction,
not the sign-off's.

The read-back of the base revision (``make views-base``) gave these results.

=========  =========================================================================
view       result
=========  =========================================================================
LEF        366 pins on the north edge on M5, 96 on the west edge on M4, VDD and VSS
           with 15 shapes each on M9, M1 to M8 blocked
Liberty    all 462 signal pins of the abstract in each model, and the clock-to-output
           delays and the clocks' period and pulse-width checks fall from SS to TT
           to FF
SDC        both modes read without the sign-off command's file, 916 of 916 port
           delays against the two reference pins; on the sign-off's parasitics
           the functional mode at SS has +35.73 ps setup and +18.30 ps hold slack
           (r18: +35.84 and +18.30 ps), the scan shift mode +458.67 and +18.30 ps
           (r18: +458.63 and +18.30 ps)
netlist    214,520 instances linked, every loaded net annotated from the SPEF,
           functional mode at SS with +29.5 ps setup and +20.8 ps hold slack
GDS        one top cell ``exu``, 168.750 x 86.940 um
=========  =========================================================================

Pins
----

The block has 462 signal pins and two supply pins. Every signal pin is 24 nm
wide and lies on the block's boundary.

=====  =====  ======  ==============================================================
edge   layer  pins    order
=====  =====  ======  ==============================================================
north  M5     366     ``br_``, ``op0_``, ``op_stall``, ``st_``, ``ld_``, ``op1_``
                      from west to east, at a pitch of 0.432 um
west   M4     96      ``cfg_`` in alphabetical order, ``cfg_clk``, ``core_clk``,
                      ``cfg_rst_n``, ``core_rst_n``, ``scan_en``,
                      ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
                      from south to north, at a pitch of 0.816 um
=====  =====  ======  ==============================================================

The north edge follows the neighbours' bit order, which is frozen with the
RTL and given in "Alamosa-EXU interface", section "North-edge bit order".
Within each bus bit 0 is at the west end, and the single-bit signals of a
group stand where that section says (``br_taken`` first and ``br_valid``
last in the ``br_`` group, for example). On the west edge every bus runs
from bit 0 in the south, and the ``cfg_`` pins run from 4.4 um to 65.2 um
above the block's south edge.

Clocks
------

``core_clk`` runs at 983.04 MHz (1017.25 ps) and ``cfg_clk`` at 50 MHz. The
two are asynchronous, and only the register port's synchronizers and
qualified data cross between them. Each clock enters on the west edge and
drives a tree of its own inside the block, so you deliver each to its pin as
a single sink. The block's constraints carry 30 ps of setup and 8 ps of hold
uncertainty.

The port registers see these clock latencies from the clock pins (r18, the
clocks check). The spread is the largest distance of a port register from
the mean of all registers, and sign-off allows 50.9 ps (5% of the period).

======  ==============================  ====================  ========================
corner  ``core_clk`` mean arrival (ps)  port register spread  ``cfg_clk`` mean arrival
======  ==============================  ====================  ========================
SS      254.5                           13.4 ps               71.7 ps
TT      186.3                           10.0 ps               51.0 ps
FF      148.1                           8.3 ps                39.8 ps
======  ==============================  ====================  ========================

``make clock-report`` on the same layout (logs in ``build/checks/``) puts the
``core_clk`` port registers between -13.7 and +14.0 ps of the mean at SS and
between -5.8 and +8.6 ps at FF. The macros are clocked ahead of the
registers, by 34.0 to 70.4 ps at SS.

Port budgets
------------

Every port delay of the block is counted from the mean clock arrival at the
block's registers, so the block's insertion delay does not count against
you as long as your registers at the other end of each port see the clock
at that same time. Balance your tree so that they do, with the latencies
above as the target. The Liberty models carry the block's clock tree path
for this.

The table gives what the block leaves to you, in the functional mode. An
input budget is the latest arrival at the pin after your launching edge, and
an output budget is the time from the pin to your capturing register,
setup included. Every port also has a minimum external delay of 0, so the
block meets hold with no delay on your side.

===========================================  =====  ========  ======================
ports                                        dir    clock     left to you
===========================================  =====  ========  ======================
``op0_*``, ``op1_*``                         in     core_clk  410 ps
``ld_*``                                     in     core_clk  510 ps
``op_stall``, ``st_*``                       out    core_clk  460 ps
``br_*``                                     out    core_clk  560 ps
``cfg_req``, ``cfg_write``, ``cfg_addr``,    in     cfg_clk   8 ns (40% of 20 ns)
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                   out    cfg_clk   8 ns
===========================================  =====  ========  ======================

The models state the same budgets against the block's clock pins. These arcs
of the base revision's models come from the read-back of
``make views-base``, with a sharp clock edge and no load, the worse edge
of each.

===========================================  ========  ========  ========
arc                                          SS (ps)   TT (ps)   FF (ps)
===========================================  ========  ========  ========
``core_clk`` to ``br_target[0]``             331.2     238.3     185.3
``core_clk`` to ``st_data[0]``               446.6     317.4     242.6
``core_clk`` to ``op_stall``                 442.0     316.6     243.9
``op0_data[0]`` setup to ``core_clk``        -75.1     -63.7     -53.0
``op0_data[0]`` hold after ``core_clk``      159.1     122.3     100.5
``ld_data[0]`` setup to ``core_clk``         -66.2     -55.8     -47.1
``ld_data[0]`` hold after ``core_clk``       143.3     111.6     92.5
``cfg_clk`` to ``cfg_ack``                   195.2     137.8     105.6
minimum period of ``core_clk``               968.3     689.1     545.1
===========================================  ========  ========  ========

The hold times are long because the block's own insertion delay lies
between the clock pin and its port registers. Your tree must make up the
same delay to your registers at the other end of these ports.

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and
5 fF on every output. The models give the arcs for other slews and loads, up
to 92 fF at an output.

``core_rst_n`` and ``cfg_rst_n`` have no port budget. Inside the block each
is bounded to 1017.25 ps from its pin to the first stage of its
synchronizers, and hold is not checked.

Resets and start-up
-------------------

Both resets are asynchronous and active low, and each is synchronized inside
the block, ``core_rst_n`` by three flip-flops in ``core_clk`` and
``cfg_rst_n`` by two in ``cfg_clk``. The scan flip-flops have no
asynchronous reset, so a reset acts only on clock edges. Keep both clocks
running while a reset is low, and hold each reset low for at least three
edges of its own clock, at power-up too. The specification requires this,
because after a shorter ``cfg_rst_n`` pulse the core side of the register
port can leave reset while the ``cfg_clk`` side still holds a request from
power-up. At power-up, ``cfg_rst_n`` must fall before ``core_rst_n`` rises.

After ``core_rst_n`` rises, ``op_stall`` stays high until the core domain
has left reset. Present the first bundle at an edge at which ``op_stall`` is
low. Load returns presented while the core domain is in reset are dropped,
and the register file keeps its contents through a core reset.

The register port is a four-phase handshake on ``cfg_clk``. Raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, hold
all four until ``cfg_ack`` rises, then drop ``cfg_req`` and wait for
``cfg_ack`` to fall before the next request. With both clocks at speed and
the core out of reset, ``cfg_ack`` rises at one of the four ``cfg_clk``
edges after the edge that first samples ``cfg_req`` high, so you see it high
by the fifth edge, and it falls at one of the four edges after the edge that
first samples ``cfg_req`` low, but there is no fixed count. A request raised while the core is in reset is
served after the core leaves reset. The edge counts and every case in which
a reset meets traffic are given in "Alamosa-EXU interface", sections
"Resets" and "Where requests meet".

Scan
----

Every flip-flop is on one of eight chains. The layout flow reports them as
follows (``build/flow/reports/scan_chains.rpt``, the signed-off layout).

=====  ================  =================  ========  =====  =======
chain  scan input        scan output        clock     flops  inverts
=====  ================  =================  ========  =====  =======
0      ``scan_in[0]``    ``scan_out[0]``    core_clk  757    yes
1      ``scan_in[1]``    ``scan_out[1]``    core_clk  758    no
2      ``scan_in[2]``    ``scan_out[2]``    core_clk  758    no
3      ``scan_in[3]``    ``scan_out[3]``    core_clk  758    no
4      ``scan_in[4]``    ``scan_out[4]``    core_clk  757    yes
5      ``scan_in[5]``    ``scan_out[5]``    core_clk  757    yes
6      ``scan_in[6]``    ``scan_out[6]``    core_clk  757    yes
7      ``scan_in[7]``    ``scan_out[7]``    cfg_clk   78     no
=====  ================  =================  ========  =====  =======

Each scan flip-flop passes its scan input on from its inverted output, so a
chain of odd length inverts the pattern. 758 shift edges load every chain.

In the scan shift mode you hold ``scan_en`` at 1 and run both clocks at
100 MHz (10 ns). Every scan port then has a budget of 3 ns (30% of the
period) on its clock, and every clock gate is open. In the functional mode
hold ``scan_en`` at 0. ``scan_en`` drives its own buffer tree inside the
block, so it is one load at the pin. Only the functional and the scan shift
modes are signed off, and capture at speed was not analysed. The project's
own shift simulation passed all eight chains on the same layout (``make
own-checks`` with r18).

Power and supplies
------------------

``VDD`` and ``VSS`` are the block's M9 straps, 15 of each, 1.6 um wide and
10.8 um apart, running from 2.15 um to 84.79 um above the block's south edge.
The ``VDD`` straps start at x = 8.96 um and the ``VSS`` straps at
x = 6.36 um. Connect every strap. The block's drop analysis fed each net at
all of its strap shapes at once.

The IR-drop limit is 3% of the 0.7 V supply (21 mV) on each rail, and it is
shared between the block and your grid, because their drops add. The static
analysis of r18 at TT gives the block's share, and the rest is yours from the
bumps to the block's straps.

=====  ====================  =================
rail   block's drop (r18)    left to you
=====  ====================  =================
VDD    2.02% (14.2 mV)       0.98% (6.8 mV)
VSS    1.80% (12.6 mV)       1.20% (8.4 mV)
=====  ====================  =================

The sustained workload draws 91.6 mW at TT in r18 (about 131 mA at
0.7 V), of which the ten macros draw 79.4 mW and leakage 1.34 mW.

Figures on the macro's typical view
-----------------------------------

The register-file macro has a typical timing view only, and no layout. These
figures rest on it and are estimates:

* the power and therefore the IR drop of both rails, because the macros'
  share is each macro's 2.5 mW and the clock and pin energy of its Liberty,
* the slack of every path into or out of a macro, which carries a 10%
  derate on the macro's delays in every model and mode,
* the macro clock lead given under "Clocks".

Every port starts or ends at a flip-flop, so the port arcs of the models do
not pass a macro. The models' minimum period of ``core_clk`` follows the
block's worst internal path and may rest on the macro.

Revisions
---------

The two revisions differ only in the rounding of MAC write-back. Their
macros, pins and clock tree are the same, so one floorplan serves both. The
views of each revision are in a folder of its own, so you switch revisions
by taking the other folder.

========  =========================  ==================================
revision  rounding of write-back     views made from
========  =========================  ==================================
base      round half up              ``build/flow`` (the r18 layout)
eco       round half to even         ``build/eco/flow`` (the e6 layout)
========  =========================  ==================================

=====================================  ====================  ====================
figure                                 base                  eco
=====================================  ====================  ====================
sign-off run and verdict               r18, SIGNOFF PASS     e6, SIGNOFF PASS
setup slack, functional mode at SS     +35.8 ps              +35.8 ps
hold slack, worst mode and corner      +7.3 ps (FF)          +1.8 ps (FF)
``core_clk`` mean arrival at SS        254.5 ps              254.5 ps
port register spread at SS             13.4 ps               13.4 ps
power, workload at TT                  91.6 mW               91.6 mW
IR drop, VDD and VSS                   2.02% and 1.80%       2.02% and 1.80%
placed cells                           36,276                36,320
=====================================  ====================  ====================

The ECO revision keeps the base's ports, pins, pin order, outline,
placement and clock tree, which its sign-off checks against the base's
layout, so the two abstracts have the same pins and one floorplan serves
both. Its timing models differ from the base's only inside the block.

1105.92 MHz grade
-----------------

The grade ``exu_1106`` runs ``core_clk`` at 1105.92 MHz (904.22 ps), nine
times the 122.88 MHz sample rate, for a parent whose neighbours run on the
faster clock. It has the function, RTL, ports, pins, pin order and outline
of the base revision, and rounds MAC write-back half up as the base does, so
it takes the same place in your floorplan and the same abstract serves both.
Its placement and clock tree are its own, so use its own timing models,
netlist, parasitics and constraints, from ``build/views/exu_1106/``. The
figures below come from its sign-off run g10 of release 1.5, which ended in
SIGNOFF PASS (runs/grade_eco.rst).

``cfg_clk`` stays at 50 MHz, scan shift at 100 MHz, and the uncertainty and
derates are those of the base. The ``core_clk`` port budgets keep their
share of the period.

===========================================  =====  ========  ============
ports                                        dir    clock     left to you
===========================================  =====  ========  ============
``op0_*``, ``op1_*``                         in     core_clk  365 ps
``ld_*``                                     in     core_clk  454 ps
``op_stall``, ``st_*``                       out    core_clk  409 ps
``br_*``                                     out    core_clk  498 ps
``cfg_*``                                    both   cfg_clk   8 ns
===========================================  =====  ========  ============

The port registers see these clock latencies from the clock pins. The
spread is the largest distance of a port register from the mean of all
registers, and sign-off allows 45.2 ps (5% of the period).

======  ==============================  ====================  ========================
corner  ``core_clk`` mean arrival (ps)  port register spread  ``cfg_clk`` mean arrival
======  ==============================  ====================  ========================
SS      251.4                           13.6 ps               78.2 ps
TT      183.0                           9.7 ps                55.6 ps
FF      144.6                           7.9 ps                43.1 ps
======  ==============================  ====================  ========================

The sustained workload draws 102.6 mW at TT (about 147 mA at 0.7 V), of
which the macros draw 89.3 mW, each rated at 2.82 mW at this clock, and
leakage 1.35 mW with 2.9% of the cells in SLVT. The block's static IR drop
is 2.27% (15.9 mV) on ``VDD`` and 2.02% (14.2 mV) on ``VSS``, so your grid
may drop 0.73% (5.1 mV) and 0.98% (6.8 mV) of the 3% that the two share.

The grade's spare cells are planned for the convergent rounding: each
lane's group holds the gates of that change plus half again, in SLVT, by
the lane's accumulators. Smaller groups stand at both operand selects and
the register port, and every group includes spare flip-flops on
``core_clk``. They are tied off, and are not on the scan chains.

Convergent rounding on the grade
--------------------------------

The grade's ECO revision ``exu_1106_eco`` rounds MAC write-back half to
even, as the 983.04 MHz ECO revision does, and is built from the grade's
routed layout (runs/grade_eco.rst). Its ports, pins, pin order, outline and
clock tree are the grade's, which its sign-off checks against the grade's
layout, so it takes the grade's place in your floorplan and the grade's
abstract (``exu.lef``) serves both. Its netlist, parasitics, timing models,
constraints and GDS are its own, in ``build/views/exu_1106_eco/``; its
constraints are the grade's (``constraints/exu_1106_func.sdc`` and
``constraints/exu_1106_shift.sdc``) with the reference pins of its own
layout.

It is a metal-only change. Every cell of the grade, fill and taps
included, keeps its master, place and orientation, and the rounding decision
of each lane is built from 30 of the spare gates that the grade placed for
it. The masks that differ from the grade's are these ten, as a layer-by-layer
comparison of the two GDS files shows:

======================  ================================================
masks                   state against the grade
======================  ================================================
base layers, M1         unchanged
V1, V2, V3, V4, V5      changed
M2, M3, M4, M5, M6      changed
V6, M7, V7, M8, V8, M9  unchanged, with every wire and via
======================  ================================================

M1 stays as it was because each new V1 cut lands on a cell pin. So an
approval of the rounding revision costs the ten masks from V1 to M6. Its
worst setup slack at SS is +28.8 ps, on a rounding path, and its hold
+6.5 ps at FF, the grade's (run ge13); its rounding paths keep 19.5 ps or
more at SS by the flow's extraction. Power and IR drop are the grade's to
within 0.1 mW and 0.01%.

Compact derivative
------------------

``exu_compact`` is the base in a smaller outline, for a parent that places
the block many times: the same RTL, synthesized netlist, function, rounding
(half up), constraints, clocks, modes and port budgets at 983.04 MHz, in a
die of 158.112 x 78.84 um (12,466 um2, 15.0% below the base's 14,671 um2).
Its ports and their order on each edge are the base's, which its sign-off
checks against the base's routed layout, so a parent connects it as it does
the base. Its outline, pin positions, placement, clock tree and supply
straps are its own, so it needs its own abstract and place in your
floorplan, and its own timing models, netlist, parasitics, constraints and
GDS, from ``build/views/exu_compact/``. The figures below come from its
sign-off run k7 of release 1.5, which ended in SIGNOFF PASS
(runs/compact.rst).

Its ten macros stand along the south edge in the base's order (pairs s0,
s1, st, m0, m1 from west to east), with 9 um channels in place of 10 um.

=====  =====  ======  ==============================================================
edge   layer  pins    positions
=====  =====  ======  ==============================================================
north  M5     366     the base's order from west to east, x = 4.188 to 153.900 um,
                      every 8 or 9 M5 tracks (0.384 or 0.432 um, 0.410 um on
                      average; the base has 0.432 or 0.480 um)
west   M4     96      the base's order from south to north, y = 4.380 to
                      74.460 um, every 0.720 or 0.768 um (0.738 um on average;
                      the base has 0.816 or 0.864 um). The ``cfg_`` pins run
                      from 4.38 to 58.96 um, ``cfg_clk`` stands at 59.72 um,
                      ``core_clk`` at 60.44 um, and ``scan_out[7]`` last
=====  =====  ======  ==============================================================

What differs for a parent, against the base:

- The abstract is 9.6% narrower and 9.3% lower, and every pin has moved:
  the north pins stand closer (0.410 against 0.439 um on average), so the
  neighbours' buses reach them over a shorter span, and the west pins end
  at 74.46 um in place of 82.52 um.
- The supply straps are 14 of each rail on M9, 1.6 um wide and 10.8 um
  apart, from 2.15 um to 76.69 um above the south edge; ``VSS`` starts at
  x = 7.16 um and ``VDD`` at x = 9.76 um.
- The clock tree is new, and arrives at the registers 17 ps later on
  average than the base's at SS. The port registers lie within 14.1 ps of
  the mean at SS (13.4 ps in the base), inside the 50.9 ps that sign-off
  allows; take the latencies from the derivative's views, not from the
  base's figures.
- The block's IR drop is higher on ``VDD``, so your grid may drop less.

======  ==============================  ====================  ========================
corner  ``core_clk`` mean arrival (ps)  port register spread  ``cfg_clk`` mean arrival
======  ==============================  ====================  ========================
SS      271.9                           14.1 ps               73.9 ps
TT      197.1                           9.1 ps                52.9 ps
FF      155.4                           6.3 ps                41.5 ps
======  ==============================  ====================  ========================

=====  ====================  =================
rail   block's drop (k7)     left to you
=====  ====================  =================
VDD    2.19% (15.3 mV)       0.81% (5.7 mV)
VSS    1.82% (12.7 mV)       1.18% (8.3 mV)
=====  ====================  =================

The sustained workload draws 91.7 mW at TT (about 131 mA at 0.7 V), of
which the macros draw 79.4 mW and leakage 1.34 mW. The worst setup slack is
+53.2 ps at SS in the functional mode, and the worst hold slack +7.6 ps at
FF, against +35.8 ps and +7.3 ps in the base.

The derivative carries the speed grade's spare plan for the convergent
rounding (see "1105.92 MHz grade"), with its spares tied off and off the
scan chains. Its own rounding revision is not built in this release.
