# Kit cell models for simulation

lassign $argv output
if {$output eq "" || ![info exists ::env(FLOW_HOME)]} {
    puts "FAIL: usage: tclsh kit_cells.tcl OUTPUT, with FLOW_HOME set"
    exit 1
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [concat [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]] [list $model_dir/empty.v]]
if {[llength $sources] < 6 || ![file exists $model_dir/empty.v]} {
    puts "FAIL: the kit's cell models are missing from $model_dir"
    exit 1
}

# Split the files into primitives and modules, line by line
set primitives [dict create]
set modules [dict create]
foreach source $sources {
    set handle [open $source]
    set kind ""
    while {[gets $handle line] >= 0} {
        if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
            set block ""
        }
        if {$kind eq ""} {
            continue
        }
        append block $line "\n"
        if {[regexp "^\\s*end$kind\\M" $line]} {
            dict set ${kind}s $name $block
            set kind ""
        }
    }
    close $handle
}
puts "kit cells: [dict size $modules] models and [dict size $primitives] primitives from [llength $sources] files"

# Write each model once for every threshold flavour. The kit models only
# its RVT cells, and the flavours differ in timing alone. Each table
# primitive is written once, because every kit file repeats them.
set handle [open $output.tmp w]
puts $handle "`timescale 1ns/10ps"
dict for {name block} $primitives {
    puts $handle $block
}
set written 0
dict for {name block} $modules {
    if {![regexp {^(\w+)_ASAP7_75t_R$} $name -> base]} {
        continue
    }
    foreach flavour {L R SL} {
        regsub "^module $name\\M" $block "module ${base}_ASAP7_75t_$flavour" copy
        puts $handle "`celldefine\n$copy`endcelldefine"
        incr written
    }
}
close $handle
if {$written < 3 * 200} {
    puts "FAIL: only $written cell models written"
    file delete $output.tmp
    exit 1
}
file rename -force $output.tmp $output
puts "kit cells: $written models in $output"
