# CAPACITY
# The global routes leave 10% of every layer to the detailed router, against
# the platform's quarter, and 5% of M6, the only horizontal layer over the
# macros, where no pin needs room. Usage is about 30% over the die, but at the
# quarter, and still at 15%, a few gcells overflowed by a track or two at the
# mouths of the channels, under the macro columns and at the notch's corner.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M6 0.05

# Reports of an earlier run would be read as this one's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
