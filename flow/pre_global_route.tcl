source [file join [file dirname [info script]] corner_rc.tcl]
set_routing_layers -signal Metal2-Metal5
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the repair after global routing runs without its buffering move, which
# strings chains of rebuffer cells on side paths (flow/unchain.tcl); long
# nets are still buffered by repair_design
set ::env(SETUP_MOVE_SEQUENCE) $::env(SETUP_MOVE_SEQUENCE_NO_BUFFER)
