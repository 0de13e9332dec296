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
