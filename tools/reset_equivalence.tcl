# Equivalence of two exu versions from reset with eqcheck
lassign $argv work expect netlist stages budget
set sources [lmap file [lrange $argv 5 end] {file normalize $file}]
set netlist [file normalize $netlist]
set stages [file normalize $stages]
source [file dirname [info script]]/libraries.tcl
if {$expect ni {equal differ} || ![string is integer -strict $budget] || [llength $sources] == 0} {
    puts "equivalence: usage: tclsh reset_equivalence.tcl WORK equal|differ NETLIST STAGES BUDGET_S GOLDEN_SOURCE..."
    exit 4
}

# Work in the real folder, because eqcheck refuses a path through a symbolic link
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/job.yaml $work/run.log $work/eqcheck.log $work/report.json $work/difference.vcd
file mkdir $work/in
cd $work
file copy $netlist in/net.v
file copy $stages in/stages

# Write the golden side as a reference of its sources
puts "equivalence: $netlist against [llength $sources] golden sources in $work"
set lib_args {}
foreach file $liberty_files {
    lappend lib_args --lib $file
}
exec gatesyn ref --top exu {*}$lib_args --findings in/findings.txt -o in/ref.v {*}$sources >@ stdout 2>@ stderr

# Compare both clocks from a reset of both domains, in the functional mode.
# Registers without a reset power up alike in both designs, because a mutant
# is its original with one gate changed.
set threads [expr {[info exists ::env(PROOF_THREADS)] ? $::env(PROOF_THREADS) : 4}]
set job [list "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "mode: reset" \
    "reset: {core_rst_n: 0, cfg_rst_n: 0}" \
    "reset_cycles: 6" \
    "unset_registers: coupled" \
    "golden_x: free" \
    "coarse_cells: true" \
    "hints: \['in/stages'\]" \
    "verilog_design1_top: 'exu'" \
    "verilog_design2_top: 'exu'" \
    "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]" \
    "clock: \['core_clk', 'cfg_clk'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "trace_vcd: 'difference.vcd'"]
set channel [open job.yaml w]
puts $channel [join $job \n]
close $channel

# Prove, printing the tool's progress lines as they come
puts "equivalence: searching for at most $budget s"
set status [catch {exec eqcheck --config job.yaml |& tee run.log >@ stdout} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set channel [open run.log]
set verdict [lsearch -inline -regexp [split [read $channel] \n] {Verdict:}]
close $channel
puts "equivalence: [regsub {^.*Verdict: } $verdict {}]"

# Pass only on the expected answer: exit 0 for a proof, exit 1 for a difference
set wanted [dict get {equal 0 differ 1} $expect]
if {$code ne $wanted} {
    puts "equivalence: FAILED, eqcheck exit $code where $wanted was expected, see $work/run.log"
    exit 1
}
puts "equivalence: PASSED, eqcheck exit $code as expected"
