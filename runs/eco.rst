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
e1     an OR of the low bits into a new round-up net that      SIGNOFF FAIL: ``equiv`` found 97
       takes the half bit's loads                             registers that differ (lane 2)
e2     the same, with the polarity of each lane's             ``frozen`` failed: an upsized cell was
       multiplexer found from its Liberty function            moved 0.2 um by legalization
e3     each set's decision fed to the half bit's              see below
       multiplexer, new cells sized, placed cells given
       another threshold voltage only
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
