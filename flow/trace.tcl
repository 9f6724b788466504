# The first flop reached from a DOUT pin through read-enable logic and buffers,
# followed by the gates on the way.
proc capture_register {iterm depth} {
  set front [list [list [$iterm getNet] {}]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net gates
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$load isOutputSignal] || [$master isBlock]} {
          continue
        }
        if {[string match sg13g2_sdfrbpq* [$master getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            return [concat [list $inst] $gates]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [list [$output getNet] [concat $gates [list $inst]]]
          }
        }
      }
    }
    set front $next
  }
  return {}
}
