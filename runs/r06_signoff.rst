From the first layout to a clean sign-off
=========================================

Runs r06 to r13 took the layout of r05 through the whole sign-off. Each
whole run took about 22 minutes at eight cores.

Vt, ties and the macro clock (r06, r07)
---------------------------------------

The r05 netlist was 82% RVT. The dont-use list was given only in the setup
stage, the database does not keep it, and the clock-tree repair then sized
freely::

    Resized 15029 instances: 3680 up, 1706 down, 9643 VT

The list is now set whenever the libraries are read, and bars RVT and the
SLVT flops. The scan swap keeps each flop's size and Vt. The two tie cells
that drove the macros' write masks through 746 buffers became 716 tie cells
placed beside their loads. The macros' clock pins are taken off before the
tree is built and each gets its own buffer on the branch whose arrival is
nearest 50 ps before the register mean at SS. A trial that let a macro tap
the clock port's own net (r07) moved every register by 120 ps, so the search
now stops below the port's net.

The first whole sign-off (r06) timed clean (setup +18.5 ps, hold +5.0 ps) but
stopped in six checks on a netlist that Yosys could not read::

    final.v:179820: ERROR: Cannot add cell `\scan_enable_column_0' because a
    signal with the same name was already created

The scan stage had named nets like their buffers. They were renamed, and
every stage now stops on such a clash.

Ports, scan enable and the grid (r08 to r12)
--------------------------------------------

125 switching ports had no buffer, and 602 pins were over the 320 ps slew
limit at SS, all on the scan enable. The enable is under case analysis in
both modes, so the timer saw no transition on it and repair left it alone.
The ports now get BUFx2 buffers that later repairs keep, the enable is built
as a tree of BUFx6f buffers on 8 um tiles after the final placement, flops
and clock gates are moved to their nearest tile after each repair, and the
case analysis is lifted around slew repair.

The grid that the specification planned measured 2.96% on VDD, within 3% by
0.04%::

    drop/VDD 2.96 % (at most 3), 20.7 mV at u_regfile.u_ram_m1_odd.u_macro
    power 91.71 mW, of which macros 79.44 mW

Sign-off adds each macro's clock and pin energy from its Liberty (about
5.4 mW in the workload) to the 2.5 mW of the limits, so each macro draws
about 7.9 mW, not the 2.5 mW that the estimate assumed. The M8 and M9 straps,
which carry no signals, went from every 21.6 um to every 10.8 um (r09), which
gave 2.02% on VDD and 1.80% on VSS.

Reset crossing and the final run (r13)
--------------------------------------

The crossings check failed on the core reset synchronizer::

    reset/core_rst_n: stage 1 of 2 (u_core_reset_sync.first_stage_n) must feed
    one flip-flop of its own clock and nothing else, and feeds ...
    u_intake.op_stall, u_intake.reset_stall_q and 1 more

The RTL now gives the core reset three flip-flops and takes the stall from
the second. The flow reran from synthesis on that RTL, and the whole
sign-off (r13) passed every check but the run record. A second whole run
on the same layout with ``--record`` (r14) wrote runs/signoff.csv and ended
in SIGNOFF PASS.

=========================================  ========  ========  ========  ===============
figure                                     r06       r09       r10       r13 (final)
=========================================  ========  ========  ========  ===============
setup, func SS (ps)                        +18.5     +35.5     +78.5     +57.1
hold, func FF (ps)                         +5.0      +8.3      +6.7      +7.6
slew pins over at SS                       602       11        1         0 (worst 263 ps)
IR drop on VDD                             not run   2.02%     2.02%     2.02%
IR drop on VSS                             not run   1.80%     1.80%     1.80%
power at TT, workload (mW)                 not run   91.65     91.75     91.78
macro clock lead at SS (ps)                45.8      51.5      50.6      50.7
macro clock lead at FF (ps)                26.0      30.4      29.1      28.9
port-register skew at SS (ps)              17.5      20.2      14.3      12.3
SLVT share of cells                        0.7%      0.7%      1.1%      0.9%
RVT share of cells                         0.7%      0.4%      0.4%      0.4%
=========================================  ========  ========  ========  ===============

Not done: the RVT swap for leakage after routing (leakage is 1.34 mW of
91.8 mW at TT). The 2,751 hold buffers end on scan inputs (2,089) and data
pins (621), and none stands in front of a macro input.
