Alamosa-EXU interface
=====================

The cluster ``exu`` takes one bundle of two decoded operations per
``core_clk`` cycle from the core's decoder, takes load returns from the load
unit, and drives store data and branch results back to the core. A slow
register port on ``cfg_clk`` reaches its control and status registers. The
block is built with ``MULTIPLIERS`` = 8.

Every input other than the clocks and ``scan_en`` goes straight into a
register on its own clock, and every output comes straight from a
register. No clock gate drives a port register. The
behaviour behind the ports, with the encodings, latencies and program rules,
is given in the specification.

Ports
-----

Input budgets are the external delay before the port, and output budgets the
external delay after it, both counted from the mean clock arrival at the
block's registers. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Pins on the north edge are on M5 and pins on the west
edge on M4.

============  =====  =====  ========  ===============================  =====
port          dir    width  clock     budget                           edge
============  =====  =====  ========  ===============================  =====
core_clk      in     1                                                 west
cfg_clk       in     1                                                 west
core_rst_n    in     1      async     asynchronous, active low         west
cfg_rst_n     in     1      async     asynchronous, active low         west
op0_data      in     96     core_clk  input 410 ps                     north
op0_valid     in     1      core_clk  input 410 ps                     north
op1_data      in     96     core_clk  input 410 ps                     north
op1_valid     in     1      core_clk  input 410 ps                     north
op_stall      out    1      core_clk  output 460 ps                    north
ld_valid      in     1      core_clk  input 510 ps                     north
ld_tag        in     7      core_clk  input 510 ps                     north
ld_data       in     64     core_clk  input 510 ps                     north
st_valid      out    1      core_clk  output 460 ps                    north
st_data       out    64     core_clk  output 460 ps                    north
br_valid      out    1      core_clk  output 560 ps                    north
br_taken      out    1      core_clk  output 560 ps                    north
br_target     out    32     core_clk  output 560 ps                    north
cfg_req       in     1      cfg_clk   input 40% of cfg_clk (8 ns)      west
cfg_write     in     1      cfg_clk   input 40% of cfg_clk (8 ns)      west
cfg_addr      in     8      cfg_clk   input 40% of cfg_clk (8 ns)      west
cfg_wdata     in     32     cfg_clk   input 40% of cfg_clk (8 ns)      west
cfg_ack       out    1      cfg_clk   output 40% of cfg_clk (8 ns)     west
cfg_rdata     out    32     cfg_clk   output 40% of cfg_clk (8 ns)     west
scan_en       in     1      see text  30% of the clock period          west
scan_in       in     8      see text  30% of the clock period          west
scan_out      out    8      see text  30% of the clock period          west
============  =====  =====  ========  ===============================  =====

Scan chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``) run on ``core_clk``
and chain 7 on ``cfg_clk``. ``scan_en`` is held at 0 in the functional mode.
In the scan shift mode both clocks run at 10 ns, ``scan_en`` is 1, and every
port has a budget of 30% of the 10 ns period (3 ns).

Bundles
-------

A bundle is accepted at a rising edge of ``core_clk`` at which ``op_stall``
is low. You present the bundle on ``op0_data``, ``op0_valid``, ``op1_data``
and ``op1_valid``, and you hold it until an edge at which ``op_stall`` is
low. At an edge at which ``op_stall`` is high the inputs are ignored. A
bundle with both valids low is still accepted when ``op_stall`` is low.

``op_stall`` comes from a register, so its value at an edge never depends on
the bundle presented for that edge. It is raised in three cases:

* The write port of one bank might not take every write of the bundles in
  flight within their limits. The exact rule is given in the specification
  under "Write ports".
* A load queue holds 6 or more loads. This reaches ``op_stall`` one cycle
  late.
* The core clock domain is in reset or about to enter it (see "Resets").

Outputs by cycle
~~~~~~~~~~~~~~~~

Cycles are counted from the edge that accepts the bundle (edge 0). An output
shown in cycle n is driven after edge n-1 and sampled by the receiver at
edge n.

.. list-table::
   :header-rows: 1

   * - output
     - cycle
     - when
   * - ``st_valid`` high, ``st_data`` = value of ``rs``
     - 3
     - slot 0 has ``st_en`` = 1
   * - ``br_valid`` high, ``br_taken``, ``br_target``
     - 4
     - slot 0 holds a BR

In every other cycle ``st_valid`` is low and ``st_data`` is zero, and
``br_valid``, ``br_taken`` and ``br_target`` are zero. ``st_data`` carries
the value of ``rs`` as read in cycle 2. Stalls after acceptance do not move
these outputs, because a bundle never waits once it has been accepted.

Load return
-----------

A load return is taken at every rising edge of ``core_clk`` at which
``ld_valid`` is high. ``ld_tag`` is the destination register (0 to 127) and
``ld_data`` its new value. There is no handshake, and the cluster never
refuses a load, except while the core clock domain is in reset.

A load taken at edge t is visible in cycle t+1, so every bundle accepted at
edge t-1 or later reads the loaded value, or a younger one (a bundle reads
its registers in cycle 2). The load is written to its bank at edge t+1 if
the bank's write port is free and its queue is empty, and otherwise waits in
that bank's queue. A full-rate stream of loads to one bank holds ``op_stall`` high for as
long as it lasts, once the queue has reached 6 loads.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``:

1. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable, and hold all four until ``cfg_ack`` rises.
2. The request crosses into ``core_clk`` through a two-flop synchronizer.
   The access is performed in the first core cycle in which the synchronized
   request is seen, and the acknowledge crosses back through a two-flop
   synchronizer.
3. ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid while ``cfg_ack``
   is high.
4. You drop ``cfg_req``. ``cfg_ack`` falls after the fall has crossed both
   ways, and you raise the next request only after ``cfg_ack`` has fallen.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` cross as qualified data behind
the synchronized request, so they must not change while ``cfg_req`` is high
and ``cfg_ack`` is low. The core side takes a few ``core_clk`` cycles, far
less than one ``cfg_clk`` period. With both clocks at their specified
frequencies and the core out of reset, ``cfg_ack`` therefore rises at one of
the four ``cfg_clk`` edges after the edge that first samples ``cfg_req``
high, so you see it high by the fifth edge, and it falls at one of the four
edges after the edge that first samples ``cfg_req`` low. There is no fixed
count, and you must wait for ``cfg_ack``. ``cfg_rdata`` is zero
while ``cfg_ack`` is low and while a write is acknowledged.

Register map
~~~~~~~~~~~~

``cfg_addr`` is a byte address, and bits [1:0] are ignored. Unmapped
addresses read zero and ignore writes. Bits that the table does not list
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
counter sets it to the written value. The STATUS flags are sticky and are
cleared by writing 1 to them.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain (``core_rst_n`` by three flip-flops,
``cfg_rst_n`` by two), so the edge at which a reset takes effect, and the
edge at which it ends, are known at the pins only to within one clock edge.
The specification gives the edge counts. Hold each reset low for at least
three edges of its own clock, with both clocks running, at power-up as at
any later reset. At power-up, ``cfg_rst_n`` must fall before ``core_rst_n``
rises.

``op_stall`` rises one edge before the core domain's reset takes effect and
falls one edge after the domain has left reset, so no bundle is accepted at
an edge at which the intake is in reset. The register file keeps its
contents through a core reset. The accumulators, the block exponent (-39),
STATUS, CTRL and the counters take their reset values.

While ``cfg_clk``'s domain is in reset, ``cfg_ack`` and ``cfg_rdata`` are low.

Where requests meet
-------------------

A value is *visible* from the cycle given in the specification: an
adder-class result from cycle 3 of its bundle, a shifter-class result from
cycle 4, a MAC write-back from cycle 6, and a load taken at edge t from
cycle t+1. Writes to one register take effect in the order in which their
values become visible, and a read returns the youngest value visible in its
cycle. The tables below give the outcome for every case in which two
requests meet on one register or resource.

Register file
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - Both slots of one bundle write the same ``rd``.
     - The MAC result is written last and stays. Program rule 1 forbids
       reading ``rd`` before the MAC latency (4 bundles) has passed.
   * - A load and a pipeline result for one register, the load visible
       first.
     - The pipeline result stays. The load is dropped from its queue if it
       is due after the cycle in which the pipeline result becomes visible.
   * - A load and a pipeline result for one register, the pipeline result
       visible first.
     - The load stays. A pipeline write due after the cycle in which the load
       becomes visible is cancelled.
   * - A load and a pipeline result for one register, visible in the same
       cycle.
     - The pipeline result stays and the load is dropped.
   * - Two loads to one register.
     - The later load stays. The older one is dropped from the queue if it
       is due after the cycle in which the later load becomes visible. Two
       loads never arrive in one cycle,
       because there is one load port.
   * - A read in the cycle of a write.
     - The read returns the youngest value visible in its cycle, whether or
       not the bank has written it. A value written at the edge that
       captures the read address comes from the bank's last-write register.
   * - A pipeline write and a load on one bank's write port at one edge.
     - The pipeline write takes the port. The load waits in the bank's
       queue.
   * - Both slots write one bank.
     - Each write gets the earliest free edge of its window (5 to 7 for
       shift/branch, 7 to 9 for MAC), the shift/branch write first.

A cancelled or dropped write stops forwarding at the same time, so no later
read sees it.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requests below meet in one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - A register-port write to BLKEXP and an EXP update.
     - The written value stays.
   * - A register-port write to BLKEXP and a BEXR.
     - BEXR writes the old block exponent to ``rd``. The written value
       stays instead of -39.
   * - A register-port write to a counter and its increment.
     - The written value stays and the increment is lost.
   * - A register-port write of 1 to a STATUS flag and the flag being set.
     - The flag stays set.
   * - A register-port write to CTRL and a counted event.
     - The event is counted or not by the old value of CTRL bit 0.
   * - A register-port read and an update of the same register.
     - The read returns the value held before the update.

Around resets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - A bundle at an edge at which the intake is in reset.
     - Never accepted, because ``op_stall`` is high.
   * - A load presented while ``op_stall`` is high for a core reset.
     - Dropped, except at the last such edge, where it may be dropped or
       taken.
   * - A load presented at the last edge before ``op_stall`` rises for a
       core reset.
     - May be dropped or written.
   * - Queued loads and pipeline writes not yet written when a core reset
       takes effect.
     - May be lost. Each such register holds the value last written to the
       register file, or its new value, until it is written again.
   * - Store and branch outputs of bundles in flight when a core reset
       takes effect.
     - Dropped. ``st_`` and ``br_`` are zero from cycle e1+4 until bundles
       accepted after the reset drive them.
   * - A register-port request while the core is in reset.
     - Served after the core leaves reset. An access already acknowledged
       completes with the data it read.
   * - A register-port write served just before a core reset takes effect.
     - The register takes its reset value.
   * - A register-port request in flight when ``cfg_rst_n`` falls.
     - Performed once in the core if the core has seen it (a write takes
       effect), and otherwise not at all. The ``cfg_clk`` side forgets it.
   * - ``cfg_req`` high while ``cfg_clk``'s domain is in reset.
     - Not seen until the domain leaves reset. A request still high then is
       served as a new request.

A request raised at the first ``cfg_clk`` edge after either reset has ended
is served normally, and so is a bundle at the first edge at which
``op_stall`` is low again.

North-edge bit order
--------------------

The order of the pins on the north edge is the neighbours' order, and it is
frozen with the RTL. The groups run from west to east as listed, each over
the logic that uses it. Within each bus bit 0 is at the west end, and the
single-bit signals of a group stand in the places that the table gives.

========  =========  ================================================  ====  ==============================================================
position  group      signals                                           pins  order from west to east
========  =========  ================================================  ====  ==============================================================
1 (west)  ``br_``    ``br_valid``, ``br_taken``, ``br_target[31:0]``   34    ``br_taken``, ``br_target[0]`` to ``[31]``, ``br_valid``
2         ``op0_``   ``op0_valid``, ``op0_data[95:0]``                 97    ``op0_data[0]`` to ``[95]``, ``op0_valid``
3         op_stall   ``op_stall``                                      1     ``op_stall``
4         ``st_``    ``st_valid``, ``st_data[63:0]``                   65    ``st_data[0]`` to ``[63]``, ``st_valid``
5         ``ld_``    ``ld_valid``, ``ld_tag[6:0]``, ``ld_data[63:0]``  72    ``ld_data[0]`` to ``[63]``, ``ld_tag[0]`` to ``[6]``, ``ld_valid``
6 (east)  ``op1_``   ``op1_valid``, ``op1_data[95:0]``                 97    ``op1_data[0]`` to ``[95]``, ``op1_valid``
========  =========  ================================================  ====  ==============================================================

The north edge holds 366 signal pins in all.
