Hand-off views
==============

The views of both revisions were built from the layouts that sign-off run
r16 (base) and e4 (ECO) signed off, in ``build/flow`` and
``build/eco/flow`` as rebuilt bit for bit by ``make all`` (same
``final.def`` digests as in the two sign-off reports), and each was read back
once with the tool that uses it. The commands are those of
``flow/views.mk``, with the layout tool written as ``$(PNR) $(PNR_FLAGS)``;
the result lines are copied from ``build/views/REVISION/readback.txt``. No
view is committed.

The figures come from one run of::

    make -o build/flow/final.odb -o build/flow/final.def -o build/flow/final.v \
         -o build/flow/final.gds -o build/eco/flow/final.odb -o build/eco/flow/final.def \
         -o build/eco/flow/final.v -o build/eco/flow/final.spef -o build/eco/flow/final.gds \
         views-base views-eco

on 21 December 2026 at 05:25 UTC, with ``build/views/base`` and
``build/views/eco`` removed before. The ``-o`` options keep make from remaking the
layouts: at the time ``flow/floorplan.tcl`` and ``flow/place.tcl`` had been
edited for the speed grade after the layouts were built, and a plain ``make
views`` would have redone the base's floorplan and placement. ``make -n``
with these options lists no layout step, only the view steps.

Each mode's SDC (``exu_func.sdc``, ``exu_shift.sdc``) is written by
``flow/views_resolve_sdc.tcl`` with the port delays' reference resolved to
the block's own register clock pins, and sources no file. The ``sdc:``,
``netlist:`` and ``signoff:`` lines are its read-back in a session without
``/opt/signoff/sdc.tcl``: the references in force, the layout tool's own
timing on ``exu.spef``, the timing with the inputs of a gate one by one as the
sign-off's timer takes them, on ``exu.spef`` and on the sign-off's
parasitics, and the comparison with the sign-off's worst slack at SS, which
fails the read-back beyond 1 ps.

Release 1.2
-----------

Run v3 was ``make views`` in the clean checkout of run c3, updated to
commit a4d2d24 (whose changes leave every layout stage's inputs as they
were), right after its ``make signoff``. It built and read back the views of
all four configurations in 363 s with no layout step, each compared with
the sign-off run of the same checkout. The grade's shift-mode SDC now
comes from ``constraints/exu_1106_shift.sdc``, which sources the base's
shift constraints; the writer puts that file in place, so the hand-off SDC
still sources nothing. Every read-back came within 0.1 ps of its sign-off's
worst setup and hold slack at SS in both modes: base and ECO revision as in
v2, the grade at +44.48 ps (functional) and +337.19 ps (shift, under its own
bound), and the grade's ECO revision as follows.

::

    lef: exu 168.75 x 86.94 um, 366 pins north on M5, 96 west on M4, VDD 15 shapes on M9, VSS 15 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    liberty: core_clk to core_clk (period): SS 896.3, TT 640.5, FF 502.1 ps
    liberty: core_clk to core_clk (width): SS 109.5, TT 72.0, FF 62.1 ps
    liberty: cfg_clk to cfg_clk (period): SS 466.9, TT 339.2, FF 267.2 ps
    liberty: cfg_clk to cfg_clk (width): SS 48.6, TT 33.9, FF 28.0 ps
    liberty: core_clk to br_target[0] (Reg Clk to Q): SS 342.4, TT 248.1, FF 195.0 ps
    liberty: core_clk to st_data[0] (Reg Clk to Q): SS 438.6, TT 311.5, FF 241.6 ps
    liberty: core_clk to op_stall (Reg Clk to Q): SS 408.9, TT 292.1, FF 226.6 ps
    liberty: cfg_clk to cfg_ack (Reg Clk to Q): SS 200.7, TT 142.3, FF 108.7 ps
    liberty: core_clk to op0_data[0] (setup): SS -63.4, TT -57.3, FF -51.0 ps
    liberty: core_clk to op0_data[0] (hold): SS 149.3, TT 119.0, FF 100.6 ps
    liberty: core_clk to ld_data[0] (setup): SS -63.0, TT -56.7, FF -48.9 ps
    liberty: core_clk to ld_data[0] (hold): SS 144.1, TT 114.4, FF 95.7 ps
    liberty: cfg_clk to cfg_wdata[0] (setup): SS 47.9, TT 28.2, FF 20.0 ps
    liberty: cfg_clk to cfg_wdata[0] (hold): SS 2.2, TT 6.2, FF 9.8 ps
    liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF
    sdc: exu_func.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[21]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].g_entry[13].entry_data_q[53]$_DFF_P_/CLK (762)
    netlist: 212800 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 7.9 ps, hold slack 23.1 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack 7.9 ps, hold slack 23.1 ps; on the parasitics of sign-off exu_1106_eco: setup slack 18.61 ps, hold slack 22.91 ps
    signoff: sign-off exu_1106_eco (build/signoff-exu_1106_eco/report.json, OPEN), func at SS: setup slack 18.54 ps, hold slack 22.93 ps; read-back on its parasitics +0.07 and -0.02 ps from it, within 1.0 ps
    sdc: exu_shift.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[21]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].g_entry[13].entry_data_q[53]$_DFF_P_/CLK (762)
    netlist: 212800 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 321.7 ps, hold slack 23.1 ps
    signoff: exu_shift.sdc at SS with inputs one by one, on exu.spef: setup slack 329.4 ps, hold slack 23.1 ps; on the parasitics of sign-off exu_1106_eco: setup slack 337.15 ps, hold slack 22.91 ps
    signoff: sign-off exu_1106_eco (build/signoff-exu_1106_eco/report.json, OPEN), shift at SS: setup slack 337.19 ps, hold slack 22.93 ps; read-back on its parasitics -0.04 and -0.02 ps from it, within 1.0 ps
    gds: top cell exu, 168.750 x 86.940 um, 181 cells, 43 layers

Release 1.1
-----------

Run v2 was a plain ``make views`` in the clean checkout of run c2 (commit
427e394), right after its ``make signoff``, and built and read back the
views of all three configurations in 191 s with no layout step. Each
read-back compared with the sign-off run of the same checkout
(``build/signoff-full``, ``build/signoff-eco`` and
``build/signoff-exu_1106``), which signed off the same layouts as r16, e4
and g3. The base's and the ECO revision's result lines were the same as in
the sections below, figure for figure, with the run names ``full`` and
``eco`` in place of r16 and e4. The grade's read-back follows. Its models
give a minimum ``core_clk`` period of 863.9 ps at SS against the grade's
904.22 ps, and on ``exu.spef`` its functional setup slack at SS reads 4.1 ps
under the sign-off's.

::

    $ VIEWS_DB=build/exu_1106/flow VIEWS_OUT=build/views/exu_1106 $(PNR) $(PNR_FLAGS) flow/views_read_lef.tcl
    lef: exu 168.75 x 86.94 um, 366 pins north on M5, 96 west on M4, VDD 15 shapes on M9, VSS 15 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    $ VIEWS_DB=build/exu_1106/flow VIEWS_OUT=build/views/exu_1106 $(PNR) $(PNR_FLAGS) flow/views_read_models.tcl
    liberty: core_clk to core_clk (period): SS 863.9, TT 614.5, FF 502.1 ps
    liberty: core_clk to core_clk (width): SS 109.5, TT 72.0, FF 62.1 ps
    liberty: cfg_clk to cfg_clk (period): SS 466.9, TT 339.2, FF 267.2 ps
    liberty: cfg_clk to cfg_clk (width): SS 48.6, TT 33.9, FF 28.0 ps
    liberty: core_clk to br_target[0] (Reg Clk to Q): SS 342.3, TT 248.0, FF 195.0 ps
    liberty: core_clk to st_data[0] (Reg Clk to Q): SS 438.6, TT 311.5, FF 241.6 ps
    liberty: core_clk to op_stall (Reg Clk to Q): SS 408.9, TT 292.1, FF 226.6 ps
    liberty: cfg_clk to cfg_ack (Reg Clk to Q): SS 200.7, TT 142.3, FF 108.7 ps
    liberty: core_clk to op0_data[0] (setup): SS -63.4, TT -57.3, FF -51.0 ps
    liberty: core_clk to op0_data[0] (hold): SS 149.3, TT 119.0, FF 100.5 ps
    liberty: core_clk to ld_data[0] (setup): SS -63.0, TT -56.7, FF -48.9 ps
    liberty: core_clk to ld_data[0] (hold): SS 144.1, TT 114.4, FF 95.7 ps
    liberty: cfg_clk to cfg_wdata[0] (setup): SS 47.9, TT 28.2, FF 20.0 ps
    liberty: cfg_clk to cfg_wdata[0] (hold): SS 2.2, TT 6.2, FF 9.8 ps
    liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF
    $ VIEWS_DB=build/exu_1106/flow VIEWS_OUT=build/views/exu_1106 VIEWS_SDC=build/views/exu_1106/exu_func.sdc VIEWS_SIGNOFF=build/signoff-exu_1106/report.json VIEWS_SIGNOFF_RUN=exu_1106 VIEWS_SLACK_TOLERANCE=1.0 VIEWS_TIMER_SETTING='set_joint_inputs 0' $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_func.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[21]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].lastwrite_q[14]$_DFF_P_/CLK (762)
    netlist: 213140 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 40.3 ps, hold slack 23.1 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack 40.4 ps, hold slack 23.1 ps; on the parasitics of sign-off exu_1106: setup slack 44.42 ps, hold slack 22.91 ps
    signoff: sign-off exu_1106 (build/signoff-exu_1106/report.json, PASS), func at SS: setup slack 44.48 ps, hold slack 22.93 ps; read-back on its parasitics -0.06 and -0.02 ps from it, within 1.0 ps
    $ VIEWS_DB=build/exu_1106/flow VIEWS_OUT=build/views/exu_1106 VIEWS_SDC=build/views/exu_1106/exu_shift.sdc VIEWS_SIGNOFF=build/signoff-exu_1106/report.json VIEWS_SIGNOFF_RUN=exu_1106 VIEWS_SLACK_TOLERANCE=1.0 VIEWS_TIMER_SETTING='set_joint_inputs 0' $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_shift.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[21]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].lastwrite_q[14]$_DFF_P_/CLK (762)
    netlist: 213140 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 434.7 ps, hold slack 23.1 ps
    signoff: exu_shift.sdc at SS with inputs one by one, on exu.spef: setup slack 442.4 ps, hold slack 23.1 ps; on the parasitics of sign-off exu_1106: setup slack 450.18 ps, hold slack 22.91 ps
    signoff: sign-off exu_1106 (build/signoff-exu_1106/report.json, PASS), shift at SS: setup slack 450.22 ps, hold slack 22.93 ps; read-back on its parasitics -0.04 and -0.02 ps from it, within 1.0 ps
    $ /opt/eda/bin/python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); print('gds: top cell %s, %.3f x %.3f um, %d cells, %d layers' % (top.name, box.width(), box.height(), layout.cells(), layout.layers())); sys.exit(0 if top.name == 'exu' else 'top cell ' + top.name)" build/views/exu_1106/exu.gds
    gds: top cell exu, 168.750 x 86.940 um, 181 cells, 43 layers

The sections below give the earlier run of the base and ECO views, against
r16 and e4.

Base revision
-------------

Sign-off figures of r16, ``build/signoff-r16/report.json``.

::

    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base $(PNR) $(PNR_FLAGS) flow/views_read_lef.tcl
    lef: exu 168.75 x 86.94 um, 366 pins north on M5, 96 west on M4, VDD 15 shapes on M9, VSS 15 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base $(PNR) $(PNR_FLAGS) flow/views_read_models.tcl
    liberty: core_clk to core_clk (period): SS 968.3, TT 689.1, FF 545.1 ps
    liberty: core_clk to core_clk (width): SS 102.9, TT 70.6, FF 54.1 ps
    liberty: cfg_clk to cfg_clk (period): SS 480.1, TT 344.4, FF 268.4 ps
    liberty: cfg_clk to cfg_clk (width): SS 48.7, TT 33.9, FF 28.1 ps
    liberty: core_clk to br_target[0] (Reg Clk to Q): SS 331.2, TT 238.3, FF 185.3 ps
    liberty: core_clk to st_data[0] (Reg Clk to Q): SS 446.6, TT 317.4, FF 242.6 ps
    liberty: core_clk to op_stall (Reg Clk to Q): SS 442.0, TT 316.6, FF 243.9 ps
    liberty: cfg_clk to cfg_ack (Reg Clk to Q): SS 195.2, TT 137.8, FF 105.6 ps
    liberty: core_clk to op0_data[0] (setup): SS -75.1, TT -63.7, FF -53.0 ps
    liberty: core_clk to op0_data[0] (hold): SS 159.1, TT 122.3, FF 100.5 ps
    liberty: core_clk to ld_data[0] (setup): SS -66.2, TT -55.8, FF -47.1 ps
    liberty: core_clk to ld_data[0] (hold): SS 143.3, TT 111.6, FF 92.5 ps
    liberty: cfg_clk to cfg_wdata[0] (setup): SS 51.2, TT 30.3, FF 21.6 ps
    liberty: cfg_clk to cfg_wdata[0] (hold): SS 1.1, TT 5.8, FF 9.2 ps
    liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF
    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base VIEWS_SDC=build/views/base/exu_func.sdc VIEWS_SIGNOFF=build/signoff-r16/report.json VIEWS_SIGNOFF_RUN=r16 VIEWS_SLACK_TOLERANCE=1.0 $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_func.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[16]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].g_entry[15].entry_data_q[53]$_DFF_P_/CLK (762)
    netlist: 213628 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 48.9 ps, hold slack 18.1 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack 49.5 ps, hold slack 18.1 ps; on the parasitics of sign-off r16: setup slack 57.00 ps, hold slack 17.40 ps
    signoff: sign-off r16 (build/signoff-r16/report.json, PASS), func at SS: setup slack 57.10 ps, hold slack 17.38 ps; read-back on its parasitics -0.10 and +0.01 ps from it, within 1.0 ps
    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base VIEWS_SDC=build/views/base/exu_shift.sdc VIEWS_SIGNOFF=build/signoff-r16/report.json VIEWS_SIGNOFF_RUN=r16 VIEWS_SLACK_TOLERANCE=1.0 $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_shift.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_regport.cfg_wdata_q[16]$_DFFE_PP_/CLK (154), u_wsteer.g_bank[0].g_entry[15].entry_data_q[53]$_DFF_P_/CLK (762)
    netlist: 213628 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 356.0 ps, hold slack 18.1 ps
    signoff: exu_shift.sdc at SS with inputs one by one, on exu.spef: setup slack 367.2 ps, hold slack 18.1 ps; on the parasitics of sign-off r16: setup slack 380.84 ps, hold slack 17.40 ps
    signoff: sign-off r16 (build/signoff-r16/report.json, PASS), shift at SS: setup slack 380.84 ps, hold slack 17.38 ps; read-back on its parasitics +0.00 and +0.01 ps from it, within 1.0 ps
    $ $(VIEWS_PYTHON) -c "$(VIEWS_GDS_READ)" build/views/base/exu.gds
    gds: top cell exu, 168.750 x 86.940 um, 171 cells, 43 layers

ECO revision
------------

Sign-off figures of e4, ``build/signoff-eco-e4/report.json``.

::

    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco $(PNR) $(PNR_FLAGS) flow/views_read_lef.tcl
    lef: exu 168.75 x 86.94 um, 366 pins north on M5, 96 west on M4, VDD 15 shapes on M9, VSS 15 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco $(PNR) $(PNR_FLAGS) flow/views_read_models.tcl
    liberty: core_clk to core_clk (period): SS 968.4, TT 689.1, FF 545.3 ps
    liberty: core_clk to core_clk (width): SS 102.9, TT 70.6, FF 54.1 ps
    liberty: cfg_clk to cfg_clk (period): SS 480.1, TT 344.4, FF 268.4 ps
    liberty: cfg_clk to cfg_clk (width): SS 48.7, TT 33.9, FF 28.1 ps
    liberty: core_clk to br_target[0] (Reg Clk to Q): SS 331.2, TT 238.3, FF 185.3 ps
    liberty: core_clk to st_data[0] (Reg Clk to Q): SS 446.6, TT 317.4, FF 242.6 ps
    liberty: core_clk to op_stall (Reg Clk to Q): SS 442.0, TT 316.6, FF 243.9 ps
    liberty: cfg_clk to cfg_ack (Reg Clk to Q): SS 195.2, TT 137.8, FF 105.6 ps
    liberty: core_clk to op0_data[0] (setup): SS -75.1, TT -63.7, FF -53.0 ps
    liberty: core_clk to op0_data[0] (hold): SS 159.2, TT 122.3, FF 100.5 ps
    liberty: core_clk to ld_data[0] (setup): SS -66.2, TT -55.8, FF -47.1 ps
    liberty: core_clk to ld_data[0] (hold): SS 143.3, TT 111.6, FF 92.5 ps
    liberty: cfg_clk to cfg_wdata[0] (setup): SS 51.2, TT 30.3, FF 21.6 ps
    liberty: cfg_clk to cfg_wdata[0] (hold): SS 1.1, TT 5.8, FF 9.2 ps
    liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF
    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco VIEWS_SDC=build/views/eco/exu_func.sdc VIEWS_SIGNOFF=build/signoff-eco-e4/report.json VIEWS_SIGNOFF_RUN=e4 VIEWS_SLACK_TOLERANCE=1.0 $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_func.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_mac_slot.g_lane[0].u_lane.accumulator1[37]$_SDFF_PP0_/CLK (762), u_regport.cfg_wdata_q[16]$_DFFE_PP_/CLK (154)
    netlist: 213525 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 48.9 ps, hold slack 18.1 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack 49.5 ps, hold slack 18.1 ps; on the parasitics of sign-off e4: setup slack 56.99 ps, hold slack 17.42 ps
    signoff: sign-off e4 (build/signoff-eco-e4/report.json, PASS), func at SS: setup slack 57.09 ps, hold slack 17.41 ps; read-back on its parasitics -0.10 and +0.01 ps from it, within 1.0 ps
    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco VIEWS_SDC=build/views/eco/exu_shift.sdc VIEWS_SIGNOFF=build/signoff-eco-e4/report.json VIEWS_SIGNOFF_RUN=e4 VIEWS_SLACK_TOLERANCE=1.0 $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_shift.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 916 of its 916 port delays count from the pins u_mac_slot.g_lane[0].u_lane.accumulator1[37]$_SDFF_PP0_/CLK (762), u_regport.cfg_wdata_q[16]$_DFFE_PP_/CLK (154)
    netlist: 213525 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 356.0 ps, hold slack 18.1 ps
    signoff: exu_shift.sdc at SS with inputs one by one, on exu.spef: setup slack 367.2 ps, hold slack 18.1 ps; on the parasitics of sign-off e4: setup slack 380.85 ps, hold slack 17.42 ps
    signoff: sign-off e4 (build/signoff-eco-e4/report.json, PASS), shift at SS: setup slack 380.84 ps, hold slack 17.41 ps; read-back on its parasitics +0.00 and +0.01 ps from it, within 1.0 ps
    $ $(VIEWS_PYTHON) -c "$(VIEWS_GDS_READ)" build/views/eco/exu.gds
    gds: top cell exu, 168.750 x 86.940 um, 173 cells, 43 layers

The FF model gives FF delays and the SS model SS delays, so each model was
written with its own corner alone. The models are the same as those written
from the committed constraints: the ``liberty:`` lines are unchanged from the
previous record, and the base's ``exu_SS.lib`` is the same file byte for
byte.

On the sign-off's parasitics, with the inputs of a gate one by one, the
read-back's worst slacks lie within 0.10 ps of the sign-off's in both modes of
both revisions. With the layout tool's default, which times inputs that carry
one signal as switching together, the worst shift setup path (from
``u_regport.cfg_addr_q[2]`` to ``u_regport.macops_q[11]``, bound by
``set_max_delay``) has 10.9 ps more delay at the ``OA332x1`` gate
``_34322_`` before the 5% derate, and 11.4 ps less slack than the sign-off
gives it. On ``exu.spef``, the layout tool's extraction, the setup
slack is 7.6 ps (functional) and 13.6 ps (shift) under the sign-off's.

A failed read-back
------------------

With the two references dropped from the base's ``exu_func.sdc``
(``set core {-clock core_clk}`` and ``set cfg {-clock cfg_clk}``), the
read-back fails::

    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base VIEWS_SDC=/tmp/bad/exu_func.sdc VIEWS_SIGNOFF=build/signoff-r16/report.json VIEWS_SIGNOFF_RUN=r16 VIEWS_SLACK_TOLERANCE=1.0 $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    sdc: exu_func.sdc read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival, and 0 of its 916 port delays count from a reference pin
    netlist: 213628 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack -68.6 ps, hold slack -200.9 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack -68.6 ps, hold slack -200.6 ps; on the parasitics of sign-off r16: setup slack -52.41 ps, hold slack -196.86 ps
    signoff: sign-off r16 (build/signoff-r16/report.json, PASS), func at SS: setup slack 57.10 ps, hold slack 17.38 ps; read-back on its parasitics -109.51 and -214.25 ps from it, outside 1.0 ps
    FAIL: exu_func.sdc times the layout of sign-off r16 -109.5 ps in setup and -214.2 ps in hold away from the sign-off, more than 1.0 ps

The session ends with status 1, and in ``make views-base`` (run on a copy of
the base's views with that SDC) the read-back recipe stops with
``make: *** [flow/views.mk:133: .../readback.txt] Error 1`` and writes no
``readback.txt``. The committed ``constraints/exu_func.sdc`` read the same
way stops at once with ``FAIL: exu_func.sdc sources /opt/signoff/sdc.tcl``.

Release 1.3
-----------

Run v4 was ``make views`` in the clean checkout of run c4 (commit 356bbb5),
right after its ``make signoff``. It built and read back the views of all
four configurations in 253 s with no layout step, each compared with the
sign-off run of the same checkout. The base and the ECO revision read back
as in v3. The grade (g7's layout) and its metal-only ECO revision (ge11's)
came within 0.1 ps of their sign-off's worst setup and hold slack at SS in
both modes. The grade:

::

    signoff: sign-off exu_1106 (build/signoff-exu_1106/report.json, PASS), func at SS: setup slack 41.48 ps, hold slack 21.33 ps; read-back on its parasitics -0.05 and +0.08 ps from it, within 1.0 ps
    signoff: sign-off exu_1106 (build/signoff-exu_1106/report.json, PASS), shift at SS: setup slack 340.72 ps, hold slack 21.33 ps; read-back on its parasitics -0.03 and +0.08 ps from it, within 1.0 ps

The grade's ECO revision:

::

    lef: exu 168.75 x 86.94 um, 366 pins north on M5, 96 west on M4, VDD 15 shapes on M9, VSS 15 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    liberty: core_clk to core_clk (period): SS 867.5, TT 618.2, FF 510.0 ps
    netlist: 213137 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 36.7 ps, hold slack 23.8 ps
    signoff: sign-off exu_1106_eco (build/signoff-exu_1106_eco/report.json, PASS), func at SS: setup slack 41.48 ps, hold slack 21.36 ps; read-back on its parasitics -0.05 and +0.08 ps from it, within 1.0 ps
    netlist: 213137 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 322.1 ps, hold slack 23.8 ps
    signoff: sign-off exu_1106_eco (build/signoff-exu_1106_eco/report.json, PASS), shift at SS: setup slack 340.72 ps, hold slack 21.36 ps; read-back on its parasitics -0.03 and +0.08 ps from it, within 1.0 ps
    gds: top cell exu, 168.750 x 86.940 um, 183 cells, 43 layers

Release 1.4
-----------

Run v5 is ``make views-exu_compact`` in the checkout of the clean rebuild
c5, after its ``make signoff``, so the views are made from the derivative's
layout (final.def ``2391b81d...``, the layout of k6) and compared with c5's
sign-off of it, ``build/signoff-exu_compact/report.json``. Every view was
read back, and the read-back came within 0.1 ps of the sign-off's worst
setup and hold slack at SS in both modes. Timed on the layout flow's own
extraction (``exu.spef``), the functional setup slack reads 8.4 ps below
the sign-off's, as the base's reads up to 13.6 ps below.

::

    lef: exu 158.112 x 78.84 um, 366 pins north on M5, 96 west on M4, VDD 14 shapes on M9, VSS 14 shapes on M9, metal blocked on M1 M2 M3 M4 M5 M6 M7 M8
    liberty: core_clk to core_clk (period): SS 976.7, TT 690.2, FF 546.9 ps
    liberty: cfg_clk to cfg_clk (period): SS 482.2, TT 347.0, FF 275.3 ps
    liberty: core_clk to br_target[0] (Reg Clk to Q): SS 353.2, TT 251.6, FF 194.4 ps
    liberty: core_clk to st_data[0] (Reg Clk to Q): SS 385.9, TT 274.3, FF 210.2 ps
    liberty: core_clk to op_stall (Reg Clk to Q): SS 397.5, TT 285.5, FF 223.8 ps
    liberty: cfg_clk to cfg_ack (Reg Clk to Q): SS 199.8, TT 141.1, FF 108.4 ps
    liberty: core_clk to op0_data[0] (setup): SS -69.0, TT -57.4, FF -47.4 ps
    liberty: core_clk to op0_data[0] (hold): SS 158.4, TT 120.5, FF 97.3 ps
    liberty: core_clk to ld_data[0] (setup): SS -74.8, TT -59.4, FF -50.6 ps
    liberty: core_clk to ld_data[0] (hold): SS 149.1, TT 114.2, FF 94.9 ps
    liberty: cfg_clk to cfg_wdata[0] (setup): SS 53.7, TT 31.9, FF 22.9 ps
    liberty: cfg_clk to cfg_wdata[0] (hold): SS -0.7, TT 3.9, FF 8.3 ps
    liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF
    netlist: 140444 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 40.5 ps, hold slack 16.0 ps
    signoff: exu_func.sdc at SS with inputs one by one, on exu.spef: setup slack 40.5 ps, hold slack 16.0 ps; on the parasitics of sign-off exu_compact: setup slack 48.84 ps, hold slack 16.13 ps
    signoff: sign-off exu_compact (build/signoff-exu_compact/report.json, PASS), func at SS: setup slack 48.92 ps, hold slack 16.23 ps; read-back on its parasitics -0.08 and -0.10 ps from it, within 1.0 ps
    netlist: 140444 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 414.0 ps, hold slack 16.0 ps
    signoff: exu_shift.sdc at SS with inputs one by one, on exu.spef: setup slack 424.3 ps, hold slack 16.0 ps; on the parasitics of sign-off exu_compact: setup slack 436.05 ps, hold slack 16.13 ps
    signoff: sign-off exu_compact (build/signoff-exu_compact/report.json, PASS), shift at SS: setup slack 436.08 ps, hold slack 16.23 ps; read-back on its parasitics -0.03 and -0.10 ps from it, within 1.0 ps
    gds: top cell exu, 158.112 x 78.840 um, 164 cells, 43 layers

The other four revisions' views were not made again in this release: their
layouts are those of v4, bit for bit.


Release 1.5 (run v6)
--------------------

``make views`` on the five layouts of release 1.5 (r18, e6, g10, ge13, k7),
after their recorded sign-off runs, wrote and read back every view in 155 s
with no layout step. Each read-back on the sign-off's parasitics came
within 1 ps of its sign-off run, as the check requires, and within 0.17 ps
in fact:

==============  ============================  ====================  ====================  ==========================
configuration   sign-off, func at SS          read-back, func       read-back, shift      ``exu.spef``, func setup
                (setup, hold)                 (setup, hold)         (setup, hold)         (below the sign-off)
==============  ============================  ====================  ====================  ==========================
base (r18)      +35.84 ps, +18.30 ps          -0.11, +0.00 ps       +0.04, +0.00 ps       +29.5 ps (6.3 ps)
eco (e6)        +35.84 ps, +13.11 ps          -0.11, +0.07 ps       +0.04, +0.07 ps       +29.5 ps (6.3 ps)
exu_1106 (g10)  +44.33 ps, +23.34 ps          -0.09, -0.02 ps       +0.05, -0.02 ps       +40.2 ps (4.1 ps)
exu_1106_eco    +28.85 ps, +23.34 ps          -0.17, -0.02 ps       +0.05, -0.02 ps       +19.5 ps (9.4 ps)
(ge13)
exu_compact     +53.15 ps, +21.36 ps          -0.14, -0.08 ps       -0.11, -0.08 ps       +46.2 ps (7.0 ps)
(k7)
==============  ============================  ====================  ====================  ==========================

The stand-alone SDCs of each configuration count all 916 port delays from
their two reference pins, which see the clock within 0.16 ps of the mean at
every corner. Every LEF has 366 north pins on M5 and 96 west pins on M4,
and each configuration's Liberty models fall from SS to TT to FF.
