# ROUTED HOLD REPAIR IN SHIFT MODE
# Runs on laypnr, whose repair_routed_timing repairs on extracted parasitics,
# routes the changes and extracts again. Shift-mode hold is repaired after
# the tree on placement estimates (flow/shift_hold.tcl), with the flow's hold
# margin; once routed, the scan-in path from scan_in[0] to the host_clk
# synchronizer that opens chain 0 read -7.0 ps at the slow corner on
# extracted parasitics, with signal wiring from M2 up. Here, in a session of
# its own with the shift constraints only, the routed layout is repaired for
# hold at both corners before fill, and the final report times both modes
# again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# SCAN-IN PATH OF CHAIN 0 KEPT
# scan_in[0] feeds the host_clk flop at the head of chain 0, so in functional
# mode its path is bound by the clk to host_clk max_delay, which this shift
# session cannot see. Three hold buffers that the repair put there took that
# path 39.9 ps past its bound, with 63.5 ps of shift hold left at FF. Its nets
# and repeaters are kept from the repair, and its hold rests on the repair
# after the tree.
set block [ord::get_db_block]
set kept {}
set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {$net != "NULL"} {
  lappend kept $net
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI"} {
      set next NULL
      break
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend kept $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
  }
  set net $next
}
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 984 "The scan_in\[0\] path keeps [llength $kept] nets and repeaters."

repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
foreach object $kept {
  $object setDoNotTouch 0
}
global_connect
write_db $::env(RESULTS_DIR)/5_2_eco.odb
