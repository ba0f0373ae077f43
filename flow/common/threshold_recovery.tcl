# Threshold-voltage recovery on the repaired database: cells go one threshold voltage slower
# (SLVT to LVT, then LVT to RVT) where setup with the coupling terms keeps the floor through every
# pin of the cell. The flavours of a cell share pins and outline, so no wire moves. Clock-tree
# cells, clock gates and hold buffers stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(RECOVERY_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(CROSSTALK_MODEL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RECOVERY_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RECOVERY_SPEF)
}
set block [ord::get_db_block]
set report [open $::env(REPORT) a]
set floor $::env(THRESHOLD_RECOVERY_FLOOR)

proc worst_line { report label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  puts $report $line
  puts $line
  list $setup $hold
}

proc pin_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock { dbinst } {
  foreach iterm [$dbinst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

crosstalk_terms_on
lassign [worst_line $report "before threshold recovery, with coupling"] setup_before hold_before
foreach {from to} {SL L L R} {
  set candidates {}
  foreach dbinst [$block getInsts] {
    set master [[$dbinst getMaster] getName]
    set name [$dbinst getName]
    if { ![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem] || [string match ICG* $master] \
           || [string match hold* $name] || [$dbinst isDoNotTouch] || [on_clock $dbinst] } {
      continue
    }
    set slower [get_lib_cells -quiet */${stem}${to}]
    if { ![llength $slower] || [[ord::get_db] findMaster ${stem}${to}] == "NULL" } {
      continue
    }
    set inst [get_cells -quiet $name]
    set slack [pin_slack $inst]
    if { $slack >= $floor } {
      lappend candidates [list $name $slack $master ${stem}${to}]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slack master slower
    set inst [get_cells $name]
    if { [pin_slack $inst] < $floor } {
      continue
    }
    replace_cell $inst $slower
    if { [pin_slack $inst] < $floor } {
      replace_cell $inst $master
    } else {
      incr swapped
    }
  }
  set line "$from to $to: $swapped of [llength $candidates] cells at $floor ps or more"
  puts $report $line
  puts $line
}
lassign [worst_line $report "after threshold recovery, with coupling"] setup hold
crosstalk_terms_off
lassign [worst_line $report "after threshold recovery"] plain_setup plain_hold
close $report
if { $setup < $::env(THRESHOLD_RECOVERY_LIMIT) } {
  utl::error FLW 950 "threshold recovery left setup with coupling at $setup ps"
}
write_db $::env(ECO_DATABASE)
