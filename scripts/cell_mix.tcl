# Cell mix of an exu netlist
lassign $argv netlist limit
if {$limit eq ""} {
    set limit 28.0
}

# Count instances by master
set channel [open $netlist]
set counts [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master] && $master ni {module input output wire inout assign}} {
        dict incr counts $master
    }
}
close $channel

# Sort into kinds
set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 fill 0 logic 0}
set flavours {L 0 R 0 SL 0}
dict for {master count} $counts {
    switch -regexp -- $master {
        {^(DFF|SDF)} { set kind flops }
        {^ICG} { set kind clock_gates }
        {^(BUF|HB)} { set kind buffers }
        {^(INV|CKINV)} { set kind inverters }
        {^TIE} { set kind ties }
        {^fakeregfile} { set kind macros }
        {^(TAPCELL|FILLER|DECAP)} { set kind fill }
        default { set kind logic }
    }
    dict incr kinds $kind $count
    if {$kind ni {macros fill} && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour $count
    }
}

# Report
set cells [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds fill]}]
set standard [tcl::mathop::+ {*}[dict values $flavours]]
puts "cells $cells in $netlist"
dict for {kind count} $kinds {
    puts [format "  %-12s %7d" $kind $count]
}
dict for {flavour count} $flavours {
    puts [format "  %-12s %7d  %5.1f%%" $flavour $count [expr {$standard ? 100.0 * $count / $standard : 0}]]
}

# Hold SLVT to its share of the standard cells
if {$standard == 0} {
    puts "FAIL: no standard cells found in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $standard}]
if {$share > $limit} {
    puts [format "FAIL: SLVT is %.1f%% of cells, over %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS: SLVT is %.1f%% of cells, within %.1f%%" $share $limit]
