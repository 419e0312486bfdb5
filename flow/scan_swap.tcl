# Every plain flop becomes the scan flop of the same drive. The flops come
# from synthesis as DFFHQN, whose only output QN matches SDFH, so the function
# stays as it was. SDFH has two more pins, which swapMaster refuses, so each
# flop is made anew under its own name and its nets moved over.
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> drive suffix]} {
    utl::error FLW 951 "Flop [$inst getName] is a [$master getName], which has no scan twin."
  }
  set twin [$db findMaster SDFH${drive}${suffix}]
  if {$twin == "NULL"} {
    utl::error FLW 952 "No SDFH${drive}${suffix} for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 953 "Swapped $swapped flops for scan flops."
