source [file join [file dirname [info script]] corner_rc.tcl]
set_routing_layers -signal Metal2-Metal5
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
