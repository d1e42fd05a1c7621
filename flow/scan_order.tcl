source [file join [file dirname [info script]] scan_chains.tcl]

# SCAN ORDER BY CLOCK ARRIVAL
# A shift from one flop into a flop that is clocked later needs hold delay once the difference
# passes what the first flop's clock-to-output gives (about 15 ps at the fast corner after
# uncertainty and margin). Once the tree is built, every chain is stitched again from the same
# strip of flops, in passes: the first pass takes the latest flops and each further pass the next
# SCAN_ORDER_STEP ps of arrival, and each pass weaves along the whole strip, north and south in
# turn. A shift then enters a flop clocked at most one step later than its own, and a step back
# from one pass to the next always goes to an earlier clock.
set block [ord::get_db_block]
set step $::env(SCAN_ORDER_STEP)
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Chain starts, at the scan inputs or behind their port buffers
proc chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

set starts {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  lappend starts [[chain_start $block $chain] getName]
}

# Flops, their clocks and fast arrivals
set flops [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 956 "[$inst getName] is clocked from '$clock', which no chain takes"
  }
  set arrival [rise_arrival "[$inst getName]/CLK" $clock fast]
  if {$arrival eq ""} {
    utl::error FLW 957 "[$inst getName] sees no rising $clock edge at the fast corner"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y $arrival]
}

proc order_by_arrival {items band step} {
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
  set passes [dict create]
  foreach item $items {
    dict lappend passes [expr {int(($latest - [lindex $item 3]) / $step)}] $item
  }
  set ordered {}
  set north 1
  foreach pass [lsort -integer [dict keys $passes]] {
    set woven [weave [dict get $passes $pass] $band]
    if {!$north} {
      set woven [lreverse $woven]
    }
    lappend ordered {*}$woven
    set north [expr {!$north}]
  }
  return [list $ordered [dict size $passes]]
}

set chains {}
set pass_counts {}
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lassign [order_by_arrival [lrange $core_flops $first $last] $band $step] members passes
  lappend chains $members
  lappend pass_counts $passes
}
lassign [order_by_arrival [dict get $flops axi_clk] $band $step] members passes
lappend chains $members
lappend pass_counts $passes

# UNSTITCH
# Buffers that repair put on shift paths alone drive nothing once the scan inputs are off.
set emptied {}
foreach item [concat {*}$chains] {
  set scan_input [[lindex $item 0] findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    $scan_input disconnect
    lappend emptied [$net getName]
  }
}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
  lappend emptied [[$gate_input getNet] getName]
  $gate_input disconnect
}

set removed 0
while {[llength $emptied] > 0} {
  set name [lindex $emptied end]
  set emptied [lrange $emptied 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $starts $name] >= 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend emptied [$input getName]
  }
}

# STITCH
set chain 0
foreach members $chains {
  set previous [$block findNet [lindex $starts $chain]]
  set worst_step 0.0
  set previous_arrival {}
  foreach item $members {
    lassign $item inst x y arrival
    [$inst findITerm SI] connect $previous
    if {$previous_arrival ne {}} {
      set worst_step [expr {max($worst_step, $arrival - $previous_arrival)}]
    }
    set previous_arrival $arrival
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $previous
    }
  }
  [[$block findInst "scan_out_gate_$chain"] findITerm A] connect $previous
  puts [format "scan order: chain %d, %d flops in %d passes, latest shift into a clock %.1f ps later" \
    $chain [llength $members] [lindex $pass_counts $chain] $worst_step]
  incr chain
}
puts "scan order: $removed buffers on shift paths alone removed"
