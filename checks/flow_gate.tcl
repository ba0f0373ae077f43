read_db $::env(DATABASE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

# constraints that match nothing
with_output_to_variable sdc_text { read_sdc $::env(SDC) }
set sdc_text [string trim $sdc_text]
if {$sdc_text ne ""} {
  fault "reading $::env(SDC) gave [llength [split $sdc_text \n]] warnings:\n$sdc_text"
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
  set lines [split $setup_text \n]
  fault "check_setup:\n[join [lrange $lines 0 19] \n][expr {[llength $lines] > 20 ? "\n  ..." : ""}]"
}

# macros placed, inside the core and apart
set core [$block getCoreArea]
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] reaches outside the core"
  }
}
if {$unplaced} {
  fault "$unplaced instances are not placed"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supply pins of every instance
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$supply_pins == 0} {
  fault "no supply pins found"
}
if {[llength $open_pins]} {
  fault "[llength $open_pins] supply pins unconnected, such as [join [lrange $open_pins 0 4] {, }]"
}

puts "[llength [$block getInsts]] instances, [llength $macros] macros, $supply_pins supply pins"
if {$faults} {
  puts "check-flow-gate: FAIL, $faults faults"
  exit 1
}
puts "check-flow-gate: PASS"
