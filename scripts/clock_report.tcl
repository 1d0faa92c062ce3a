# Clock insertion and skew measurement

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set result_path $::env(CLOCK_REPORT_RESULT)
set started [clock seconds]
set records {}

# Keep one tab-separated record
proc record {args} {
  lappend ::records [join $args "\t"]
}

proc progress {text} {
  puts "clock_report: $::mode $::corner: $text ([expr {[clock seconds] - $::started}] s)"
}

# Parse report_arrival for one pin
# The result maps each clock to the latest arrival of each edge at the pin,
# keyed by the pin edge and the source edge (rise ^ or fall v).
proc pin_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_min rise_max fall_min fall_max]} {
      continue
    }
    if {$rise_max ne "---"} {
      dict set found $clock rise $source $rise_max
    }
    if {$fall_max ne "---"} {
      dict set found $clock fall $source $fall_max
    }
  }
  return $found
}

# Insertion delay of each clock at a pin, on the edge the cell acts on
# A pin behind an inverter sees its active edge from the source's fall, so
# the fall's time in the waveform is taken off.
proc pin_latencies {pin edge} {
  set latencies {}
  dict for {clock edges} [pin_arrivals $pin] {
    if {![dict exists $edges $edge]} {
      continue
    }
    set sources [dict get $edges $edge]
    set same [expr {$edge eq "rise" ? "^" : "v"}]
    set source [expr {[dict exists $sources $same] ? $same : [lindex [dict keys $sources] 0]}]
    set offset [expr {$source eq "^" ? [dict get $::waveforms $clock rise] : [dict get $::waveforms $clock fall]}]
    dict set latencies $clock [expr {[dict get $sources $source] - $offset}]
  }
  return $latencies
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc annotate {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

set failed [catch {
  set spef $::env(CLOCK_REPORT_SPEF)

  # Read the corner's libraries and the database
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_REPORT_ODB)
  record info database $::env(CLOCK_REPORT_ODB)
  progress "database read"

  # Annotate the parasitics
  # Without a SPEF the clock wires are estimated on M5, as the flow's clock
  # tree hook does, because the platform's clock wire figure is for M1.
  if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    record info parasitics "estimated from placement"
  } else {
    record info parasitics $spef
  }
  annotate $spef
  progress "parasitics annotated"

  # Read the mode's constraints with the tree built
  set ::clock_tree_built 1
  read_sdc flow/sdc/$mode.sdc
  set_propagated_clock [all_clocks]

  # Open the clock gates that the mode holds open
  # OpenSTA passes no rising edge through an ICG whose SE is held high, which
  # leaves the registers behind it with no insertion delay. SE is held low
  # in this session alone, which keeps the gate's clock arc as it was.
  set held_open {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held_open $enable
    }
  }
  if {[llength $held_open]} {
    set_case_analysis 0 $held_open
  }
  record info held_open [llength $held_open]

  # Annotate again, because the SDC's loads come after the first annotation
  annotate $spef
  progress "constraints read"

  # Read each clock's waveform
  sta::redirect_string_begin
  report_clock_properties
  set text [sta::redirect_string_end]
  set waveforms {}
  foreach line [split $text "\n"] {
    if {[llength $line] == 4 && [string is double [lindex $line 1]]} {
      lassign $line name period rise fall
      dict set waveforms $name [dict create period $period rise $rise fall $fall]
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $waveforms [get_name $clock]]} {
      error "no waveform for clock [get_name $clock] in report_clock_properties"
    }
  }

  # Split the clock pins into registers and macros
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram7_* $cell]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }

  # Measure every register clock pin
  # ASAP7 falling-edge flops and low-transparent latches act on the pin's fall.
  set latency_of {}
  set pin_of_instance {}
  set unclocked 0
  foreach pin $register_pins {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    set latencies [pin_latencies $pin $edge]
    if {![dict size $latencies]} {
      incr unclocked
      continue
    }
    set name [get_full_name $pin]
    dict set latency_of $name $latencies
    dict set pin_of_instance [get_full_name $instance] $name
    dict set slew_of $name [pin_slew $pin]
  }
  record info registers [llength $register_pins]
  record info unclocked $unclocked
  progress "[llength $register_pins] register clock pins measured, $unclocked with no clock"

  # Gather each clock's registers
  set members {}
  foreach name [dict keys $latency_of] {
    dict for {clock latency} [dict get $latency_of $name] {
      dict lappend members $clock $name
    }
  }

  # Read the timer's own skew of each clock
  # report_clock_skew fails with -clocks in this OpenSTA build, so every
  # clock is reported at once and the report is split at its headings.
  sta::redirect_string_begin
  report_clock_skew -setup -digits 3
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set tool_skews {}
  set clock_name ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} {
      continue
    }
    if {$clock_name ne "" && [regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> skew]} {
      dict set tool_skews $clock_name $skew
    }
  }

  # Summarize each clock
  set means {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set names [expr {[dict exists $members $clock_name] ? [dict get $members $clock_name] : {}}]
    set tool_skew [expr {[dict exists $tool_skews $clock_name] ? [dict get $tool_skews $clock_name] : ""}]
    if {![llength $names]} {
      record clock $clock_name 0 "" "" "" "" $tool_skew "" "" "" ""
      continue
    }
    set total 0.0
    set low 1e30
    set high -1e30
    set worst_slew -1e30
    foreach name $names {
      set latency [dict get $latency_of $name $clock_name]
      set total [expr {$total + $latency}]
      if {$latency < $low} {
        set low $latency
        set low_pin $name
      }
      if {$latency > $high} {
        set high $latency
        set high_pin $name
      }
      if {[dict get $slew_of $name] > $worst_slew} {
        set worst_slew [dict get $slew_of $name]
        set slew_pin $name
      }
    }
    set mean [expr {$total / [llength $names]}]
    dict set means $clock_name $mean
    record clock $clock_name [llength $names] \
      [format %.2f $low] [format %.2f $high] [format %.2f $mean] [format %.2f [expr {$high - $low}]] \
      $tool_skew [format %.2f $worst_slew] $slew_pin $low_pin $high_pin
  }

  # Measure the SRAM clock pins against their clock's registers
  foreach pin $macro_pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set latencies [pin_latencies $pin rise]
    set slew [format %.2f [pin_slew $pin]]
    if {![dict size $latencies]} {
      record macro $instance "" "" "" $slew
    }
    dict for {clock latency} $latencies {
      set lead ""
      if {[dict exists $means $clock]} {
        set lead [format %.2f [expr {[dict get $means $clock] - $latency}]]
      }
      record macro $instance $clock [format %.2f $latency] $lead $slew
    }
  }
  progress "[llength $macro_pins] macro clock pins measured"

  # Find the port registers
  # A register counts when its data pin is reached from an input, or its
  # output reaches an output, through combinational arcs that the mode's
  # case analysis leaves enabled. Clock ports and resets are left out.
  set left_out $::env(CLOCK_REPORT_RESETS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend left_out [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $left_out} {
      lappend inputs $port
    }
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    # Skip a data pin that the mode's constants leave with no timing check
    if {[dict exists $data_pins [get_full_name $pin]] && [get_property $pin slack_max] < 1e29} {
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $pin_of_instance $instance]} {
        dict set port_registers [dict get $pin_of_instance $instance] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $latency_of [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }

  # Compare each port register with its clock's mean
  set deviations {}
  foreach name [dict keys $port_registers] {
    dict for {clock latency} [dict get $latency_of $name] {
      dict lappend deviations $clock [list [expr {$latency - [dict get $means $clock]}] $name]
    }
  }
  dict for {clock entries} $deviations {
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
    lassign $worst size deviation name
    record port $clock [llength $entries] [format %.2f $deviation] $name
  }
  progress "[dict size $port_registers] port registers"

  # Measure scan_en at the shift gate flops and the scan enable pins
  if {$mode eq "scan_shift"} {
    set groups [dict create \
      shift_gate [get_pins -of_objects [get_cells *_clock.shift_enable*] -filter "direction == input && name == D"] \
      enable_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*"] -filter "name == SE"]]
    set reached [dict create]
    foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs enabled] {
      dict set reached [get_full_name $pin] 1
    }
    dict for {group pins} $groups {
      set count 0
      set early 1e30
      set late -1e30
      set setup 1e30
      set hold 1e30
      foreach pin $pins {
        if {![dict exists $reached [get_full_name $pin]]} {
          continue
        }
        incr count
        set early [expr {min($early, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set late [expr {max($late, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
      record scan_enable $group $count [format %.2f $early] [format %.2f $late] [format %.2f $setup] [format %.2f $hold]
    }
    progress "scan_en arrivals measured"
  }
} message]

if {$failed} {
  record error [string map {"\n" " " "\t" " "} $message]
  puts "clock_report: $mode $corner: error: $message"
} else {
  record done [expr {[clock seconds] - $started}]
}
set handle [open $result_path w]
puts $handle [join $records "\n"]
close $handle
exit $failed
