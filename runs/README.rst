Runs
====

Each row is a run of the flow that decided something. Slack is at SS for
setup and at FF for hold, from the flow's own timing unless the row says
sign-off. Overflow is the global router's, and DRC is the router's count.
The records below the table give the cause and fix of each decisive run.

====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================
run   change                           stage reached   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cell area     record
====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================
r01   first synthesis of the full RTL  synthesis       --        --        --         --        --     6,805.7 um2   `r01 to r02 <r01_synthesis.rst>`_
r02   cells from LVT and SLVT only     synthesis       +4 (est)  0         --         --        --     6,742.5 um2   `r01 to r02 <r01_synthesis.rst>`_
r03   first placement                  placement       +42.1     0         -7.4       0         --     --            `r03 to r05 <r03_first_layout.rst>`_
r04   clock tree without a skew bound  clock tree      --        --        --         --        --     --            `r03 to r05 <r03_first_layout.rst>`_
r05   skew bound of 25 ps, to GDS      GDS             +47.9     0         +6.5       0         0      --            `r03 to r05 <r03_first_layout.rst>`_
====  ===============================  ==============  ========  ========  =========  ========  =====  ============  ==========================
