# setup and hold at both corners, to the log and to REPORTS_DIR/STAGE_timing.txt
proc write_timing_summary {stage} {
  set stream [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      set line [format "%-5s %-4s wns %8.3f ns  tns %10.3f ns" $check $corner $wns $tns]
      puts $stream $line
      puts "$stage $line"
    }
  }
  close $stream
}
