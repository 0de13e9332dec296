# Known outputs after reset, on the RTL and the final netlist

package require json
set simulate [lassign $argv netlist work]
if {[llength $simulate] == 0} {
    puts "FAIL: usage: tclsh x_check.tcl NETLIST WORK_DIR SIMULATE..."
    exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
set testbench $root/tests/x_after_reset_tb.sv
set macro_model $root/models/fakeregfile_64x64.v
set gate_model $root/models/ICGx1_ASAP7_75t_R.v
set design $root/design.json
if {[info exists ::env(CHECK_DESIGN)]} {
    set design [file join $root $::env(CHECK_DESIGN)]
}
foreach file [list $netlist $testbench $macro_model $gate_model $design] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
file mkdir $work

# Take the RTL files from the design description
set handle [open $design]
set rtl [lmap file [dict get [json::json2dict [read $handle]] files] {file join $root $file}]
close $handle

# Write the kit's cell models for every flavour
if {[catch {exec tclsh $root/scripts/kit_cells.tcl $work/kit_cells.v} message]} {
    puts $message
    puts "FAIL: the kit's cell models could not be written"
    exit 1
}
puts $message

# Run one view and judge it by the status and the testbench's lines
proc run_view {view arguments} {
    global simulate work
    set log $work/x_after_reset_$view.log
    puts "x-check: simulating the $view, log in $log"
    set status [catch {exec {*}$simulate $log x_after_reset_tb {*}$arguments >@stdout 2>@stderr}]
    if {![file readable $log]} {
        puts "x-check: $view FAILED, the simulation wrote no log"
        return 0
    }
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    set outputs [lsearch -all -inline -regexp $lines {^x-check: (control|data) output \S+, \d+ of \d+ samples unknown$}]
    foreach line [lsearch -all -inline -regexp $lines {^x-check: }] {
        puts "  $view: [string range $line 9 end]"
    }
    if {$status != 0 || [llength $outputs] != 8 || [lsearch -exact $lines "X CHECK PASS"] < 0} {
        if {[llength $outputs] == 0} {
            foreach line [lrange [lsearch -all -inline -not -regexp $lines {^\s*$}] end-9 end] {
                puts "  | $line"
            }
        }
        puts "x-check: $view FAILED (simulator status $status)"
        return 0
    }
    puts "x-check: $view passed"
    return 1
}

set passed [run_view rtl [concat [list $testbench] $rtl [list $macro_model $gate_model]]]
incr passed [run_view netlist [list -gates $testbench $netlist $macro_model $work/kit_cells.v]]
if {$passed != 2} {
    puts "FAIL: a control output is unknown after reset, or a run failed"
    exit 1
}
puts "PASS: no control output unknown after reset, on the RTL and $netlist"
