set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

switch $::env(FAULT) {
  gate {
    # The FA gate of bank 2 goes, and its registers take the ungated clock.
    set gate NULL
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] == {gen_bank[2].bank.fa_gate.gate}} {
        set gate $inst
      }
    }
    if {$gate == "NULL"} {
      utl::error FLW 990 "No FA gate in bank 2."
    }
    set clock [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] != $gate} {
        $iterm disconnect
        $iterm connect $clock
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
    utl::info FLW 991 "Bypassed gen_bank\[2\].bank.fa_gate.gate."
  }
  root {
    # One register behind the tree is moved onto the clock port's net.
    foreach inst [$block getInsts] {
      set pin [$inst findITerm CLK]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin != "NULL" && [$pin getNet] != $root} {
        $pin disconnect
        $pin connect $root
        utl::info FLW 992 "Moved [string map {\\ {}} [$inst getName]] to the clock root."
        break
      }
    }
  }
}
write_def $::env(FAULT_DEF)
