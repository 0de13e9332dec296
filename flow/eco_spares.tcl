# Spare cells of an ECO

# A spare is in use once an input leaves its tie net or its output drives a
# net. Clock pins are passed over, because every spare flop sits on a clock
# leaf whether it is used or not.
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
      return 1
    }
  }
  return 0
}
