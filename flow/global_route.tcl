# CAPACITY
# The global routes leave 10% of every layer to the detailed router, against
# the platform's quarter, and none of M6, the only horizontal layer over the
# macros, where no pin needs room. Usage is about 30% over the die, but at the
# quarter, and still at 15%, a few gcells overflowed by a track or two at the
# mouths of the channels, under the macro columns and at the notch's corner.
# With 5% and with 2% on M6, the repair after global routing left the
# layout of release 1.3 one M6 track over at two edges above the pin edge of
# bank 3's first pointer macro, where the two columns of banks 2 and 3 stand
# back to back and M6 alone crosses them (run record 019).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M6 0.0
# M2 and M4, the horizontal layers under M6, leave 7%. With signal wiring
# from M2 up, a gcell edge under the notch's inner corner was left one
# horizontal track over the 10% reserve on both grids tried, with free
# tracks left; vertical layers had room there.
set_global_routing_layer_adjustment M2 0.07
set_global_routing_layer_adjustment M4 0.07

# Reports of an earlier run would be read as this one's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
