# kudu_dde scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Map each plain flop to its scan twin, in every flavour
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach flavour {L SL} {
    dict set twins ${plain}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
  }
}

# Swap the flops, keeping their names and nets
# SE goes to scan_en. SI takes the flop's own QN until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [dict get $twins $master_name] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped swapped"

# Hand inferred clock gates to scan_en
# Synthesis ties the test enable of the gates it infers low, which would hold their registers still during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates

  # Remove a tie cell that now drives nothing
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $gates joined to scan_en"

# Count what is left unswapped
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "plain flops left: $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

global_connect
save_stage 5_scan
