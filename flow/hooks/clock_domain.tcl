# Clock domain of a net

# Find the clock controller that roots a clock net
# Walks up through clock gates and buffers. Returns the controller's
# instance prefix, or an empty string for a net fed from elsewhere.
proc ::clock_domain {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {^(u_core_clock|u_apb_clock)\.} $name -> controller]} {
      return $controller
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
