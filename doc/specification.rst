Alamosa-EXU specification
=========================

Alamosa-EXU (level ``exu``) is the fixed-point execution cluster of one VLIW
baseband DSP core. Each cycle it accepts a bundle of two decoded operations,
reads their operands from a 128 x 64-bit register file held in ten two-port
macros, executes one shift/branch operation and one complex multiply-accumulate
operation, and writes results back through two write ports that it shares
with load returns. It runs at 983.04 MHz (1.01725 ns) at the SS corner
(0.63 V, 100 C), with hold also closed at FF.

The ports are listed in the interface description (doc/interface.rst). This
document gives the behaviour that the reference model and the testbench check,
and the structure that the RTL follows.

Bundles and slots
-----------------

A bundle is accepted at a rising edge of ``core_clk`` at which ``op_stall`` is
low. Slot 0 (``op0_``) carries a shift/branch operation and an optional store,
slot 1 (``op1_``) a MAC operation. A slot whose valid is low carries nothing.
A bundle with both valids low is still accepted and counts as a bundle.

``op_stall`` is the output of a register. Its value at edge k is computed
during the cycle that ends at edge k-1, when bundle k-2 is in the op register
and bundle k-1 is still at the inputs. It therefore depends only on state.

Numbering
~~~~~~~~~

Edges and cycles are numbered per bundle: the bundle is accepted at edge 0,
and cycle n is the cycle that ends at edge n. A value that is *visible in
cycle v* can be selected by any operand read performed in cycle v or later.
A bundle accepted at edge a performs all of its register reads (both slots
and the store) in cycle a+2.

Slot 0 encoding (``op0_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ===================================================
bits         field     meaning
===========  ========  ===================================================
[95:91]      opcode    shift/branch operation, see below
[90:89]      width     lane width: 0 = 8, 1 = 16, 2 = 32, 3 = 40 bits
[88]         use_imm   operand B is ``imm`` sign-extended to 64 bits
[87:81]      rd        destination register
[80:74]      ra        operand A register
[73:67]      rb        operand B register (read when use_imm is 0)
[66:60]      rs        store-data register
[59]         st_en     drive the value of ``rs`` on the store port
[58:56]      cond      branch condition
[55:32]      --        reserved, must be zero
[31:0]       imm       immediate, or the branch target
===========  ========  ===================================================

Slot 1 encoding (``op1_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ===================================================
bits         field     meaning
===========  ========  ===================================================
[95:91]      opcode    MAC operation, see below
[90]         wb        write the rounded lanes back to ``rd``
[89]         set       accumulator set of each lane (0 or 1)
[88]         --        reserved, must be zero
[87:81]      rd        destination register
[80:74]      ra        operand A register
[73:67]      rb        operand B register
[66:0]       --        reserved, must be zero
===========  ========  ===================================================

Register r is in the even bank when r[0] is 0 and in the odd bank otherwise,
at index r[6:1].

Shift/branch operations
-----------------------

Operand A is register ``ra``. Operand B is register ``rb``, or the immediate
when ``use_imm`` is 1. Lanes are ``width`` bits wide and start at bit 0. With
width 40 there is one lane, bits [39:0], and result bits [63:40] are copies of
result bit 39. The partitioned adder follows "The Design and Optimization of
BSU in YHFT-DX", section 2.1: eight 8-bit groups whose carries are passed on
or cut according to the lane width.

======  =======  =========  ==========================================================
code    name     class      result
======  =======  =========  ==========================================================
0       NOP      --         no register write
1       ADD      adder      each lane: (A + B) mod 2^width
2       SUB      adder      each lane: (A - B) mod 2^width
3       CMPEQ    adder      each lane: all ones if A = B, else zero
4       CMPLT    adder      each lane: all ones if A < B (signed), else zero
5       CMPLTU   adder      each lane: all ones if A < B (unsigned), else zero
6       AND      adder      A & B, 64 bits
7       OR       adder      A | B, 64 bits
8       XOR      adder      A ^ B, 64 bits
9       ANDN     adder      A & ~B, 64 bits
10      MOV      adder      B
11      LSH      shifter    logical shift of A[39:0], zero fill, zero-extended
12      ASH      shifter    arithmetic shift of A[39:0], sign-extended from bit 39
13      NORM     shifter    normalize shift of A[39:0], sign-extended from bit 39
14      EXP      shifter    exponent of A[39:0]; updates the block exponent
15      BEXR     shifter    block exponent, which is then reset to -39
16      BR       --         branch resolution, no register write
======  =======  =========  ==========================================================

Codes 17 to 31 are treated as NOP. Operations with ``width`` 3 compare and
add over bits [39:0]; CMP results are then all ones or zero in all 64 bits.
AND to BEXR (codes 6 to 15) ignore ``width``.

Shifts
~~~~~~

The shift amount s is B[7:0] read as a signed number (-128 to 127), as in the
shift control code of "A high-frequency low-power shifter for a 16-bit DSP"
(section 1). A positive s shifts left, a negative s shifts right by -s. The
field is 40 bits wide, so every bit is shifted out when \|s\| is 40 or more.

* LSH: zeros fill from both sides. Result bits [63:40] are zero.
* ASH: a left shift fills zeros from the right; a right shift fills copies of
  A[39] from the left. The 40-bit result is sign-extended to 64 bits.
* NORM: the amount is -s, so that the exponent from EXP normalizes the value.
  A left shift fills zeros from the right. A right shift treats A[39:0] as a
  value that has overflowed by one bit and fills the inverse of A[39] from the
  left, in the way the paper's high-half normalization fills the carry. The
  40-bit result is sign-extended to 64 bits.

Exponent detect and block exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

EXP counts the redundant sign bits of A[39:0]: the number of leading bits
equal to A[39], minus one (0 to 39). The exponent is e = -count, from -39 to
0, written to ``rd`` sign-extended to 64 bits. This follows the exponent
detector and exponent comparator of "A high-frequency low-power shifter for a
16-bit DSP" (sections 2.2 and 2.3).

The block exponent is a signed 8-bit register. Every EXP operation sets it to
the larger of its value and e, in cycle 4. BEXR writes the block exponent to
``rd`` (sign-extended) and sets it to -39, also in cycle 4. Reset sets it to
-39. The register port can read and write it.

Branches
~~~~~~~~

BR compares lane 0 of A and B at the given ``width`` and drives
``br_valid`` high for one cycle in cycle 4, with ``br_taken`` and
``br_target`` = ``imm``. B is always register ``rb`` for BR.

====  ======  =====================
cond  name    taken when
====  ======  =====================
0     EQ      A = B
1     NE      A != B
2     LT      A < B, signed
3     GE      A >= B, signed
4     LTU     A < B, unsigned
5     GEU     A >= B, unsigned
6     AL      always
7     NV      never
====  ======  =====================

``br_valid`` is low in every cycle in which no BR is in cycle 4. ``br_taken``
and ``br_target`` are zero when ``br_valid`` is low.

Stores
~~~~~~

When ``st_en`` is 1, the value of ``rs`` as read in cycle 2 is driven on
``st_data`` in cycle 3 with ``st_valid`` high. ``st_valid`` is low and
``st_data`` is zero in every other cycle. A store can go with any slot-0
opcode, NOP included.

MAC operations
--------------

Operand A holds two complex numbers of 16-bit signed parts,
x0 = A[15:0] + j A[31:16] and x1 = A[47:32] + j A[63:48]; operand B holds
y0 and y1 in the same way. Each lane has two 40-bit accumulators, and ``set``
selects one of them in every lane. The four lanes hold the real and imaginary
parts of the two products: lane 0 = Re(x0 y0), lane 1 = Im(x0 y0), lane 2 =
Re(x1 y1), lane 3 = Im(x1 y1). Each lane's product p is the exact sum of two
16 x 16 products, sign-extended to 40 bits. Eight multipliers are used in
every multiply operation.

======  ======  =================================================
code    name    accumulator of each lane
======  ======  =================================================
0       NOP     unchanged, no write-back
1       CMUL    p of x * y
2       CMAC    acc + p of x * y
3       CMULC   p of x * conj(y)
4       CMACC   acc + p of x * conj(y)
5       ACCWB   unchanged, always writes back
6       ACCCLR  zero, no write-back
======  ======  =================================================

Codes 7 to 31 are treated as NOP. With x * conj(y), lane 0 = a0 b0 + a1 b1
and lane 1 = a1 b0 - a0 b1, where a0, a1 are the parts of x and b0, b1 those
of y. The sum wraps modulo 2^40. When the signed 40-bit sum overflows, the
sticky accumulator-overflow flag is set.

The accumulate is done in cycle 5. A MAC operation in the next bundle uses
the accumulator that this one wrote, with no gap.

Write-back
~~~~~~~~~~

Operations 1 to 4 with ``wb`` = 1, and ACCWB, write the four lanes of the
selected set, as they are after this operation's cycle 5, to ``rd``. Each lane
v is rounded and saturated to 16 bits:

* round half up: t = floor((v + 2^14) / 2^15);
* saturate: t is clipped to -32768 .. 32767, and the sticky saturation flag
  is set if it was clipped.

``rd`` receives {t3, t2, t1, t0}, lane 0 in bits [15:0]. The convergent
rounding revision replaces the first step by round half to even (see
"Revisions").

Latencies and program rules
---------------------------

==========================  ================  ===================  ==========
result                      visible in cycle  latency in bundles   write edge
==========================  ================  ===================  ==========
adder class                 3                 1                    5 to 7
shifter class               4                 2                    5 to 7
MAC write-back              6                 4                    7 to 9
load return (at edge t)     t+1               --                   t+1 or later
==========================  ================  ===================  ==========

The latency of an operation is counted in accepted bundles. A program must
keep two rules, which the compiler enforces and the testbench checks on its
own stimulus:

1. A bundle must not read a register that an earlier bundle's operation
   writes until that operation's latency has passed: bundle j reads a
   register written by bundle i only if j - i is at least the latency.
2. A bundle must not write a register that an earlier bundle's operation
   writes until that operation's latency has passed.

Because bundles are counted, stalls do not change the results of a program
that keeps these rules. A read that breaks rule 1 gets either value, and the
testbench never makes one.

When both slots of one bundle name the same ``rd``, the MAC result is written
last and stays. Rule 1 forbids reading that register before the MAC latency
has passed.

Write ordering
~~~~~~~~~~~~~~

Writes to one register take effect in the order in which they become visible.
When a value becomes visible in cycle v, every older write to the same
register that is due after edge v is cancelled, both in the write stage and in
the bypass, so that an older write can never overwrite a newer one. An older
write due at edge v itself is still written there, before the newer value,
and no read from cycle v on returns it. This covers:

* an older load in the load queue that a pipeline result overtakes (it is
  dropped);
* an older pipeline write due after the cycle in which a newer load return
  becomes visible (it is dropped);
* an older load in the queue that a newer load to the same register
  overtakes (it is dropped).

When a load return and a pipeline result for the same register become
visible in the same cycle, the pipeline result wins and the load is dropped.

A read in cycle v returns the youngest value of the register that is visible
in cycle v. A value written at edge v-1, whose address the macro captured at
that same edge, is returned by the bank's last-write register.

Write ports
-----------

Each bank has one write port, which writes all five copies of that bank. A
pipeline write always has priority over a load. The intake assigns each write
its edge at decode, in cycle 1: the earliest free edge of its window on its
bank (shift/branch 5 to 7, MAC 7 to 9), the shift/branch write first. It
keeps a reservation of each bank's port for the next ten edges.

The stall for edge k is computed in the cycle that ends at edge k-1, from the
reservations, bundle k-2 (in the op register), and two worst-case bundles:
bundle k-1, unless ``op_stall`` already refuses it, and bundle k. A worst-case
bundle writes both slots' results to one bank. The stall is raised when, on
either bank, the four worst-case writes cannot all be placed by the same
earliest-free rule. Because the rule places any subset of those writes at
least as well, every accepted bundle finds its edges, and every write lands
within 7 cycles (shift/branch) or 9 (MAC) of acceptance.

Loads use the edges at which no pipeline write is due on their bank. A load
return captured at edge t is written at edge t+1 if the port is free and the
bank's queue is empty; otherwise it waits in that bank's queue.

Load queue depth
~~~~~~~~~~~~~~~~

Each bank's queue holds 16 loads. Bundles are refused while either queue
holds 6 or more loads (the threshold), and that state reaches ``op_stall`` one
cycle late. When a queue first reaches 6 entries at edge c, bundles can still
be accepted at edges c and c+1. The last of them writes by edge c+10, so the
port can be taken by pipeline writes for at most ten more edges, during which
at most ten more loads arrive. The queue therefore never holds more than 16
loads, and an assertion checks it. A dropped load keeps its place and counts
toward the threshold until it reaches the head of its queue, which it leaves
at the next edge without a write.

A load stream at the full rate of one load per cycle to one bank uses every
edge of that bank's port. Once the queue reaches the threshold, bundles are
refused for as long as the stream lasts.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. For a read,
``cfg_rdata`` is valid while ``cfg_ack`` is high. It is zero while
``cfg_ack`` is low and while a write is acknowledged. The requester then drops
``cfg_req``, and must wait for ``cfg_ack`` to fall before the next request.
The access itself is performed in the core clock domain, in the cycle in which
the synchronized request is first seen.

``cfg_addr`` is a byte address. Bits [1:0] are ignored. Unmapped addresses
read zero and ignore writes.

=======  ========  ======  ==============  ============================================
address  name      access  reset           contents
=======  ========  ======  ==============  ============================================
0x00     ID        RO      0x45585501      identification
0x04     CTRL      RW      0x00000001      bit 0: counters enabled
0x08     STATUS    RW1C    0               bit 0: accumulator overflow, bit 1: write-back saturation
0x0C     BLKEXP    RW      0xFFFFFFD9      block exponent, bits [7:0] written, read sign-extended
0x10     BUNDLES   RW      0               accepted bundles with at least one valid slot
0x14     MACOPS    RW      0               accepted MAC operations with opcode 1 to 4
0x18     STALLS    RW      0               cycles in which ``op_stall`` is high, except while it is held high for a core reset (edges e1+3 to r1+3)
=======  ========  ======  ==============  ============================================

The counters count only while CTRL bit 0 is 1 and wrap at 2^32. A write to a
counter sets it to the written value.

When a register-port access meets an operation on the same register in the
same core cycle: a write to BLKEXP wins over an EXP or BEXR update, a write to
a counter wins over its increment, and a flag that is set in the cycle of a
write-one-to-clear stays set.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous to the
clocks. Each is synchronized in its own domain and acts synchronously,
because the scan flip-flops have no asynchronous reset. ``cfg_rst_n`` passes
two flip-flops in ``cfg_clk`` (and two in ``core_clk`` for the core side of
the handshake). ``core_rst_n`` passes three flip-flops in ``core_clk``. The
first two form the synchronizer, and the third gives the domain's reset one
edge after the second, so that the stall can rise from a synchronized stage
before the reset takes effect.

Each reset input must be held low for at least three edges of its own
clock, with both clocks running. The ``cfg_clk`` side of the register-port
handshake is then reset before the core side leaves its reset, whatever
state the flip-flops powered up in. After a shorter pulse on ``cfg_rst_n``
the core side can leave reset while the ``cfg_clk`` side still holds a
request from power-up, so the core serves an access that nobody made, and
``cfg_ack`` can rise for a request before that request was seen.

Counting edges of ``core_clk`` from the first edge e1 that samples
``core_rst_n`` low, the stall register is set at edge e1+2 from the second
stage, so ``op_stall`` is high at edge e1+3 and later, and the domain's reset
acts at edges e1+3 and later. Counting from the first edge r1 that
samples it high again, the domain's reset acts for the last time at edge
r1+2, ``op_stall`` is still high at edge r1+3, and the first bundle can be
accepted at edge r1+4.

Counting ``cfg_clk`` edges from the first edge f1 that samples ``cfg_rst_n``
low, the ``cfg_clk`` domain's reset acts at edges f1+2 and later, so
``cfg_ack`` and ``cfg_rdata`` are low from edge f1+3. Counting from the first
edge g1 that samples it high, it acts for the last time at edge g1+1, and a
request held high is first taken at edge g1+2.

Core reset alone
~~~~~~~~~~~~~~~~

* ``op_stall`` is high at every edge at which the intake is in reset. It is
  set from the second synchronizer stage, one edge before the domain's reset
  takes effect, and falls one edge after the domain leaves reset.
* Load returns that arrive while the domain is in reset are dropped.
* Pipeline state, the load queues, the reservations, the accumulators (to
  zero), the block exponent (to -39), STATUS, CTRL and the counters are reset.
  The register file keeps its contents.
* The register port serves no request while the core is in reset. The
  core-side handshake flip-flops (request synchronizer and acknowledge) are
  reset only by ``cfg_rst_n``, and the read-data holding register by neither
  reset, so a core reset never cuts a handshake: a request is served after
  the core leaves reset, and one already acknowledged completes normally with
  the data it read.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``cfg_ack`` and ``cfg_rdata`` are low while the ``cfg_clk`` domain is in
  reset, and requests are ignored until it leaves reset.
* ``cfg_rst_n`` is also synchronized into ``core_clk`` and resets the
  core-side handshake flip-flops (request synchronizer and acknowledge). A
  request that the core has already seen is completed in the core (a write
  takes effect), and the ``cfg_clk`` side forgets it. The read-data holding
  register has no reset and changes only when the core performs a request, so
  an acknowledge that the ``cfg_clk`` side takes before its own reset acts
  carries the data that was read.

Clocks, scan and test
---------------------

``core_clk`` runs at 983.04 MHz. ``cfg_clk`` runs at 50 MHz and is
asynchronous to it. In the scan shift mode (``shift``) both clocks run at
10 ns and ``scan_en`` is 1; in the functional mode (``func``) ``scan_en`` is 0.
Every flip-flop is on one of eight scan chains: chains 0 to 6 hold the
``core_clk`` flip-flops and chain 7 the ``cfg_clk`` flip-flops. Clock gates
take ``scan_en`` as their test enable. No clock gate drives a port register.

Structure
---------

The RTL has one module per file. The top level ``exu`` holds the reset
synchronizers and instances of the units below.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - module
     - contents
     - instance
   * - ``exu``
     - top level, reset synchronizers, unit instances
     - (top)
   * - ``exu_intake``
     - op registers, field decode, write-edge assignment and the reservation
       of each bank's write port for the next ten edges, ``op_stall``, the
       cycle-2 control register, store port registers
     - ``u_intake``
   * - ``exu_bypass``
     - operand select for one read port in cycle 2
     - five, ``g_bypass[n].u_bypass`` for s0, s1, m0, m1 and st
   * - ``exu_wsteer``
     - write stages (shift/branch entries for edges 5 to 7, MAC entries for
       edges 7 to 9), load register, two load queues of 16, cancellation of
       older writes, last-write registers, the two write ports
     - ``u_wsteer``
   * - ``exu_regfile``
     - ten macro wrappers, even/odd read select for each read port, write
       fan-out to the five copies of each bank
     - ``u_regfile``
   * - ``exu_rf_macro``
     - one ``fakeregfile_64x64``, instance ``u_macro``
     - ``u_regfile.u_ram_<port>_<bank>``, port s0, s1, m0, m1 or st, bank
       even or odd
   * - ``exu_sb_slot``
     - shift/branch slot: operand registers, result select, branch
       resolution and the ``br_`` port registers, block exponent
     - ``u_sb_slot``
   * - ``exu_adder``
     - partitioned Han-Carlson prefix adder, 64 bits with 8-, 16-, 32- and
       40-bit lanes in the shift/branch slot ("The Design and Optimization
       of BSU in YHFT-DX", section 2.1), 40 bits in each accumulate lane
     - ``u_sb_slot.u_adder``, and ``u_adder`` in each accumulate lane
   * - ``exu_shifter``
     - two-stage funnel shifter into a 40-bit field ("The Design and
       Optimization of BSU in YHFT-DX", section 2.2, and "A high-frequency
       low-power shifter for a 16-bit DSP", section 2.1)
     - ``u_sb_slot.u_shifter``
   * - ``exu_expdet``
     - exponent detect and block-exponent compare ("A high-frequency
       low-power shifter for a 16-bit DSP", sections 2.2 and 2.3)
     - ``u_sb_slot.u_expdet``
   * - ``exu_mac_slot``
     - MAC slot with the parameter ``MULTIPLIERS``: operand registers,
       pipeline registers, write-back select
     - ``u_mac_slot``
   * - ``exu_mul16``
     - 16 x 16 Booth multiplier
     - eight, ``u_mac_slot.g_multiplier[n].u_mul16`` (n = 0 to 7)
   * - ``exu_acc_lane``
     - one 40-bit accumulate lane with its two accumulators in flip-flops
     - four, ``u_mac_slot.g_lane[n].u_lane`` (n = 0 to 3)
   * - ``exu_round_sat``
     - round half up and saturate one lane to 16 bits
     - four, ``u_mac_slot.g_lane[n].u_round_sat``
   * - ``exu_regport``
     - ``cfg_clk`` port registers, handshake, synchronizers both ways,
       control and status registers
     - ``u_regport``
   * - ``exu_sync``
     - two-flop synchronizer
     - ``u_regport.u_request_sync``, ``u_regport.u_ack_sync``
   * - ``exu_reset_sync``
     - reset synchronizer (two flip-flops, three for the core reset)
     - ``u_core_reset_sync``, ``u_cfg_reset_sync``, and
       ``u_handshake_reset_sync``, which brings ``cfg_rst_n`` into
       ``core_clk``
   * - ``exu_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``
     - in the unit whose registers it gates

Pipeline
--------

The table follows one bundle accepted at edge 0. A result that is visible in
a cycle reaches every operand select in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - shift/branch slot
     - MAC slot
   * - 1
     - op register, decode, write edges assigned, read addresses to the
       macros (captured at edge 1)
     - same
   * - 2
     - macro read data, even/odd select, operand select, operand registers
       and store port registers loaded at edge 2
     - same
   * - 3
     - adder, logic, compare, branch condition, shifter first stage.
       Adder-class result visible. ``st_`` driven. ``br_`` registers loaded
       at edge 3
     - Booth recode, partial products, first compression
   * - 4
     - shifter second stage, exponent detect, block exponent updated at
       edge 4. Shifter-class result visible. ``br_`` driven
     - both products of each lane compressed to carry-save
   * - 5
     - write stage, write at edge 5, 6 or 7
     - accumulate, written back into the accumulator at edge 5
   * - 6
     - write stage (held)
     - round and saturate. Write-back result visible
   * - 7
     - write stage (held), last write edge 7
     - write stage, write at edge 7, 8 or 9
   * - 8, 9
     -
     - write stage (held), last write edge 9

The write windows are edges 5 to 7 for the shift/branch slot and 7 to 9 for
the MAC slot, within the limits of 7 and 9 cycles from acceptance. No
register interlock exists, and an accepted bundle never waits, so every
figure in the table is fixed from the edge of acceptance.

The adder loop (operand register, operand inversion, adder, result select,
operand select, operand register) and the accumulate loop (accumulator, lane
select, 3:2 compression with the product, 40-bit adder, accumulator) get no
pipeline stage, because the compiler schedules dependent operations back to
back. Accumulator saturation is not in the loop. Eight guard bits cover it,
and overflow sets the sticky flag.

Only ``MULTIPLIERS`` = 8 is built, and any other value stops elaboration. A
build with 4 would run the two complex multiplies of an operation one cycle
apart inside the MAC slot, with its write window at edges 8 to 9, and would
halve the MAC rate. Because the registered stall could then not keep one
shift/branch operation per cycle, such a build requires the compiler to place
a bundle without a MAC operation between two bundles with MAC operations,
and the intake asserts this rule.

Clocking
--------

``core_clk`` enters on the west edge and runs to a trunk at the centre of the
core, from which a balanced tree reaches every register. The macros are
clocked about 50 ps ahead of the registers' mean arrival at SS (about 30 ps
at FF). This lets their read data leave earlier, and it leaves each macro
input at most one buffer short of the macro's 50 ps hold. The macros' clock
pins are taken off the net before the tree is built, and each macro gets a
buffer of its own on the branch whose arrival is nearest that lead. The
routed block measures 50.7 ps at SS and 28.9 ps at FF (run r13 in runs/),
and no macro input needed a hold buffer.

``cfg_clk`` has its own small tree on the west edge, next to the register
port. The two trees are asynchronous, and only the register port's
synchronizers and qualified data cross between them.

Clock gates are instances of ``exu_clock_gate``. They gate the operand and
pipeline registers of an idle slot, the accumulators of an idle lane and the
load-queue entries, and their test enable is ``scan_en``, so every register
is clocked during scan shift. No clock gate drives a port register
(``op0_``, ``op1_``, ``ld_``, ``st_``, ``br_``, ``cfg_`` and the chain
ends). Those registers use an enable on the D side, because gated branches
are balanced only coarsely, and registers on port paths must stay within
5% of the period or 30 ps of the mean clock arrival at every corner.

Floorplan
---------

The core is a rectangle near 2:1, sized at 50% starting utilization, about
165 x 83 um (see "Derived sizes and margins"). The outline was frozen at RTL
freeze with the die of 168.75 x 86.94 um (14,671 um2 in sign-off run r14), and
the specification holds the die to at most 14,700 um2. The data flows from the north
edge, where the decoded ops and loads arrive, down through the slots to the
register file on the south edge.

The ten macros (8.36 x 28 um, with their pins on M4 along one 28 um edge)
stand on the south edge in five face-to-face pairs. Each pair holds one read
port's even and odd copies, and its western macro is mirrored so that both
rows of pins face a shared channel of about 10 um. From west to east the
pairs are s0, s1, st, m0 and m1. The channel holds the even/odd read select
and the write-data buffers, and carries the macro wires north on M3, M5 and
M7. Soft blockages keep the placer from packing the mouths of the channels.
The rows in a channel are only 10 um long, which is too short for the tap
insertion to fill on its own, so the floorplan places their tap cells
explicitly (every cell must lie within 30 um of a tap).

Above the macros, the shift/branch slot sits in the west half over the s0
and s1 pairs, and the MAC slot in the east half over the m0 and m1 pairs.
The intake, the bypass control and the write steering sit in the centre
above the st pair. The round/saturate logic sits between the accumulators
and the write steering, just above the macro row. Spare cells and a lower
placement density around it leave room for the rounding change, which may
add or move at most 1% of the instances.

=====  ==============================================================  =====
edge   pins, in order                                                  layer
=====  ==============================================================  =====
north  ``br_``, ``op0_``, ``op_stall``, ``st_``, ``ld_``, ``op1_``,    M5
       from west to east, each over the logic that uses it
west   ``cfg_``, the clocks, the resets and ``scan_``, from south to   M4
       north
=====  ==============================================================  =====

Signals are routed on M1 to M7. The power grid has rails on M1 and M2 along
the rows, a lower mesh of M5 and M6 straps that reaches the macros' M4
supply stripes, bridge straps on M7, and an upper mesh of M8 and M9 straps.
The supply pins are the M9 straps.

Derived sizes and margins
-------------------------

The clock period is 1017 ps. Figures marked as estimates rest on the trial
cell area or on the macro's typical-only timing view, and they are replaced
by the reports of synthesis and layout when these exist.

Loop and path budgets
~~~~~~~~~~~~~~~~~~~~~

At SS the budgets include 30 ps of setup uncertainty and a 5% derate on
cells and nets. The macro has a typical view only, so its delay carries a
10% derate. All three budgets are estimates until synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item (ps)
     - adder loop
     - accumulate loop
     - macro read
   * - clock-to-Q of a scan flip-flop, or macro read (218 x 1.1)
     - 76
     - 76
     - 240
   * - operand inversion, or lane select
     - 25
     - 35
     -
   * - 64-bit adder, or 3:2 compression and 40-bit adder
     - 350
     - 60 + 330
     -
   * - result select, or even/odd select
     - 45
     -
     - 30
   * - wire (for the adder loop, to the MAC operand select)
     - 85
     -
     - 40
   * - operand select (final mux)
     - 90
     -
     - 60
   * - setup
     - 31
     - 31
     - 30
   * - uncertainty
     - 30
     - 30
     - 30
   * - derate
     - 40
     - 30
     - (in the macro figure)
   * - sum of the items
     - 772
     - 592
     - 430
   * - budget
     - 820
     - 660
     - 430
   * - left of the period
     - 197
     - 357
     - 587

The adder loop is budgeted at 820 ps, 48 ps above the sum of its items, and
the accumulate loop at 660 ps, 68 ps above its items. The difference is held
as margin. The adder loop is the critical loop of the block. The macro read
gains a further 50 ps or so from the early macro clock.

Port budgets
~~~~~~~~~~~~

The port delays are counted from the mean clock arrival at the registers, so
the insertion delay of the tree does not count against them. What is left
inside the block is the period less the external delay and the 30 ps
uncertainty.

=========================  ======  =============  ================
ports                      kind    external (ps)  left inside (ps)
=========================  ======  =============  ================
``op0_``, ``op1_``         input   410            577
``ld_``                    input   510            477
``op_stall``, ``st_``      output  460            527
``br_``                    output  560            427
=========================  ======  =============  ================

Every port therefore has at least 420 ps inside the block. The tightest,
``br_``, leaves 427 - 76 = 351 ps for the wire from its register to the pin.
A stall computed from the presented bundle would have had
1017 - 410 - 460 - 30 = 117 ps, which is why ``op_stall`` comes from a
register.

Write reservation and load queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bundle accepted at edge a writes by edge a+9 at the latest. The stall for
edge k is computed in the cycle that ends at edge k-1 and must place the
writes of a bundle accepted at edge k, up to edge k+9. The intake therefore
keeps the reservation of each port for the next ten edges.

The load queue depth is derived under "Load queue depth". A queue at the
threshold of 6 loads at edge c can receive one load at each of the edges
c+1 to c+10 while pipeline writes hold its port, so it never holds more than
6 + 10 = 16 loads.

North-edge pins
~~~~~~~~~~~~~~~

=====================================================  =====
group                                                  pins
=====================================================  =====
``br_valid``, ``br_taken``, ``br_target[31:0]``        34
``op0_valid``, ``op0_data[95:0]``                      97
``op_stall``                                           1
``st_valid``, ``st_data[63:0]``                        65
``ld_valid``, ``ld_tag[6:0]``, ``ld_data[63:0]``       72
``op1_valid``, ``op1_data[95:0]``                      97
total                                                  366
=====================================================  =====

M5 has a pitch of 48 nm, so the 168.75 um north edge of the die offers
168.75 / 0.048 = 3,515 tracks. The 366 pins use 10.4% of them, one pin for
every 10 tracks on average. Even at a pitch of two tracks (0.096 um) they
span only 35 um, so each group can sit over the logic that uses it.

Area
~~~~

The statement of work estimated about 6,000 um2 of cells (about 50,000
cells). The first synthesis of the full RTL at MULTIPLIERS = 8 gives 28,993
cells and 4,402 um2 of standard cells (run r02 in runs/), and the scan swap
brings the cells to 4,543 um2. The eight multipliers therefore stay, and the
estimate of about 50,000 cells is corrected to the first synthesis's count:
the planned size is 60,000 cells, twice the 29,029 cells that the sign-off
counts in that netlist. No unit is padded or cut to reach either figure. The ten macros take 10 x 8.36 x 28 =
2,341 um2. Utilization counts the macros with the cells, so at 50% the core
needs

  (4,543 + 2,341) / 0.50 = 13,768 um2,

which at 2:1 is 165.6 x 83.2 um, the core that the floorplan builds. The
macro row takes 5 x (2 x 8.36 + 10) = 133.6 um of the 165.6 um edge and
28 um of the 83.2 um height, which leaves about 5.5 um between neighbouring
pairs.

Static IR drop
~~~~~~~~~~~~~~

The sign-off analysis works at the typical corner, so the specification's 3%
is 21 mV of the 0.7 V supply on each rail. The block is one flat level and
holds the whole 3%.

The grid has M1 and M2 rails on every row, M5 straps every 5.4 um (every
2.7 um over each macro, where they meet the macro's M4 supply stripes), M6
straps every 5.4 um, M7 bridges every 10.8 um, and M8 and M9 straps every
10.8 um, with the M9 straps as the supply pins. The M8 and M9 straps carry no
signals.

The plan took each macro at 2.5 mW and the logic at about 20 mW, 45 mW in
all, and a resistive model of the grid gave about 1.2%. The sign-off power
analysis of the workload adds each macro's clock and pin energy from its
Liberty (about 5.4 mW a macro) to the 2.5 mW of the limits, so the ten macros
draw 79.4 mW and the block 91.8 mW at TT (run r13). With M8 and M9 straps
every 21.6 um that current gave 2.96% on VDD, within the limit by 0.04%, so
the upper straps were halved in pitch. The routed block measures 2.02% on VDD
(14.1 mV) and 1.80% on VSS, with the worst point in the macro row. These
figures rest on the macro's typical-only view.

Spare cells of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade holds its spare cells for one pending change, the
convergent rounding of MAC write-back (the ECO revision), so that its
approval costs metal masks only. The change is the same in every lane. Each
accumulator set decides its rounding from the inverted outputs of its 16 low
bits, ``round_n = acc_n[14] | (acc_n[15] & acc_n[13] & ... & acc_n[0])``, and
feeds the decision to the read path load of the half bit. The decision joins
16 signals into one, so a set needs 15 joins and a lane 30. A gate of n
inputs joins n - 1 signals, and an inverter or a flop joins none.

Synthesized onto the spare functions without AND2 and OR2, the decision of a
lane takes 30 gates in 4 levels, with 34 joins. The plan gives each lane's
group the count of each function plus half again, rounded up:

========  =========  ==========  =========
function  per lane   lane group  joins
========  =========  ==========  =========
NAND2     14         21          21
NOR2      8          12          12
OA21      4          6           12
AO21      2          3           6
INV       2          3           0
total     30         45          51
========  =========  ==========  =========

Each lane group also keeps two XOR2, one AND2, one OR2 and two scan flops for
other changes, and the groups at the MAC and shift/branch operand selects and
in the register port keep their general mix of 10 cells (two NAND2, two
NOR2, two INV and one each of XOR2, AO21, OA21 and a scan flop). That is 4 x
51 + 3 x 10 = 234 spare cells and 23 tie cells, 257 of the grade's 37,081
placed cells (0.7%).

The decision must fit between the latest accumulator bit and the required
time of its read path load. Left to chance, that budget was 109 to 164 ps at
SS in the grade's layout of release 1.2 and 106.6 to 146.2 ps in a layout
of release 1.5 (run g8, runs/grade_eco.rst), and the decision's output must
also cross the 20 to 28 um from the bits to the load. The grade's layout
therefore reserves it: setup repair after the clock tree and after global
routing holds every path through the eight read path loads 125 ps below the
period (``rounding_budget``), the largest loss that the wired decision
caused on g8 (100 ps) and 25 ps for the spread of the wires. Placement runs
without that bound, because timing-driven placement then drew a lane's read
loads 42 um from its bits, out of reach of the spares. The signed-off grade
has a budget of 142.6 to 179.6 ps.
Synthesis estimates the decision's 4 levels, before wires, at 106.4 ps in RVT
x2 gates, 80.4 ps in LVT and 69.4 ps in SLVT. So RVT leaves lane 3 nothing
for the wires, LVT 29 ps and SLVT 40 ps, and in release 1.2 the wires of RVT
spares added 13 to 25 ps a level. The 45 planned gates of each lane are
therefore SLVT. Their drive is x2, the strongest NAND2, NOR2, AO21 and OA21
that the library holds, because the last level drives the long wire to the
load. The 180 SLVT spares leak about 1.6 uW at TT (the library's mean over
input states), against 0.16 uW as LVT, and 1.35 mW for the whole grade.

Each lane's group is placed as a square grid at a 2 um pitch around a point
found from the netlist after global placement: the centre of the lane's 32
low accumulator registers, moved a quarter of the way toward the centre of
the read path loads of their half bit. The first level of the decision then
lies among the registers and the last level nearer the load. The ECO stage
takes each gate's spare from the lane's own group first, within 20 um of
the mean of the gate's placed pins. At 15 um one first-level NAND2 of lane
3, whose registers reach 3 um past the group, found no spare.

Revisions
---------

The block is delivered in two revisions with the same ports, pipeline,
latencies and program rules. They differ only in the rounding step of MAC
write-back.

=========================  ==================  ================================  ==========================
revision                   rounding            RTL                               sign-off configuration
=========================  ==================  ================================  ==========================
base                       round half up       ``rtl/``                          ``signoff/exu.toml``
convergent rounding (ECO)  round half to even  ``rtl/`` with ``eco/rtl.patch``   ``signoff/exu_eco.toml``
=========================  ==================  ================================  ==========================

Write a lane v as v = q * 2^15 + r, with q = floor(v / 2^15) and
0 <= r < 2^15. The base gives t = q + 1 when r >= 2^14 and t = q otherwise.
The ECO revision gives t = q + 1 when r > 2^14, or when r = 2^14 and q is
odd, and t = q otherwise, so an exact tie always ends on an even t. Both then
saturate t as above. The results differ only for an exact tie with q even,
where the ECO result is one less. The saturation flag is the same in both
revisions, because the two bounds are reached from q = 32767 and
q = -32769, which are odd and round the same way in both.

The table gives v in units of the result's LSB (2^15).

==================  =============  ==============================
v / 2^15            base           ECO revision
==================  =============  ==============================
2.5                 3              2
3.5                 4              4
-2.5                -2             -2
-3.5                -3             -4
0.5                 1              0
-0.5                0              0
2.5 + 2^-15         3              3
2.5 - 2^-15         2              2
32766.5             32767          32766
32767.5             32767, flag    32767, flag
-32767.5            -32767         -32768
-32768.5            -32768         -32768
==================  =============  ==============================

The ports see the change only through write-back data, that is through later
reads of ``rd`` on ``op0_data`` operands, ``st_data`` and ``br_`` results.
Everything else, including every latency and the saturation flag, is the
same. The ECO revision is built from the base's routed database by a
scripted change that adds the sticky bit of each lane (an OR of the 14 bits
below the half bit, selected by the read set) and moves the rounding logic's
half-bit loads onto the new round-up signal. ``make views`` writes each
revision's hand-off views to a folder of its own under ``build/views/``
(``base``, ``eco`` and ``exu_1106``), so you select a revision by taking its
folder.

Speed grades
------------

The base is also delivered in a faster speed grade, ``exu_1106``, with
``core_clk`` at 1105.92 MHz (904.22 ps at SS), nine times the 122.88 MHz
sample rate against the eight of the 983.04 MHz grade. The grade has the
base's RTL, function, latencies, ports, pin order and outline, so it drops
into the same place in the parent's floorplan. Its placement, clock tree and
spare cells are its own.

The ``core_clk`` port budgets keep their share of the period, because the
neighbours run on the same clock. ``cfg_clk``, scan shift, the uncertainty,
the derates and every other limit are those of the 983.04 MHz grade, except
the register-file macro's power for the IR-drop analysis, which scales with
the clock from 2.5 mW to 2.82 mW.

=====================================  ==================  ==================
``core_clk`` budget                    983.04 MHz          1105.92 MHz
=====================================  ==================  ==================
period at SS                           1017.25 ps          904.22 ps
``op0_*``, ``op1_*`` input delay       410 ps              365 ps
``ld_*`` input delay                   510 ps              454 ps
``op_stall``, ``st_*`` output delay    460 ps              409 ps
``br_*`` output delay                  560 ps              498 ps
=====================================  ==================  ==================

The grade's sign-off configuration is ``signoff/exu_1106.toml``, its
functional constraints ``constraints/exu_1106_func.sdc``, its scan-shift
constraints ``constraints/exu_1106_shift.sdc`` (the base's, with the
crossings and resets bound to 904.22 ps) and its layout settings
``flow/exu_1106.tcl``. The layout flow, the sign-off and the views read the
same two constraint files. The grade's spare cells are planned for the
convergent-rounding ECO (see "Spare cells of the speed grade" above), and
its ECO revision ``exu_1106_eco`` is that change in metal
(``signoff/exu_1106_eco.toml``).


Compact derivative
------------------

The core is instanced sixteen times in the parent, so its area counts
sixteen times. The derivative ``exu_compact`` is the base in a smaller
outline: the same RTL, synthesized netlist, constraints, ports, clocks,
modes and port budgets at 983.04 MHz, with its own floorplan, placement and
clock tree. The specification holds its die to at most 12,500 um2 (about
15% below the base's 14,671 um2), near 2:1. Its sign-off configuration is
``signoff/exu_compact.toml``, and its layout settings, which hold only what
differs from the base, are ``flow/exu_compact.tcl``.

The derivative departs from the 50% starting utilization of "Area" by
design. No outline of 12,500 um2 or less can keep it, because the
synthesized cells and macros alone take 6,791 um2, which at 50% needs a core
of 13,582 um2.

Floorplan of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan starts from the routed base (run r16, read by
``flow/floorplan_figures.tcl``). Its 13,585 um2 core holds 5,555 um2 of
logic cells, 11 um2 of spares, 98 um2 of taps and 2,341 um2 of macros, so
58.9% of the core is used and the rest is fill. Above the macro row the
cells fill the middle of the core to 61-64%, and a band of 5.4 um under the
north pins and the 5.4 um band above the macros to 35-49%. Below the row's
top, the five channels hold 32 to 133 um2 of cells each in 286 um2 (10.2 um
between the macros, halos included), the four gaps between pairs 21 to 40
um2 in 129 to 141 um2, and the two ends 51 and 20 um2.

The derivative's outline follows from three bounds:

- Area: 12,500 um2 of die with the 2.16 um margin on each side leaves at
  most 153.8 x 75.1 um of core at 2:1.
- Width: the macro row. Five pairs of 2 x 8.36 um with a channel c each, and
  six gaps of at least 4 um (two halos of 1 um and 2 um of cells), need 133.6
  + 24 = 157.6 um at c = 10 um, which the core cannot give. At c = 9 um they
  need 152.6 um.
- Height: 138 rows of 0.54 um (74.52 um) are the most whose die, with the
  width above, stays within 12,500 um2.

The core is therefore 153.792 x 74.52 um and the die 158.112 x 78.84 um:
12,466 um2, 15.0% below the base, 2.01 to 1 (the core alone 2.06 to 1). The
synthesized cells and macros fill 59.3% of the core at the start, and the
routed layout (run k6) uses 69.6%.

The macro row keeps its five face-to-face pairs in the base's order, with
9 um channels and 4.2 um between pairs. A 9 um channel has 7 x 28 = 196 um2
between its halos. The base's fullest channel (pair s1, 133 um2: its read
selects, the write-data buffers and the hold buffers on the macro inputs)
would fill it to 68%; the derivative's channels hold 79 to 137 um2, at most
55% of the 250 um2 measured between the macros. Each pair's two macros have
284 signal pins that leave north (read and write data, addresses and
enables, without the write masks, which take tie cells in the channel).
The 9 um channel offers 250 M3, 187 M5 and 140 M7 tracks northward, less
the supply straps, so twice the pins. The narrower channels move the pairs,
and at placement the worst read path of pair s1 loses 8.1 ps of slack and
that of pair st 4.0 ps against the base (``make compact-classes``), while
the other three pairs gain. Every read path keeps more than 500 ps.

The 366 north pins spread over 150.1 um (the die's width less 4 um at each
corner) at a pitch of 0.410 um, 8.5 M5 tracks each (0.439 um in the base);
the 96 west pins over 70.8 um at 0.738 um. Both edges keep the base's order.

In the base's global route, the edges over the adjusted capacity lie in
the channels of pairs s1, st and m0 and above them, where the slots'
operand selects meet the macro wires (311 entries, peak 40 tracks over in a
10 um tile). The derivative's route (run k6) shows the same region, denser
(742 entries, peak 88), and every edge still has free tracks. A fresh
global route of every net by the grade's script finds 830 entries (peak
107) against the base's 300 (peak 39), about the figure of the speed grade
(840, peak 110), which routed without violations; so did the derivative.

Placement takes a density limit of 0.70, because the cells at placement
fill about 64% of the room outside the macros and their halos. The power
grid keeps the base's strap pitches. The block draws the same power as the
base, and the drop is set by the macro row, whose straps are unchanged, so
the drop was planned near the base's 2.02% (VDD) and 1.80% (VSS). The
routed derivative (run k6) drops 2.19% and 1.81%: the row's east end stands
nearer the die's edge, so fewer straps feed it.

The derivative carries the speed grade's spare plan (see "Spare cells of
the speed grade"), placed by the same queries, with each lane's decision
gates at x2 for the wire to the load. Their threshold voltage follows the
derivative's own budget table (``make compact-eco-count``): from the latest
accumulator bit to the required time of the read path load, each set has
134 to 146 ps in lane 0, 111 to 116 ps in lane 1, 102 to 110 ps in lane 2
and 116 to 133 ps in lane 3 at 1017.25 ps. These budgets are below the
grade's at 904.22 ps (149 to 169 ps), because the base's netlist,
synthesized for the longer period, spends more of it after the load. In
the grade's rounding revision the SLVT decision took 93 to 106 ps with its
wires. Lanes 1 to 3 therefore take SLVT. Lane 0 takes LVT, which adds about
11 ps to the decision (80.4 against 69.4 ps before wires) and still leaves
it about 17 ps, at a tenth of SLVT's leakage.

The lanes' accumulator bits stand in columns of up to 34 um along the
core's west and east edges (lane 3 from 33.5 to 67.0 um high), where a
group that keeps each function in one band of its grid cannot reach every
gate of the decision within the stage's 20 um. Each function is therefore
spread evenly over its group's grid. Every gate of the change then takes a
spare of its own lane's group, at most 18.3 um from the mean of its pins.
