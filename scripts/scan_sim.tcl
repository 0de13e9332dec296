# Scan shift simulation of the final netlist

set simulate [lassign $argv netlist report work]
if {[llength $simulate] == 0} {
    puts "FAIL: usage: tclsh scan_sim.tcl NETLIST CHAIN_REPORT WORK_DIR SIMULATE..."
    exit 1
}
set here [file dirname [file normalize [info script]]]
set testbench [file dirname $here]/tests/scan_shift_tb.sv
set macro_model [file dirname $here]/models/fakeregfile_64x64.v
foreach file [list $netlist $report $testbench $macro_model] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
if {[file mtime $report] > [file mtime $netlist]} {
    puts "FAIL: $report is newer than $netlist, so they come from different runs"
    exit 1
}
file mkdir $work

# Read the chains from the report
puts "scan-sim: reading $report"
set lengths [dict create]
set handle [open $report]
set number 0
set chain ""
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$} $line -> chain clock length input output]} {
        if {$input != $chain || $output != $chain || [dict exists $lengths $chain]} {
            puts "FAIL: $report line $number: $line"
            exit 1
        }
        dict set lengths $chain $length
        dict set listed $chain 0
    } elseif {$chain ne "" && [regexp {^  \S+$} $line]} {
        dict incr listed $chain
    } else {
        puts "FAIL: $report line $number is not understood: $line"
        exit 1
    }
}
close $handle
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} {
    puts "FAIL: $report lists chains [dict keys $lengths], not 0 to 7"
    exit 1
}
dict for {chain length} $lengths {
    if {[dict get $listed $chain] != $length} {
        puts "FAIL: chain $chain is given $length flops but lists [dict get $listed $chain]"
        exit 1
    }
}
puts "scan-sim: chains of [dict values $lengths] flops"

# Write the kit's cell models for every flavour
if {[catch {exec tclsh $here/kit_cells.tcl $work/kit_cells.v} message]} {
    puts $message
    puts "FAIL: the kit's cell models could not be written"
    exit 1
}
puts $message

# Shift through every chain at once
set plusargs {}
dict for {chain length} $lengths {
    lappend plusargs +length$chain=$length
}
set log $work/scan_shift.log
puts "scan-sim: simulating $netlist, log in $log"
set start [clock seconds]
set status [catch {exec {*}$simulate $log scan_shift_tb -gates $testbench $netlist $macro_model \
    $work/kit_cells.v {*}$plusargs >@stdout 2>@stderr}]
puts "scan-sim: simulation took [expr {[clock seconds] - $start}] s"

# Judge by the simulator's status and the testbench's lines
if {![file readable $log]} {
    puts "FAIL: the simulation wrote no log"
    exit 1
}
set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle
set passed [lsearch -all -regexp $lines {^scan shift: chain \d+ passed}]
set results [lsearch -all -inline -regexp $lines {^scan shift: chain \d+ (passed|FAILED)|after \d+ edges gives}]
foreach line $results {
    puts "  [string range $line 12 end]"
}
if {$status != 0 || [llength $passed] != 8 || [lsearch -exact $lines "SCAN PASS"] < 0} {
    if {[llength $results] == 0} {
        foreach line [lrange [lsearch -all -inline -not -regexp $lines {^\s*$}] end-9 end] {
            puts "  | $line"
        }
    }
    puts "FAIL: scan shift through [llength $passed] of 8 chains (simulator status $status)"
    exit 1
}
puts "PASS: scan shift through all 8 chains"
