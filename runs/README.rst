Runs
====

Each row is a run of the flow that decided something. Slack is at SS for
setup and at FF for hold, from the flow's own timing up to r05 and from the
whole sign-off (the worst mode and corner) where the stage says sign-off. Overflow is the global router's, and DRC is the router's count.
The records below the table give the cause and fix of each decisive run.

====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================
run   change                           stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cell area     record
====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================
r01   first synthesis of the full RTL  synthesis       --        --        --         --        --     6,805.7 um2   `r01 to r02 <r01_synthesis.rst>`_
r02   cells from LVT and SLVT only     synthesis       +4 (est)  0         --         --        --     6,742.5 um2   `r01 to r02 <r01_synthesis.rst>`_
r03   first placement                  placement       +42.1     0         -7.4       0         --     --            `r03 to r05 <r03_first_layout.rst>`_
r04   clock tree without a skew bound  clock tree      --        --        --         --        --     --            `r03 to r05 <r03_first_layout.rst>`_
r05   skew bound of 25 ps, to GDS      GDS             +47.9     0         +6.5       0         0      --            `r03 to r05 <r03_first_layout.rst>`_
r06   Vt bar in every stage, ties,     sign-off        +18.5     0         +5.0       0         0      5,551 um2     `r06 to r13 <r06_signoff.rst>`_
      macro clock taps, denser grid    (errors)
r07   macro tap on the clock port net  clock tree      --        --        --         --        --     --            `r06 to r13 <r06_signoff.rst>`_
r08   port buffers, scan enable free   sign-off, part  --        --        --         --        --     --            `r06 to r13 <r06_signoff.rst>`_
      for repair
r09   scan enable tiles, M8/M9 at      sign-off        +35.5     0         +8.3       0         0      --            `r06 to r13 <r06_signoff.rst>`_
      10.8 um
r10   clock gates on the enable tree,  sign-off        +78.5     0         +6.7       0         0      --            `r06 to r13 <r06_signoff.rst>`_
      hold margin after routing
r11   enable tree after placement      layout          --        --        --         --        --     --            `r06 to r13 <r06_signoff.rst>`_
r12   slew repair with the enable      sign-off, part  --        --        --         --        --     --            `r06 to r13 <r06_signoff.rst>`_
      free
r13   three-flop core reset RTL        sign-off        +57.1     0         +7.6       0         0      5,566 um2     `r06 to r13 <r06_signoff.rst>`_
r14   the same layout, recorded        sign-off PASS   +57.1     0         +7.6       0         0      5,566 um2     `r06 to r13 <r06_signoff.rst>`_
====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================

Runs after the base's sign-off
------------------------------

From r15 on, the layout of the base is the one signed off in r14, and each
row says what the run decided.

=====  ======================================  =====================  ==============================================
run    change or purpose                       result                 record
=====  ======================================  =====================  ==============================================
r15    the updated locked limits (planned      SIGNOFF PASS,          this table; the bench was edited during the run
       size 60,000, die-area goal)             recorded
L1     direct form of both loops, placed       placed slack of both   `Loop closure <loop_closure.rst>`_
                                               loops, trace equal
e1     first rounding ECO                      FAIL (``equiv``)       `Convergent-rounding ECO <eco.rst>`_
e2     ECO with each lane's polarity           FAIL (``frozen``),     `Convergent-rounding ECO <eco.rst>`_
                                               stopped
e3     ECO fed to the half bit's multiplexer   FAIL (``gatesim``:     `Convergent-rounding ECO <eco.rst>`_, design
                                               a bench fault)         review T1
e4     e3's layout, bench with the reset       SIGNOFF PASS,          `Convergent-rounding ECO <eco.rst>`_
       width fix                               recorded
r16    the base with the bench of e4           SIGNOFF PASS,          this table
                                               recorded
d1-dN  the DRC deck on further windows,        0 violations in        `DRC coverage <drc.rst>`_
       40 draws of each layout                 every draw
b1-b2  the release bars on both revisions      SIGNOFF PASS on both   `Release bars <release.rst>`_
v1     ``make views`` on both revisions        every view read back   `Hand-off views <views.rst>`_
c1     ``make signoff`` from a clean checkout  see the record         `Release bars <release.rst>`_
=====  ======================================  =====================  ==============================================

Runs of the 1105.92 MHz grade
-----------------------------

Each row is a run of the grade ``exu_1106`` (``signoff/exu_1106.toml``).
Slack is at SS for setup and at FF for hold.

=====  ======================================  =====================  ==============================================
run    change or purpose                       result                 record
=====  ======================================  =====================  ==============================================
g1     the 1.0 flow unchanged under the        flow: +14.3 ps, hold   `1105.92 MHz grade <grade.rst>`_
       grade's constraints                     +7.6 ps; outline not
                                               kept
g2     base's core kept, spares spread         sign-off: +22.8 ps,    `1105.92 MHz grade <grade.rst>`_
                                               hold +6.4 ps; FAIL
                                               (``record`` only)
g3     repair margins after routing            SIGNOFF PASS,          `1105.92 MHz grade <grade.rst>`_
                                               +44.5 ps, hold
                                               +8.2 ps, recorded
b3     the release bars on g3's layout         SIGNOFF PASS, 30       `Release bars <release.rst>`_
                                               passed
c2     ``make signoff`` from a clean checkout  SIGNOFF PASS on all    `Release bars <release.rst>`_
       of all three configurations             three, layouts bit
                                               for bit
v2     ``make views`` on all three             every view read back   `Hand-off views <views.rst>`_
                                               within 0.1 ps
=====  ======================================  =====================  ==============================================


Runs of the grade's ECO revision
--------------------------------

Each row is a run of the grade's convergent-rounding revision
``exu_1106_eco`` (``signoff/exu_1106_eco.toml``) or of the grade under its
own shift constraints. Slack is at SS for setup and at FF for hold.

=====  ======================================  =====================  ==============================================
run    change or purpose                       result                 record
=====  ======================================  =====================  ==============================================
ge1    metal-only, patch from every spare      stopped at the         `Grade ECO <grade_eco.rst>`_
       function                                assignment, 92 gates
                                               without a spare
ge2    metal-only, patch without AND2 and OR2  stopped, 72 gates      `Grade ECO <grade_eco.rst>`_
                                               without a spare
ge3    metal-only, every spare within reach    stopped, 57 gates      `Grade ECO <grade_eco.rst>`_
                                               without a spare
ge4    new cells where no spare, reach 20 um   -17.6 ps before        `Grade ECO <grade_eco.rst>`_
                                               routing, not routed
ge5    reach 10 um, nets crossing new cells    flow: -0.1 ps          `Grade ECO <grade_eco.rst>`_
       routed again
ge6    reach 6 um                              sign-off: +18.5 ps,    `Grade ECO <grade_eco.rst>`_
                                               hold +8.2 ps; FAIL
                                               (base_layers, goal,
                                               ``record``)
ge7    ge6's layout, ``--record``              SIGNOFF OPEN, 27       `Grade ECO <grade_eco.rst>`_
                                               passed; base_layers
                                               and goal pending
g4     the grade's released layout under its   timing PASS, +44.5 ps  `Grade ECO <grade_eco.rst>`_
       own shift constraints (``--only``)      func, +337.2 ps shift
t1     ``make grade-eco-trace`` on ge6's       equal edge for edge    `Grade ECO <grade_eco.rst>`_
       netlist
c3     ``make signoff`` from a clean checkout  all four layouts bit   `Release bars <release.rst>`_
       of all four configurations              for bit; PASS, PASS,
                                               grade FAIL on
                                               ``record``, OPEN
g5     the grade again, ``--record``           SIGNOFF PASS, 29       `Release bars <release.rst>`_
b4     the release bars on ge7's layout        FAIL on the two        `Release bars <release.rst>`_
                                               pending items, 28
                                               passed
v3     ``make views`` on all four              every view read back   `Hand-off views <views.rst>`_
                                               within 0.1 ps
=====  ======================================  =====================  ==============================================

Runs of release 1.3
-------------------

Each row is a run of the grade placed again with its spares planned for the
convergent rounding, or of its metal-only rounding revision. Slack is at SS
for setup and at FF for hold.

=====  ======================================  =====================  ==============================================
run    change or purpose                       result                 record
=====  ======================================  =====================  ==============================================
g6     the spare plan, and the grade's shift   SIGNOFF PASS, 30       `1105.92 MHz grade <grade.rst>`_
       constraints in the layout flow          passed; +40.9 ps,
                                               hold +3.5 ps
ge8    metal-only on g6, reach 15 um           stopped, one NAND2     `Grade ECO <grade_eco.rst>`_
                                               without a spare
ge9    each lane's own group first             stopped, the same      `Grade ECO <grade_eco.rst>`_
                                               gate
ge10   reach 20 um                             every check passed     `Grade ECO <grade_eco.rst>`_
                                               but ``record``; 0
                                               cells added
g7     repair keeps 12 ps of hold,             SIGNOFF PASS,          `1105.92 MHz grade <grade.rst>`_
       ``--record``                            +41.5 ps, hold
                                               +7.6 ps, recorded
ge11   ge10's stage on g7, ``--record``        SIGNOFF PASS, 29       `Grade ECO <grade_eco.rst>`_
                                               passed, 0 cells
                                               added, recorded
rp1    the router's incremental routing alone  1 other net changed    `Grade ECO <grade_eco.rst>`_
       on a copy of ge11 (``make
       grade-eco-route-probe``)
t2     ``make grade-eco-trace`` on ge11        equal edge for edge    `Grade ECO <grade_eco.rst>`_
b5     the release bars on g7's layout         SIGNOFF PASS, 30       `Release bars <release.rst>`_
                                               passed
b6     the release bars on ge11's layout       SIGNOFF PASS, 30       `Release bars <release.rst>`_
                                               passed
d2     further DRC draws of ge11, one seed     26 draws reached all   `DRC coverage <drc.rst>`_
       each                                    21 windows of changed
                                               wiring, 0 violations
c4     ``make signoff`` from a clean checkout  all four layouts bit   `Release bars <release.rst>`_
       of all four configurations              for bit; SIGNOFF PASS
                                               on all four
v4     ``make views`` on all four              every view read back   `Hand-off views <views.rst>`_
                                               within 0.1 ps
k1-k6  the compact derivative: outline,        k6 SIGNOFF PASS, 29    `Compact derivative <compact.rst>`_
       scan-enable fix, spares, ``--record``   passed, recorded
b7     the release bars on k6's layout         SIGNOFF PASS, 30       `Release bars <release.rst>`_
                                               passed
d3     40 DRC draws of g7 and of the           0 violations, no       `DRC coverage <drc.rst>`_
       derivative, one seed each               marker outside the
                                               stock classes
c5     ``make signoff`` from a clean checkout  all five layouts bit   `Release bars <release.rst>`_
       of all five configurations              for bit; SIGNOFF PASS
                                               on all five
v5     ``make views-exu_compact`` after c5     every view read back   `Hand-off views <views.rst>`_
                                               within 0.1 ps
q1     the locked testbench's ``cfg_reset``    FAIL before the mend   `Release bars <release.rst>`_
       run (48 register-port resets in a       (``cfg_rdata`` 0 with
       read), before and after the mend        ``cfg_ack``), PASS
                                               after it
r17,   the base and its ECO revision on the    every check passed     `Release bars <release.rst>`_
e5     mended RTL                              but ``record``; the
                                               core came one site
                                               wider, so the grade's
                                               ``frozen`` failed
g8,    the grade and its ECO revision on the   ge12: rounding path    `Grade ECO <grade_eco.rst>`_
ge12   mended RTL                              -13.2 ps (flow)
g9     the rounding budget in placement and    14 gates without a     `Grade ECO <grade_eco.rst>`_
       repair                                  spare
g10,   the budget in setup repair only; the    SIGNOFF PASS on both,  `Grade ECO <grade_eco.rst>`_
ge13   router's second pass                    recorded
r18,   the base with its released core, its    SIGNOFF PASS on all    `Release bars <release.rst>`_
e6,    ECO revision and the derivative,        three, recorded
k7     ``--record``
t3     ``make grade-eco-trace`` on ge13        equal edge for edge    `Grade ECO <grade_eco.rst>`_
v6     ``make views`` on the five layouts of   every view read back   `Hand-off views <views.rst>`_
       release 1.5                             within 0.17 ps
d4     seven further DRC draws of ge13, one    0 violations; 22 of    `DRC coverage <drc.rst>`_
       seed each                               26 windows of changed
                                               wiring drawn
c6     ``make signoff`` from a clean checkout  all five layouts bit   `Release bars <release.rst>`_
       of 7722ea9                              for bit; SIGNOFF PASS
                                               on all five
=====  ======================================  =====================  ==============================================
