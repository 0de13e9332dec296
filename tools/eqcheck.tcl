# Equivalence of an exu netlist with eqcheck
set kind [lindex $argv 0]
set work [lindex $argv 1]
set netlist [file normalize [lindex $argv 2]]
set inputs [lmap file [lrange $argv 3 end] {file normalize $file}]
source [file dirname [info script]]/libraries.tcl

# Copy a netlist with scan_out turned into an inner wire, because the RTL ties it low and the layout stitches it
proc copy_without_scan_out {from to} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    set header_end [string first ");" $text]
    set header [string range $text 0 $header_end]
    if {![regsub {,\s*scan_out\M} $header {} header]} {
        regsub {\(\s*scan_out\s*,} $header {(} header
    }
    set body [string range $text [expr {$header_end + 1}] end]
    if {![regsub {\n\s*output\s+\[7:0\]\s+scan_out;} $body "\n  wire \[7:0\] scan_out;" body]} {
        puts "equivalence: $from declares no output scan_out\[7:0\]"
        exit 4
    }
    set channel [open $to w]
    puts -nonewline $channel $header$body
    close $channel
}

# Work in the real folder, because eqcheck refuses a path through a symbolic link
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/job.yaml $work/run.log $work/eqcheck.log $work/report.json
file mkdir $work/in
cd $work
copy_without_scan_out $netlist in/net.v
set job {}

# Write the golden side, from the RTL or from an earlier netlist
switch -- $kind {
    rtl {
        set stages [lindex $inputs 0]
        set sources [lrange $inputs 1 end]
        puts "equivalence: $netlist against the RTL in $work"
        set lib_args {}
        foreach file $liberty_files {
            lappend lib_args --lib $file
        }
        exec gatesyn ref --top exu {*}$lib_args --remove-port scan_out --findings in/findings.txt \
            -o in/ref.v {*}$sources >@ stdout 2>@ stderr

        # Show findings of x and z, which golden_x: free leaves to the netlist to match for every value
        set channel [open in/findings.txt]
        set findings [split [string trim [read $channel]] \n]
        close $channel
        foreach finding [lsearch -all -inline -regexp $findings {^(x|z|undriven|full_case|parallel_case|latch|async) }] {
            puts "equivalence: reference finding: $finding"
        }
        file copy $stages in/stages
        lappend job "input_paths:" \
            "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
            "  - \['in/net.v', 'in/ref.v.boxes'\]" \
            "mode: replace" \
            "golden_x: free" \
            "coarse_cells: true" \
            "hints: \['in/stages'\]"
    }
    netlist {
        set reference [lindex $inputs 0]
        puts "equivalence: $netlist against $reference in $work"
        copy_without_scan_out $reference in/ref.v
        lappend job "input_paths:" \
            "  - \['in/ref.v'\]" \
            "  - \['in/net.v'\]"
    }
    default {
        puts "equivalence: unknown kind $kind, give rtl or netlist"
        exit 4
    }
}

# Compare with both clocks, scan held off and the glitch rule off because two clocks meet
lappend job "verilog_design1_top: 'exu'" \
    "verilog_design2_top: 'exu'" \
    "liberty_files: \[[join [lmap file $liberty_files {string cat ' $file '}] {, }]\]" \
    "clock: \['core_clk', 'cfg_clk'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: 4" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"
set channel [open job.yaml w]
puts $channel [join $job \n]
close $channel

# Prove
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set channel [open run.log]
set verdict [lsearch -inline -regexp [split [read $channel] \n] {Verdict:}]
close $channel
puts "equivalence: [regsub {^.*Verdict: } $verdict {}]"
if {$code ne "0"} {
    puts "equivalence: FAILED (eqcheck exit $code), see $work/run.log"
    exit 1
}
puts "equivalence: PASSED"
