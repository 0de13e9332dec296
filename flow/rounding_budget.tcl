# Time budget of the pending rounding change, held while a layout is placed
# and repaired
#
# The rounding revision puts a decision of four spare levels between each
# set's accumulator bits and the read path's load of its half bit (the spare
# plan in the specification). Where the settings give rounding_budget (ps),
# placement and setup repair hold every path through those eight loads to the
# core_clk period less the budget, so that the decision finds that time when
# the revision is wired in metal. The bound is released after each use, so
# that reports and later steps time the layout against its own constraints.

set rounding_budget_dir [file dirname [info script]]

proc rounding_budget_loads {} {
  global block rounding_budget_dir
  set block [ord::get_db_block]
  uplevel #0 [list source [file join $rounding_budget_dir eco_common.tcl]]
  set pins {}
  foreach lane {0 1 2 3} {
    foreach set {0 1} {
      set iterm [lindex [read_load $lane $set 14] 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc hold_rounding_budget {} {
  global rounding_budget rounding_budget_pins
  set rounding_budget_pins {}
  if {![info exists rounding_budget] || $rounding_budget <= 0} {
    return
  }
  set rounding_budget_pins [rounding_budget_loads]
  set period [get_property [get_clocks core_clk] period]
  set_max_delay [expr {$period - $rounding_budget}] -through $rounding_budget_pins
  puts [format "rounding budget: paths through %d read loads held to %.2f ps, %.0f ps below the period" \
    [llength $rounding_budget_pins] [expr {$period - $rounding_budget}] $rounding_budget]
}

proc release_rounding_budget {} {
  global rounding_budget_pins
  if {[info exists rounding_budget_pins] && [llength $rounding_budget_pins] > 0} {
    unset_path_exceptions -setup -through $rounding_budget_pins
    set rounding_budget_pins {}
    puts "rounding budget: released"
  }
}
