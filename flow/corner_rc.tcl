# the platform's wire parasitics scaled at the slow and fast corners, as the
# sign-off extracts them (capacitance times 1.12 and 0.88), so that repair
# sees the delays that sign-off will; a typical corner, where one is loaded
# (the ECO's repair session), gets them unscaled
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $stream] \n]
close $stream

set scales {slow 1.12 fast 0.88}
if {[sta::find_scene typ] ne "NULL"} {
  lappend scales typ 1.0
}
foreach {corner scale} $scales {
  foreach line $lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*?)\s*$} $line -> command arguments]} {
      set index [lsearch $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
      }
      $command {*}$arguments -corner $corner
    }
  }
}
