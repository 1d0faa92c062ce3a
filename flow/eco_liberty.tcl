# Sequential library copies without the clock gate condition
#
# The kit's ICG arcs from CLK to GCLK carry the condition (ENA) + (!ENA * SE),
# and OpenSTA passes no edge through a gate whose SE the scan shift
# constraints hold at 1, so every gated register went untimed in that mode
# (c4's routed database: no path from scan_in[0] into the first flop of its
# chain, which sign-off reads at -20.4 ps at FF). Sign-off drops the
# condition, and so does an ECO session that sources this file before
# read_liberty.tcl: the sequential libraries of every corner are replaced by
# copies without it in OBJECTS_DIR. The caller defines eco_log.

set eco_liberty $::env(OBJECTS_DIR)/eco_liberty
file mkdir $eco_liberty
set eco_liberty_copies {}
foreach key [list LIB_FILES {*}[lmap corner $::env(CORNERS) { string toupper ${corner}_LIB_FILES }]] {
  if {![info exists ::env($key)]} {
    continue
  }
  set files {}
  foreach path $::env($key) {
    if {[string match *_SEQ_* [file tail $path]]} {
      set copy $eco_liberty/[file tail [regsub {\.gz$} $path {}]]
      if {![dict exists $eco_liberty_copies $copy]} {
        if {[file extension $path] eq ".gz"} {
          set text [exec gzip -dc $path]
        } else {
          set handle [open $path]
          set text [read $handle]
          close $handle
        }
        set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        dict set eco_liberty_copies $copy $count
        eco_log "[file tail $path]: $count clock gate conditions dropped"
      }
      set path $copy
    }
    lappend files $path
  }
  set ::env($key) $files
}
if {![llength [dict keys $eco_liberty_copies]] || [tcl::mathop::+ {*}[dict values $eco_liberty_copies]] == 0} {
  error "eco: no clock gate condition found in the sequential libraries"
}
