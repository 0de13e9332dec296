Alamosa-EXU design review
=========================

Before design work began, concrete cases were worked through the
architecture of the cluster step by step, and each fault that a case could
show was fixed in the specification. Severity is high where a program gets a
wrong result, a write is lost or a limit is broken, and medium where
throughput or sign-off margin suffers. Cases R1 to R8 come from a first
reading and S1 to S5 from a second reading of the revised architecture. T1
was found later, by the sign-off's gate-level runs from random power-up
states. U1 to U3 come from the review of release 1.0's implementation, and
are covered in release 1.1. W1 to W5 come from the review of release 1.1,
and are covered in release 1.2. X1 to X5 come from the review of release
1.2, and are covered in release 1.3. D1 to D4 come from the review of the
compact derivative's plan, D5 was found by the derivative's first
sign-off, and Y1 to Y3 come from the review of release 1.3; all are
covered in release 1.4. The tests are runs of the testbench, chosen
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A shift/branch result written to r10 at edge 5 is lost to a reader
       whose read address the macro captures at that same edge, because the
       macro returns the old word and no bypass source still holds the
       result. Every MAC write, delayed write and queued load write leaves
       the same gap.
     - high
     - One last-write register for each bank (word, address and valid) is a
       bypass source in the cycle after each write.
     - ``+test=bypass``
   * - R2
     - Four even writes fill the even port for edges 5 to 8. A load to r8
       arrives at edge 4, bundle Y reads it and writes r8 + r9 at edge 8,
       and the queued load then writes at edge 9, so r8 goes back to the
       older loaded value.
     - high
     - Writes to one register take effect in the order in which they become
       visible. A queued load that a younger pipeline write overtakes is
       dropped and stops forwarding.
     - ``+test=order``
   * - R3
     - ``op_stall`` is a registered port, so its value at edge k cannot see
       the bundle presented for edge k. A bundle that writes a bank whose
       window is full is accepted, and its write misses the 7-cycle or
       9-cycle limit or is lost. A combinational stall would have only
       117 ps.
     - high
     - ``op_stall`` depends only on state and assumes worst-case bundles
       (final rule in S3). The load-queue state reaches the stall one cycle
       late, and the queue depth allows for it.
     - ``+test=ports``, and the RTL assertions on write latency and queue
       overflow in every run
   * - R4
     - ``core_rst_n`` falls before edge 1 and the domain is reset at edge 3,
       but ``op_stall`` rises only one edge later, so the bundle handed over
       at edge 3 is lost.
     - high
     - ``op_stall`` rises from a synchronized stage one edge before the
       domain's reset takes effect, and falls only after the intake has left
       reset. The core reset passes three flip-flops, and the stall is taken
       from the second, because sign-off's crossings check rejected the first
       stage feeding anything but the second.
     - ``+test=core_reset``
   * - R5
     - A core reset while the acknowledge is in the ``cfg_clk``
       synchronizer clears the read data, so the requester completes the
       read with 0 or misses the acknowledge, depending on the phase of the
       clocks. A ``cfg_clk`` reset 1 ns after a write cannot undo the write
       that the core performs at 3 ns.
     - high
     - The core-side request synchronizer and acknowledge are reset only by
       ``cfg_rst_n`` synchronized into ``core_clk``, and the read-data
       holding register by neither reset: it changes only when the core
       performs a request, so an acknowledge taken on the ``cfg_clk`` side
       before its own reset acts carries the data read. A core reset only
       delays serving a request, and a request that the core has seen before
       a ``cfg_clk`` reset is completed in the core.
     - ``+test=cfg_reset``, ``+test=regport``
   * - R6
     - Loads every cycle to even registers keep the queue at about nine
       entries, and a stall on any queued load refuses every bundle that
       writes the even bank for as long as the stream lasts.
     - medium
     - Bundles are refused for load traffic only while a queue holds 6 or
       more loads, and the queue depth of 16 is derived from the write-port
       rules. A full-rate stream to one bank still stalls the slots, as the
       specification states.
     - ``+test=ports``
   * - R7
     - With ``MULTIPLIERS`` = 4 and a two-cycle MAC bundle under one stall,
       shift/branch operations fall to 0.5 per cycle, and the write of the
       second half can reach cycle 10.
     - medium
     - Not built, because the block is built with 8 multipliers and any
       other value stops elaboration. The rule for a build with 4 is written
       into the specification (MAC write window 8 to 9, spacing of MAC
       operations as in S5).
     - In the test plan of a build with 4 (the write-latency assertion),
       not run
   * - R8
     - ``st_`` and ``br_`` are driven by registers behind clock gates. Gated
       branches are balanced coarsely, and port registers must stay within
       5% of the period or 30 ps of the mean clock arrival.
     - medium
     - No clock gate drives a port register. Those registers use an enable
       on the D side.
     - The CI floorplan check script, which fails on a port register behind
       a clock gate, and sign-off's clocks check at every corner
   * - S1
     - An older pipeline write overwrote a newer load return to the same
       register when the pipeline write yielded its port cycle to the load,
       or when the load took a free port cycle before the window of the
       write opened.
     - high
     - A value that becomes visible in cycle v cancels every older write to
       its register that is due after edge v (specification, "Write
       ordering").
     - ``+test=order``
   * - S2
     - Stalls changed the results of a program, because latencies counted
       in cycles elapse while bundles are refused.
     - high
     - Program rules are counted in accepted bundles, and reads that break
       them get either value. The testbench checks its own stimulus against
       the rules.
     - ``+test=random`` with stalls, and the testbench's program-rule check
   * - S3
     - The registered stall for edge k cannot see bundle k-1, so the write
       ports were overcommitted.
     - high
     - The stall uses bundle k-2 from the op register and assumes
       worst-case bundles k-1 and k.
     - ``+test=ports``
   * - S4
     - Yielding the slack of a write to a load pushed a later write past its
       limit.
     - high
     - Pipeline writes never yield. Loads wait in the queue, whose depth is
       derived from this rule.
     - ``+test=ports``
   * - S5
     - With four multipliers the registered stall cannot keep one
       shift/branch operation per cycle.
     - medium
     - Not built. The rule for a build with 4, written into the
       specification, is that the compiler places a bundle without a MAC
       operation between two MAC operations, and the intake asserts it.
     - In the test plan of a build with 4 (the intake assertion), not run
   * - T1
     - At power-up the testbench held ``cfg_rst_n`` low for one ``cfg_clk``
       edge. The core side of the handshake left its reset about 40 ns
       before the ``cfg_clk`` side was reset, served a request that the
       random power-up state held, and ``cfg_ack`` rose for the bench's
       first read, which returned 0 for the ID register. The sign-off's
       gate-level run of ``+test=regport`` on the ECO revision's
       synthesized netlist failed from one of its three random starts. Of
       40 further random starts, one failed on each of the four netlists,
       and one of 60 failed on the RTL.
     - high
     - The specification requires each reset to be held low for at least
       three edges of its own clock. The testbench holds its power-up reset
       that long and fails any run whose resets are shorter. The RTL is
       unchanged.
     - Every run (the testbench's reset-width check), and the gate-level
       runs from random starts
   * - U1
     - The rounding ECO of release 1.0 changed logic next to the
       accumulators, but all 96 spare cells sat in the room at 0.52 to 0.70
       of the core's width, and none of a needed function lay within 20 um
       of the new cells. A late change in a lane would have needed new
       cells and a new placement there.
     - medium
     - The 1105.92 MHz grade spreads its spares in seven groups around the
       placed registers of each lane's accumulators, both operand selects
       and the register port, with two spare flops in each lane group and
       one in each other group. The 1.0 layouts keep their spares.
     - ``make grade-spares`` on the grade's layout (49 to 58 spares
       within 20 um of each lane's write-back logic) and the floorplan
       check's ``spares`` item in ``make check``
   * - U2
     - The hand-off SDCs of release 1.0 were copies of the sign-off
       constraints, which source a file of the sign-off installation to find
       the reference pin of every port delay. Chip integration cannot read
       them as they stand.
     - medium
     - ``make views`` writes each mode's SDC with the reference pin resolved
       on the routed layout as literal words, and the SDC sources nothing.
     - The views' read-back, which times each mode at SS in a session
       without that file and fails if the worst setup or hold slack differs
       from the sign-off's by more than 1 ps
   * - U3
     - Each sign-off run checks 36 of the die's 153 DRC windows, and 33
       windows of the base and 45 of the ECO revision, most of them in the
       macro row, had never been drawn. The script that mapped the drawn
       windows was not kept.
     - medium
     - ``scripts/drc_windows.py`` maps the windows of each draw and lists
       the windows never drawn. Further ``--seed`` draws ran on both 1.0
       layouts and on the grade.
     - The DRC coverage record, which gives the seeds, the windows covered
       and every marker outside the stock classes: 40 draws of each layout,
       0 violations, 147 of 153 windows on each 1.0 layout and 143 on the
       grade; the windows never drawn stay listed as open
   * - W1
     - The grade's spares were placed where late changes are likely, but
       were never counted against the gates that the one known pending
       change, the convergent rounding, needs in the spare functions. Its
       sticky OR alone takes about 26 two-input gates a lane, and a lane's
       own group holds 17 spare gates.
     - high
     - ``make grade-eco-count`` counts the patch, synthesized onto the spare
       functions, against the spares of each lane and of the die, with a
       bound on input joins, and gives each set's timing budget. The count
       shows that no metal-only change on these spares can build the
       rounding (120 joins needed, 99 available), so the grade's ECO
       revision adds new cells and its base-layer items stay pending. The
       spare mix of a later grade must be set by this count.
     - The count in the grade's ECO record, written before the first ECO
       run, and the metal-only runs ge1 to ge3, which stop with 92, 72 and
       57 gates that no spare can take
   * - W2
     - The spare flops take the clock but sit off the scan chains, and
       nothing could join one to a chain in metal, so a change that used one
       would leave a flop that scan cannot reach.
     - medium
     - ``flow/eco_scan_join.tcl`` joins a used spare flop to the nearest
       link of a chain on its own clock, never at a chain's end or after a
       synchronizer's first stage, and rewrites the chain report. The ECO
       stage calls it for every spare flop that it uses.
     - ``make grade-scan-join``, which joins a lane 0 spare flop on a
       scratch copy of the grade and shifts through all 8 chains (chain 5
       grows from 758 to 759 flops); the same netlist with the old chain
       report fails on chain 5
   * - W3
     - No committed picture showed where the spares lie; the layout
       pictures were of placement only.
     - low
     - ``make grade-eco-picture`` draws the grade's ECO layout with the
       used spares, the free spares, the new cells and the changed nets
       marked.
     - The committed picture of the grade's ECO revision
   * - W4
     - The grade's global-route overflow rose from that of the base, with
       its peak over the ``st`` macro pair where both operand-select spare
       groups sit, so a metal-only change there has fewer free tracks.
     - medium
     - ``make grade-eco-wiring`` routes the grade and its ECO revision
       globally afresh with the same settings, counts the overflow on both,
       and counts the free tracks on M1 to M7 within 5 um of every used
       spare and new cell.
     - The wiring checks in the grade's ECO record
   * - W5
     - The grade shared the base's shift-mode constraints, which bound the
       crossings and resets to 1017.25 ps and call it the functional
       period; the grade's is 904.22 ps. The functional mode binds the same
       paths, so none escaped, but the constraints misstated the grade.
     - low
     - ``constraints/exu_1106_shift.sdc`` reads the base's shift
       constraints and bounds the crossings and resets to 904.22 ps. The
       grade's sign-off and hand-off views read it. The grade's layout,
       built under the shared file, is unchanged.
     - The grade's timing checks on its released layout under the new file
       (run g4), and the grade's ECO sign-off
   * - X1
     - The grade's spare plan gave at most 99 input joins against the 120 of
       the one pending change, so its rounding revision added 98 cells and
       was not metal-only.
     - high
     - The grade is placed again with each lane's spare group sized by the
       count (the patch's gates of each function plus half again, in SLVT at
       x2, 55 joins against 34) and placed between the lane's accumulator
       bits and the read path loads of their half bit, both found by query.
       ``make grade-eco-count`` fails unless each lane's own group covers
       the patch by function and in joins within the reach. The ECO stage
       takes each lane's own spares first and adds no cell.
     - The grade's sign-off on run g7, the count on g7, and the grade's ECO
       revision (run ge11) signed off with no cell added, moved or resized
       and ``base_layers`` kept
   * - X2
     - The grade's layout flow read the base's shift constraints (crossings
       and resets bound to 1017.25 ps), while its sign-off and views read
       the grade's own (904.22 ps), so flow and sign-off timed the shift
       mode differently.
     - medium
     - The grade's layout flow, its own checks, its path-class and spare
       reports and the ECO stages read ``constraints/exu_1106_shift.sdc``.
     - The grade's layout and sign-off (run g7)
   * - X3
     - The recorded base workload trace went stale when the testbench's
       reset changed, and was recorded again by hand only when a later
       comparison needed it, because no regular run compared it.
     - medium
     - ``make check`` runs the loop-closure trace comparison (the direct
       form against ``tests/cases/base_trace.txt``), and ``make signoff``
       runs the grade ECO's trace comparison. Each fails on a changed
       trace line.
     - ``make check`` (bench lane) and ``make signoff``; both comparisons
       were seen to fail on a copy with one trace line changed
   * - X4
     - DRC window 15,7, which holds changed wiring of the grade's ECO
       revision, was never drawn; the draws stopped at 28 of 40.
     - medium
     - The windows that hold changed wiring of the new ECO revision are
       listed, and further sign-off DRC draws, each with its own seed and
       output folder, run until every such window is drawn or 40 draws have
       run.
     - The DRC draws of run ge11 in the DRC record
   * - X5
     - The ECO routing holds every other net by rewriting the DEF into
       special wiring on a claim about the router that no recorded run
       shows.
     - low
     - ``make grade-eco-route-probe`` routes the changed nets once with the
       router's own incremental routing alone, on a scratch copy, and
       counts the other nets whose wiring changed. It moved the pin access
       of one other net on V1 to M3, so the hold stays.
     - The probe on run ge11, and on release 1.2's revision (4 other nets)
   * - D1
     - The specification sizes the core at 50% starting utilization, and
       no outline of 12,500 um2 or less keeps it: the synthesized cells and
       macros (6,791 um2) need 13,582 um2 of core at 50%.
     - medium
     - The derivative states its own starting utilization, 59.3%, derived
       in the specification ("Floorplan of the compact derivative") from
       the die-area goal, the macro row and the rows. The README says that
       the derivative departs from the 50% start by design; the base keeps
       it.
     - The derivative's floorplan check (59.3% at the start) and the base's
       (50.0%)
   * - D2
     - The base's macro row (five face-to-face pairs, 10 um channels, 4 um
       gaps) needs 157.6 um of core width, and a 2:1 core of 12,500 um2 is
       about 153.8 um wide.
     - high
     - The derivative's channels are 9 um wide, which leaves 4.2 um between
       pairs in its 153.792 um core. The channels' cells and northbound
       tracks fit (at most 55% of the channel's area, twice the tracks that
       the pins need). The derivative's settings file holds the width, so
       the base's layout is unchanged.
     - The derivative's floorplan check (9 um channels, pins facing), its
       placement's read-path classes against the base's (pair s1 loses
       8.1 ps, st 4.0 ps), and its sign-off
   * - D3
     - The floorplan check held the core's aspect to 1.8 to 2.2 and the die
       not at all, so an outline far from 2:1 could pass a derivative's
       checks.
     - medium
     - The check holds core and die to 1.9 to 2.1, and takes each outline's
       own targets (``CHECK_TARGETS``). It runs in ``make check`` on the
       derivative's placement and in ``make signoff``.
     - The check on the derivative's floorplan with the same area at 2.5 to
       1 (fails on aspect), and ``make compact-floorplan-check``
   * - D4
     - A die of 12,500 um2 is 14.8% below the base's 14,671 um2, not the
       15% that the area recovery aims at.
     - low
     - The derivative's die is 12,466 um2, 15.0% below the base and 34 um2
       under the specification's limit, the largest outline of whole rows
       that the macro row and 2:1 allow within it.
     - The derivative's sign-off (``die_area_um2``)
   * - D5
     - Setup repair at the clock tree rebuilt the scan enable's buffer tree
       with inverters, so that one tile buffer's net carried scan_en
       inverted. Moving flops' SE pins to their nearest tile net then put
       642 registers into shift in the functional mode.
     - high
     - The move skips every tile net that is not reached from scan_en
       through an even number of inverters.
     - The derivative's sign-off (equivalence and the own scan-shift check
       failed on run k1 and passed from k2 on), and the equivalence of its
       tree stage against its placement
   * - Y1
     - The spare count passed at 15 um where the ECO stage found no spare
       for one NAND2 of lane 3, because the count measured reach from a
       lane's bits and loads and the stage from the mean of each gate's
       placed pins.
     - medium
     - The count runs the stage's own assignment (``flow/eco_assign.tcl``)
       in memory on the routed layout and fails, naming each gate, where the
       stage would stop.
     - The count on g7 at 15 um (fails on lane 3's ``_54_``, as the stage
       does) and at 20 um (passes with the mapping of ge11 line for line),
       the stage rebuilt from the shared code (ge11's final.def bit for
       bit), and ``make compact-eco-count`` on the derivative
   * - Y2
     - The released grade layout g7 had only its sign-off's default DRC
       draw, 36 of the die's 153 windows.
     - medium
     - Further sign-off DRC draws of g7, each with its own seed and output
       folder, until every window is drawn or 40 draws have run.
     - 40 draws of g7 (the default and seeds 1 to 39), 143 of 153 windows,
       0 violations, no marker outside the stock classes (the DRC record);
       the derivative likewise, 124 of 128 windows
   * - Y3
     - The grade's hold margin after routing (12 ps) rested on a figure,
       hold inside a block read 4 to 6 ps worse in a parent's flat timing,
       that no run of the project made.
     - low
     - The figure comes from the sign-off command's notes on closing
       ("closing: tool traps between a stock flow and sign-off", section
       "asap7, at 20,000 cells and more"), and the grade's record now cites
       it. It was not measured here, since the project has no parent.
     - The record of the grade (runs g6 and g7)
