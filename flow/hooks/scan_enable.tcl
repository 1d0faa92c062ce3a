# Scan enable buffer tree

set block [ord::get_db_block]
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
