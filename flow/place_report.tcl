# PLACED DESIGN CHECKS AND TIMING
# Arguments come from the environment: PLACE_STAGE names the database of results/ and
# PLACE_LEGAL is 1 once detailed placement has made the cells legal.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PLACE_STAGE).odb
set block [ord::get_db_block]
set failures {}

proc fail {check text} {
  upvar failures failures
  lappend failures $check
  puts "place check: $check: FAIL: $text"
}

# CONSTRAINTS
# The project's SDC is read here rather than the flow's copy, which has already lost what
# matched nothing. Every warning while reading it is a failure.
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} sdc_message]
set sdc_log [sta::redirect_string_end]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {$sdc_error} {
  fail constraints "read_sdc stopped: $sdc_message"
} elseif {[llength $sdc_warnings] > 0} {
  fail constraints "[llength $sdc_warnings] warnings while reading the SDC"
  foreach line [lrange $sdc_warnings 0 19] {
    puts "  $line"
  }
} else {
  puts "place check: constraints: pass"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set setup_faults [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $setup_log]
if {[llength $setup_faults] > 0} {
  fail endpoints [join $setup_faults "; "]
  puts [join [lrange [split $setup_log "\n"] 0 40] "\n"]
} else {
  puts "place check: endpoints: pass"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "[$inst getName] stands in [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 14} {
  lappend macro_faults "[llength $macros] memories where 14 are expected"
}
if {[llength $macro_faults] > 0} {
  fail macros [join $macro_faults "; "]
} else {
  puts "place check: macros: pass ([llength $macros] placed, inside the core, no overlap)"
}

# SUPPLY
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail supply "$open_supplies supply pins are on no net"
}
# Before legalization the cells' rails miss the followpins, so only the grid, taps and
# memories are checked then.
set grid_scope {}
if {!$::env(PLACE_LEGAL)} {
  set grid_scope -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    fail supply "check_power_grid -net $net: $message"
  } else {
    puts "place check: supply $net: pass"
  }
}

# SCAN ENABLE TREE
proc enable_tree {net depth} {
  set widest [list 0 0 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [enable_tree [$output getNet] [expr {$depth + 1}]] fanout levels buffers
        set widest [list [expr {max([lindex $widest 0], $fanout)}] [expr {max([lindex $widest 1], $levels)}] \
          [expr {[lindex $widest 2] + $buffers + 1}]]
      }
    }
  }
  return [list [expr {max($loads, [lindex $widest 0])}] [expr {max($depth, [lindex $widest 1])}] [lindex $widest 2]]
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0] fanout levels buffers
set enable_limit 64
if {$fanout > $enable_limit} {
  fail scan_enable "a net of the scan_en tree drives $fanout pins (limit $enable_limit)"
} else {
  puts "place check: scan_enable: pass ($buffers buffers in $levels levels, widest net $fanout pins)"
}

# PLACEMENT
if {$::env(PLACE_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    fail placement $message
  } else {
    puts "place check: placement: pass"
  }
} else {
  puts "place check: placement: cells not legalized yet at this stage, macros checked above"
}

# THRESHOLD VOLTAGE MIX
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
puts [format "place cells: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_share]
if {$slvt_share > 32.0} {
  fail threshold_voltage [format "SLVT is %.1f%% of the cells, above 32%%" $slvt_share]
}

# TIMING PER CLOCK
foreach clock {core_clk axi_clk} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1]
  if {[llength $worst] == 0} {
    fail timing "no path in group $clock"
    continue
  }
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts [format "place timing: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $clock [get_property [lindex $worst 0] slack] $tns $failing]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_design_area

# VIEWS FOR SIGN-OFF AND EQUIVALENCE
write_def $::env(LAYOUT_DIR)/placed.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(LAYOUT_DIR)/placed.v

set status [open $::env(LAYOUT_DIR)/$::env(PLACE_STAGE).status w]
if {[llength $failures] > 0} {
  puts $status "fail [lsort -unique $failures]"
  puts "place check: [llength $failures] failures"
} else {
  puts $status pass
}
close $status
