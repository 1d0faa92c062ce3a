# Scan enable buffer tree

set block [ord::get_db_block]

# Input buffer of scan_en
# The flow's port buffering (global placement) skips an input held by case
# analysis, and the functional constraints hold scan_en at 0, so the port
# met the scan enable gate, the shift gate enables and the capture clock
# controller's scan_en_held flop with no buffer between (run r2, sign-off's
# electrical check, port_buffers). A buffer beside the port takes every load;
# detailed placement legalizes it.
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
set scan_en_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_en_input_buffer]
set scan_en_buffered [odb::dbNet_create $block scan_en_buffered]
set moved 0
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_en_buffered
    incr moved
  }
}
[$scan_en_buffer findITerm A] connect $scan_en_net
[$scan_en_buffer findITerm Y] connect $scan_en_buffered
set port_box [$scan_en_port getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
$scan_en_buffer setLocation $x $y
$scan_en_buffer setPlacementStatus PLACED
if {$moved == 0} {
  error "scan_enable: scan_en has no loads"
}
puts "scan_enable: scan_en buffered by scan_en_input_buffer, $moved loads"
set scan_enable [$block findNet scan_enable]

# Split sinks into clusters of nearby pins
# Each cut halves the list across the wider side of its bounding box.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $sink]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $ordered $half end] $size]]
}

# Collect the loads
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set sinks [llength $loads]

# Build the tree from the leaves up
# Every mode holds scan_enable constant, so the resizer never buffers it and
# it would stay one net of about 13,000 pins. Leaves drive 24 pins, upper
# levels 16 buffers. The buffers sit at the centre of their loads and are
# legalized by detailed placement.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set level 0
set buffers 0
set group_size 24
while {[llength $loads] > $group_size} {
  set next {}
  set index 0
  foreach group [split_sinks $loads $group_size] {
    set name "scan_enable_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend next [$buffer findITerm A]
    incr index
    incr buffers
  }
  set loads $next
  set group_size 16
  incr level
}
puts "scan_enable: $sinks pins buffered by $buffers buffers in $level levels"
