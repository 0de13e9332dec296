Convergent-rounding ECO
=======================

The ECO revision rounds MAC write-back half to even. It is built from the
base's signed-off routed database (r14 and r15) by ``flow/eco.tcl``, which
``make eco`` runs after synthesizing the patch, and the base's own finish
stage then fills, extracts and streams the result. The base's RTL, scripts
and database are untouched, so ``make`` still rebuilds the base exactly.

The change
----------

In the base, the half bit ``value[14]`` of each lane comes from a read
multiplexer that selects between the two accumulator sets' bit 14 and feeds
the incrementer as round-up. The ECO revision needs the sticky bit (an OR of
bits 13 to 0) and the LSB (bit 15) as well. Bits 13 to 0 of ``value`` no
longer exist as nets in the routed netlist, because the base never reads
them.

The patch (``eco/exu_round_eco.sv``) therefore decides round-up for each
accumulator set straight from the set's registers, and the ECO stage feeds
the two decisions to the half bit's read multiplexer in place of the two
half bits. The multiplexer keeps its place, its select and its loads, so the
incrementer, the saturation and everything after them are unchanged. Each
decision is three levels of logic from the registers, and reaches the
multiplexer before the read select does.

The stage finds each lane's multiplexer by its connections and checks its
function: the cell must read both sets' bit 14 and a net that buffers and
inverters lead back to ``u_mac_slot.set6``, and its Liberty function must
give ``set6 ? set 1 : set 0`` or the complement for every input. Synthesis
had built it as OAI22 in lanes 0, 1 and 3 and as OA22, the complement, in
lane 2. Feeding each set's decision in the polarity of the register output
that it replaces keeps either form right.

The patch was synthesized alone under its own constraints
(``eco/exu_round_eco.sdc``) into 11 cells a lane. The new cells were placed
at the mean of the pins that they connect to and legalized with every placed
cell locked. They were then sized for setup with every other cell held, and
the cells on their nets were given another threshold voltage where that
helped, which keeps each footprint and place. No spare cell lies within
20 um of a new cell's place, so none was used. The rounding logic that
placement built lies next to each lane's accumulators (x = 16 to 40 um in
lanes 0 and 1, 140 to 165 um in lanes 2 and 3), not in the room that the
floorplan kept above the macro row (x = 88 to 118 um). The patch went next
to the logic that it joins, because the room would have put 50 to 100 um of
wire into write-back paths with 80 ps of slack.

Only the changed nets were routed again: the incremental global route after
``odb::dbWire_destroy`` on each net that gained or lost a pin, then the
detailed router, which finished in one pass with no violation. The stage
adds no register, so the clock tree and the scan chains are the base's.

Runs
----

=====  =====================================================  ======================================
run    change                                                 result
=====  =====================================================  ======================================
e1     an OR of the low bits into a new round-up net that     SIGNOFF FAIL: ``equiv`` found 97
       takes the half bit's loads                             registers that differ (lane 2)
e2     the same, with the polarity of each lane's             ``frozen`` failed: an upsized cell was
       multiplexer found from its Liberty function            moved 0.2 um by legalization
e3     each set's decision fed to the half bit's              28 checks passed, ``gatesim`` failed
       multiplexer, new cells sized, placed cells given       from one random start (a bench fault,
       another threshold voltage only                         see below), ``record`` had no rows
e4     e3's layout, with the bench's reset-width fix,         SIGNOFF PASS, 29 checks passed,
       recorded                                               figures written to runs/signoff.csv
=====  =====================================================  ======================================

e1 assumed that every lane's half-bit multiplexer had the polarity of lane
0's. Lane 2's is an OA22 and gives the complement, so its round-up was
inverted, which the sign-off's equivalence check against a fresh synthesis
of the patched RTL found::

    FAIL  equiv  5 of 6 items passed
          fail registers: 97 of 5380 registers' next states differ from the
          synthesised netlist: st_data[32], st_data[33], ...


e2 found each lane's polarity from the cell's Liberty function. The sizing
that followed let cells of the base grow, and the legalizer moved one:
``fail placement: 1 changes: _36181_ (was 138.456 60.48 R0, is 138.24 60.48
R0)``. e2 was stopped there. e3 changes the patch so that it needs neither
the half nor the LSB net of the base, and limits the placed cells to a swap
of threshold voltage.

e3's layout passed every layout and timing check. Its gate-level run of
``+test=regport`` on the freshly synthesized netlist of the patched RTL
failed from one of three random power-up states: the first register-port
read returned 0. The cause was the testbench, which held ``cfg_rst_n`` low
for one ``cfg_clk`` edge at power-up, so the core side of the handshake
left its reset before the ``cfg_clk`` side was reset and served a request
left from power-up. The base has the same exposure (one random start in 40
failed on each netlist). The specification now requires three edges of
each reset's clock, the bench keeps to it and checks it, and the ECO's own
RTL and layout are unchanged. The design review lists the case as T1.

The sign-off of e4
------------------

e4 ran ``signoff run signoff/exu_eco.toml -j 8 --record`` on the layout of
e3. It ended in SIGNOFF PASS with 29 checks passed and antenna, rebuilt,
levels, faults and record not applicable. Its frozen check, against the
base's ``build/flow/final.def``::

    PASS  frozen   6 of 6 items passed
          ports 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, clock_tree 0 changes, placement 0 changes
    PASS  goals    eco_cells_changed 44 (at most 366)

=======================================  ==============  ==============
figure                                   base (r14)      ECO (e4)
=======================================  ==============  ==============
cells added                              --              44
cells removed                            --              0
cells resized, placed cells              --              6
cells moved                              --              0
nets rerouted                            --              183
placed cells (fill and taps left out)    36,606          36,650
cell area                                5,566.5 um2     5,570.9 um2
wire length                              419,375 um      419,918 um
setup slack, func at SS                  +57.1 ps        +57.1 ps
hold slack, worst at FF                  +7.6 ps         +7.0 ps
power, workload at TT                    91.8 mW         91.7 mW
IR drop, VDD / VSS                       2.02% / 1.80%   2.02% / 1.80%
DRC (36 windows of the default draw)     0               0
=======================================  ==============  ==============

The count of cells added and moved is the frozen check's: it compares the
placed cells by name and place and leaves fill cells out, so the fill cells
that the finish stage put back around the new cells count in neither
figure. Taps are unchanged. The bound of 366 is 1% of the base's 36,606
placed cells, the same count without fill and taps. Of the 24 cells whose
master changed in the ECO stage, 18 are new cells resized for setup and 6
are placed cells of the base that took another threshold voltage in the
same footprint. ``equiv`` proved the patched layout's netlist equal to a
fresh synthesis of the patched RTL (5,380 registers, 133 outputs, 1,440
macro inputs), and ``rtl`` proved it equal to the patched RTL.

The worst setup path of the whole block is the base's (in the register
port's counters), so the block's setup slack is unchanged. On the rounding
paths, ``make eco-report`` reads both layouts with their extracted
parasitics and gives each lane's worst path through the half bit's
multiplexer output:

=====  ======================  ======================  ===================
lane   setup at SS, base       setup at SS, ECO        hold at FF, base/ECO
=====  ======================  ======================  ===================
0      +117.6 ps               +110.0 ps               +54.7 / +60.6 ps
1      +83.3 ps                +74.4 ps                +49.0 / +49.5 ps
2      +79.9 ps                +89.4 ps                +85.0 / +89.2 ps
3      +177.0 ps               +124.8 ps               +81.3 / +85.7 ps
=====  ======================  ======================  ===================

The ECO's own checks (``make eco-own-checks``) passed 4 of 4: scan shift
through the eight chains of the base, no control output unknown after reset
on the patched RTL and netlist, clock arrival at SS and FF as in the base,
and SLVT at 0.9% of cells. The DRC deck of e4 drew 3 of the 10 windows that
hold new cells. The draws of seeds 1, 2, 3 and 5 add four more; the record
of the DRC coverage gives the result.

