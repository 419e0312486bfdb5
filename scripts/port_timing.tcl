foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design aqe_top
read_spef $::env(SPEF_FILE)

# CONSTRAINTS AT THE PINS
# A timing view counts each port from the clock edge at the block's clock
# pin, with no outside delay or uncertainty, and relates it to each clock
# that captures or launches it. The constraints are read without their port
# delays, uncertainty and path-delay bounds, and the clocks are timed apart.
# Derates, loads, case analysis and false paths stay as written.
set source [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(source|set (core|host)_reference|set_input_delay|set_output_delay|set_max_delay|set_clock_uncertainty)\M} $line]} {
    lappend kept $line
  }
}
close $source
set constraints [file rootname $::env(OUT_FILE)].sdc
set target [open $constraints w]
puts $target [join $kept "\n"]
close $target

# A port held by case analysis has no arcs in the view
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global held
  foreach object $objects {
    dict set held [get_full_name $object] 1
  }
  sdc_set_case_analysis $value $objects
}
set held {}
read_sdc $constraints
set clocks [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
set_propagated_clock $clocks

# PORTS WITH LOADS
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[get_clocks -quiet $name] ne "" || [dict exists $held $name] || $net eq ""
      || [llength [get_pins -quiet -of_objects $net]] == 0} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# PORTS BESIDE AN SRAM
# A port with a timed path to or from an SRAM has figures that may rest on
# the macro's typical-only model.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set beside_macro {}
proc mark_macro_ports {from to side} {
  global beside_macro
  foreach end [find_timing_paths -from $from -to $to -path_delay min_max \
                 -group_path_count 100000 -endpoint_path_count 100] {
    dict set beside_macro [get_full_name [get_property $end $side]] 1
  }
}

# FIGURES BY PORT
# Input setup is the period less the worst setup slack at the pin, hold the
# negated hold slack, both with the derates, since the top derates delays
# and not checks. Output arrivals are nominal, because the top derates the
# view's clock-to-output arcs as it does any cell's: the latest is the
# period less the setup slack, the earliest the hold slack.
set out [open $::env(OUT_FILE) w]
puts $out "port\tcheck\tedge\tclock\tps\testimate"
set count 0
proc port_figures {ports delay_command checks} {
  global out count clocks beside_macro macros
  foreach clock $clocks {
    set_$delay_command 0 -clock $clock $ports
    if {$delay_command eq "input_delay"} {
      mark_macro_ports $ports $macros startpoint
    } else {
      mark_macro_ports $macros $ports endpoint
    }
    set period [get_property $clock period]
    foreach port $ports {
      set name [get_full_name $port]
      set estimate [expr {[dict exists $beside_macro $name] ? "yes" : "no"}]
      foreach edge {rise fall} {
        foreach {check delay} $checks {
          set slack [get_property $port slack_${delay}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e9} {
            continue
          }
          switch $check {
            setup - latest {
              set figure [expr {$period - $slack}]
            }
            hold {
              set figure [expr {-$slack}]
            }
            earliest {
              set figure $slack
            }
          }
          puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name $check $edge [get_name $clock] $figure $estimate]
          incr count
        }
      }
    }
    unset_$delay_command -clock $clock $ports
  }
}
port_figures $inputs input_delay {setup max hold min}
unset_timing_derate
port_figures $outputs output_delay {latest max earliest min}
close $out
puts "port_timing: $count figures, [dict size $beside_macro] ports beside an SRAM"
