# Four-state simulation with poppy

set simulator [expr {[info exists ::env(SIM)] && $::env(SIM) ne "" ? $::env(SIM) : "poppy"}]
set arguments [lassign $argv log top]
if {$log eq "" || $top eq "" || [llength $arguments] == 0} {
    puts "simulate: usage: tclsh simulate.tcl LOG TOP \[-gates\] FILE... \[+PLUSARG...\]"
    exit 2
}

# Sort the words. A netlist (-gates) runs with the cells' specify paths off.
set options [list --top $top --timescale 1ns/1ps --threads 4]
set files {}
set plusargs {}
foreach word $arguments {
    switch -glob -- $word {
        -gates {
            lappend options -nospecify
        }
        +* {
            lappend plusargs $word
        }
        default {
            if {![file readable $word]} {
                puts "simulate: $word is missing"
                exit 2
            }
            lappend files $word
        }
    }
}

# Run with the output in the log, and pass on the simulator's status
file mkdir [file dirname $log]
if {[catch {exec $simulator sim {*}$options {*}$files {*}$plusargs > $log 2>@1} message details]} {
    set code [lindex [dict get $details -errorcode] end]
    puts "simulate: $simulator ended with $code, see $log"
    exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
}
