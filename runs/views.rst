Hand-off views
==============

``make views`` built the views of both revisions from the layouts of r14 (base)
and e4 (ECO), and read each back once with the tool that uses it. The
commands are those of ``flow/views.mk``, with the layout tool written as
``$(PNR) $(PNR_FLAGS)``; the result lines are copied from
``build/views/REVISION/readback.txt``. No view is committed.

Base revision
-------------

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
    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base VIEWS_SDC=build/views/base/exu_func.sdc $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    netlist: 213628 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 48.9 ps, hold slack 18.1 ps
    $ VIEWS_DB=build/flow VIEWS_OUT=build/views/base VIEWS_SDC=build/views/base/exu_shift.sdc $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    netlist: 213628 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 356.0 ps, hold slack 18.1 ps
    $ $(VIEWS_PYTHON) -c "$(VIEWS_GDS_READ)" build/views/base/exu.gds
    gds: top cell exu, 168.750 x 86.940 um, 171 cells, 43 layers

ECO revision
------------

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
    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco VIEWS_SDC=build/views/eco/exu_func.sdc $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    netlist: 213525 instances, every loaded net annotated from exu.spef, exu_func.sdc at SS: setup slack 48.9 ps, hold slack 18.1 ps
    $ VIEWS_DB=build/eco/flow VIEWS_OUT=build/views/eco VIEWS_SDC=build/views/eco/exu_shift.sdc $(PNR) $(PNR_FLAGS) flow/views_read_netlist.tcl
    netlist: 213525 instances, every loaded net annotated from exu.spef, exu_shift.sdc at SS: setup slack 356.0 ps, hold slack 18.1 ps
    $ $(VIEWS_PYTHON) -c "$(VIEWS_GDS_READ)" build/views/eco/exu.gds
    gds: top cell exu, 168.750 x 86.940 um, 173 cells, 43 layers

The FF model gives FF delays and the SS model SS delays, so each model was
written with its own corner alone. The netlist slack is the layout tool's
own figure on the read-back netlist and parasitics, not a sign-off figure.
