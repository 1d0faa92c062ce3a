# Far-load slew buffers, for the ECO sessions (flow/eco.tcl, flow/eco_slew.tcl)
#
# The design rule repair judges a net by its driver, and leaves the far loads
# of a long, resistive net over the Liberty slew limit of 320 ps (run r2's
# routed extraction: place18048, a BUFx10 with 25.5 ps at its pin, took 20 of
# its 22 wb_data select loads to up to 386.5 ps). For each net with a load
# over the limit less margin percent, eco_far_load_buffers puts a buffer of
# the given cell at the centre of the loads over that bound, or beside the
# driver where the driver's own pin is over it too, moves those loads to it
# and returns the new cells. The session legalizes and routes them.

proc eco_far_load_log {text} {
  puts "eco: far loads: $text"
}

proc eco_far_load_buffers {margin cell report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The bound is a tighter max_transition for the length of this search: the
  # timer then lists every pin over it, which is read back from its report.
  # The library limit is 320 ps on every standard cell pin, so setting it
  # again afterwards leaves the limits as they were.
  set bound [expr {320.0 * (1.0 - $margin / 100.0)}]
  set_max_transition $bound [current_design]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators -digits 1
  sta::redirect_file_end
  set_max_transition 320 [current_design]
  set far {}
  set drivers 0
  set ports 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      # An output port: its load is the SDC's, and the driver's own pin is
      # listed too
      if {[get_ports -quiet $name] ne "" || [get_ports -quiet [string map {[ \\[ ] \\]} $name]] ne ""} {
        incr ports
        continue
      }
      error "eco: far loads: no pin or port $name"
    }
    if {[get_property $pin direction] ne "input"} {
      incr drivers
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      error "eco: far loads: no database net [get_full_name $net]"
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend far [get_full_name $net] $pin
  }
  close $handle
  eco_far_load_log "[dict size $far] nets with loads over $bound ps, $drivers driver pins and $ports ports over it left alone"

  set new_cells {}
  set count 0
  dict for {net_name pins} $far {
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: far loads: no instance for $name"
      }
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $pins]
    set x [expr {$sx / $n / $dbu}]
    set y [expr {$sy / $n / $dbu}]
    set where "at the centre of those loads"
    # A driver whose own pin is over the bound is too weak for its wire: the
    # buffer then goes beside it instead
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    if {[llength $driver] == 1 && [get_property $driver slew_max] > $bound} {
      set dname [get_full_name $driver]
      set dinst_name [string range $dname 0 [expr {[string last / $dname] - 1}]]
      set dinst [$block findInst $dinst_name]
      if {$dinst eq "NULL"} {
        set dinst [$block findInst [string map {[ \\[ ] \\]} $dinst_name]]
      }
      if {$dinst ne "NULL"} {
        lassign [$dinst getLocation] dx dy
        set x [expr {double($dx) / $dbu}]
        set y [expr {double($dy) / $dbu}]
        set where "beside its driver"
      }
    }
    set name "eco_slew_buffer_$count"
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name "${name}_net"
    # insert_buffer may number the name it is given: the new cell is the
    # driver of the moved loads now
    set inst "NULL"
    set first [get_full_name [lindex $pins 0]]
    foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"] {
      set dname [get_full_name $pin]
      set inst [$block findInst [string range $dname 0 [expr {[string last / $dname] - 1}]]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
      error "eco: far loads: no buffer $name was inserted before $first"
    }
    set name [$inst getName]
    # The net that kept the driver and the new one are estimated from their
    # Steiner trees
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
    eco_far_load_log "net $net_name: $n loads over the bound moved to a $cell $where"
    lappend new_cells $inst
    incr count
  }
  return $new_cells
}
