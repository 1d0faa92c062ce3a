# Timing model of one corner

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set model $::env(VIEWS_LIB)
set started [clock seconds]

proc progress {text} {
  puts "liberty: $::corner: $text ([expr {[clock seconds] - $::started}] s)"
}

proc corner_libraries {path corner} {
  set handle [open $path]
  set found {}
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq $corner} {
      set found [lrange $line 1 end]
    }
  }
  close $handle
  if {![llength $found]} {
    error "no libraries for corner $corner in $path"
  }
  return $found
}

# Read the corner's libraries, the final database and its parasitics
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library [corner_libraries $::env(VIEWS_LIBRARIES) $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
progress "database and parasitics read"

# Split the driving cells off the functional constraints
# write_timing_model keeps a port's driving cell and counts it into every
# arc from that port, the clock port's into every arc of the block. The
# model is therefore written without them, and they are put back for the
# block's own figures.
set drivers {}
set kept {}
set handle [open $::env(VIEWS_SDC)]
while {[gets $handle line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
close $handle
if {![llength $drivers]} {
  error "no driving cells in $::env(VIEWS_SDC)"
}
set model_sdc $work/model_func_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $model_sdc
progress "[llength $drivers] driving cells left out of $model_sdc"

# Write the model
set raw $work/llc_bank_$corner.raw.lib
write_timing_model -library_name llc_bank_$corner -cell_name llc_bank $raw
progress "model written"

# Note the estimate in the model's comment
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
if {![regexp {cell\s*\(\s*"?llc_bank"?\s*\)} $text] || ![regexp {timing_type\s*:\s*setup_rising} $text]} {
  error "the model has no llc_bank cell or no setup arc"
}
set note "llc_bank at $corner, functional mode, from the final database and its extracted parasitics.\
  An estimate: its SRAM arcs come from typical-only SRAM views. It holds no OCV derate."
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
  error "the model has no comment attribute"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
progress "wrote $model, [file size $model] bytes"

# Measure the block as the model was written, without driving cells, with
# and without the derates, which write_timing_model also sets aside
# Read the parasitics again here and after the driving cells are put back.
# The timer keeps each net's reduced model from the model's own timing,
# which had no output loads, and a later load or driving cell does not
# reach it.
source [file dirname [info script]]/port_timing.tcl
source /opt/signoff/sdc.tcl
read_spef $::env(VIEWS_SPEF)
write_port_figures $work/undriven_$corner.tsv undriven $corner
foreach clock {clk pclk tck} {
  set mean_from_pin($clock) [mean_clock_arrival $clock]
}
set derates [lsearch -all -inline $kept "set_timing_derate *"]
if {![llength $derates]} {
  error "no derates in $::env(VIEWS_SDC)"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells */fakeram7_*] {
  set_timing_derate -cell_delay -early 1.0 $cell
  set_timing_derate -cell_delay -late 1.0 $cell
}
write_port_figures $work/underated_$corner.tsv underated $corner
progress "figures without driving cells written"

# Put the derates and driving cells back and measure the block
foreach line [concat $derates $drivers] {
  eval $line
}
read_spef $::env(VIEWS_SPEF)
puts "liberty: $corner: block worst slack setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_port_figures $work/block_$corner.tsv block $corner

# Write the mean clock arrival at the registers, which the port budgets
# count from, from the source with the driving cell as sign-off times it
# and from an ideal edge at the pin
set handle [open $work/clock_$corner.tsv w]
puts $handle [join {corner clock source_ps pin_ps} "\t"]
foreach clock {clk pclk tck} {
  puts $handle [join [list $corner $clock [format %.2f [mean_clock_arrival $clock]] [format %.2f $mean_from_pin($clock)]] "\t"]
}
close $handle
progress "block figures written"
