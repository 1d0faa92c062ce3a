# Port timing figures

# Ports compared between the block and its timing model, by interface
set compared_ports {
  mesh_request clk {req_valid req_addr[21] req_data[255]} {req_ready}
  mesh_response clk {rsp_ready} {rsp_valid rsp_data[0]}
  fill clk {fill_valid fill_data[0]} {fill_ready}
  writeback clk {wb_ready} {wb_valid wb_data[255]}
  apb pclk {apb_psel apb_pwdata[0]} {apb_prdata[0]}
  tap tck {tdi} {tdo}
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read a path's report
# The report gives the delay of each port's driving cell on the port's own
# line, which the figures below take off, so that they count from the
# block's pins. The result holds the launch clock's edge time, the arrival
# and driver delay at each port of the launch side, and the driver delay at
# the clock port of the capture side.
proc path_report {path_end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 4
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set found [dict create launch {} capture {}]
  set part launch
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set part capture
    } elseif {$part eq "launch" && ![dict exists $found edge]
              && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      dict set found edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(in\)\s*$} $line -> delay time pin]} {
      if {![dict exists $found $part $pin]} {
        dict set found $part $pin [list $delay $time]
      }
    }
  }
  return $found
}

proc report_value {report part pin index} {
  if {![dict exists $report $part $pin]} {
    error "the path report has no $pin on its $part side"
  }
  return [lindex [dict get $report $part $pin] $index]
}

# Input setup and hold at the pin, as write_timing_model defines them
# Setup is the data delay to the register less its clock latency, plus the
# library setup time. Hold is the latency less the data delay, plus the
# library hold time.
proc input_figures {port clock} {
  set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set found {}
  foreach {side name} {max setup min hold} {
    set path_ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    if {![llength $path_ends] || ![[lindex $path_ends 0] is_check]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set report [path_report $path_end]
    set data [expr {[ps [$path_end data_arrival_time]] - [report_value $report launch $port 1]}]
    set driver [report_value $report capture $clock_port 0]
    set latency [expr {[ps [$path_end target_clk_delay]] - $driver}]
    set margin [ps [$path_end margin]]
    if {$side eq "max"} {
      set value [expr {$data - $latency + $margin}]
      set ::capture_driver($clock,min) $driver
    } else {
      set value [expr {$latency - $data + $margin}]
      set ::capture_driver($clock,max) $driver
    }
    lappend found [list $name $value [get_full_name [$path_end pin]]]
  }
  return $found
}

# Clock to output at the pin, latest and earliest
proc output_figures {port clock} {
  set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set found {}
  foreach {side name} {max clock_to_output_max min clock_to_output_min} {
    set path_ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
    if {![llength $path_ends]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set report [path_report $path_end]
    set driver [report_value $report launch $clock_port 0]
    set value [expr {[ps [$path_end data_arrival_time]] - [dict get $report edge] - $driver}]
    set startpoint [get_full_name [[[$path_end path] start_path] pin]]
    lappend found [list $name $value $startpoint]
  }
  return $found
}

# Clock insertion delay from the pin, earliest and latest over the registers
# The clock port's driver delay comes from the input figures of that clock,
# which are taken first.
proc insertion_figures {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 4
  set text [sta::redirect_string_end]
  set section ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set section $from,$to
      continue
    }
    if {$section eq "rise,rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      lappend found [list insertion_min [expr {$low - $::capture_driver($clock,min)}] ""]
      lappend found [list insertion_max [expr {$high - $::capture_driver($clock,max)}] ""]
    }
  }
  if {[llength $found] != 2} {
    error "no rise latency for $clock in report_clock_latency"
  }
  return $found
}

# Write every figure of the compared ports as tab-separated rows
proc write_port_figures {path source corner} {
  set handle [open $path w]
  puts $handle [join {source corner interface clock port figure ps point} "\t"]
  set clocks {}
  foreach {interface clock inputs outputs} $::compared_ports {
    foreach port $inputs {
      foreach row [input_figures $port $clock] {
        lassign $row figure value point
        puts $handle [join [list $source $corner $interface $clock $port $figure [format %.2f $value] $point] "\t"]
      }
    }
    foreach port $outputs {
      foreach row [output_figures $port $clock] {
        lassign $row figure value point
        puts $handle [join [list $source $corner $interface $clock $port $figure [format %.2f $value] $point] "\t"]
      }
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  foreach clock $clocks {
    foreach row [insertion_figures $clock] {
      lassign $row figure value point
      puts $handle [join [list $source $corner clock $clock $clock $figure [format %.2f $value] $point] "\t"]
    }
  }
  close $handle
}
