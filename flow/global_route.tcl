# CAPACITY
# The stock quarter of every layer is kept back for the detailed router, but
# less of the horizontal layers, which carry the bank results west through
# the strip under the macro columns. M6 is the only horizontal layer over the
# macros, where no pin needs room, and keeps back 5%. At the stock value a
# few gcells at the column edges overflowed by a track.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.05

# Reports of an earlier run would be read as this one's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
