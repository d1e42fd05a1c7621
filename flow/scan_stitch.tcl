# SCAN CHAINS BY LOCATION
set db [ord::get_db]
set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]

source [file join [file dirname [info script]] scan_chains.tcl]

set flops [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 951 "[$inst getName] is stitched already"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 952 "[$inst getName] is clocked from '$clock', which no chain takes"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ORDER
# A chain takes a vertical strip, runs north up its west half and back south down its east
# half, and weaves across each half in bands of four rows, so it starts and ends near the
# scan pins on the south edge.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc order_strip {items band} {
  set by_x [lsort -integer -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set up [weave [lrange $by_x 0 [expr {$half - 1}]] $band]
  set down [lreverse [weave [lrange $by_x $half end] $band]]
  return [concat $up $down]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [order_strip [lrange $core_flops $first $last] $band]
}
lappend chains [order_strip [dict get $flops axi_clk] $band]

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 953 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flavour [dict get {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$flavour]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set scan_enable [port_net $block scan_en]

set chain 0
foreach members $chains {
  if {[llength $members] == 0} {
    utl::error FLW 954 "scan chain $chain is empty"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach item $members {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. Its tie cell goes, and the last flop drives the port through
  # an AND with scan_en, so the port stays low in functional mode as in the RTL instead of
  # showing the last flop, which has no reset. A buffer after the AND drives the port, as at
  # every other output.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_term connect $out_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set pin_box [$out_term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - 1000))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain, [llength $members] flops"
  incr chain
}
global_connect
