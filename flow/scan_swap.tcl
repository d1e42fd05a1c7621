# SCAN FLOP SWAP
# Each DFFHQN flop becomes the SDFH of the same drive and threshold voltage. Both have only
# QN, so the functional polarity holds and the chains invert from flop to flop.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 941 "scan_en drives nothing"
}

set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    lappend without_twin "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    lappend without_twin "[$inst getName] ($master_name)"
    continue
  }

  # The twin has SI and SE besides CLK, D and QN, so the cell is built anew under its name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if {[llength $without_twin] > 0} {
  puts "scan swap: [llength $without_twin] flops have no scan twin and stay out of the chains:"
  foreach line [lrange $without_twin 0 49] {
    puts "  $line"
  }
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of every gate that it infers low. Shift must reach every flop,
# so each gate's test enable is driven by scan_en, as the gates of the RTL are.
set joined 0
set untied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} {
    continue
  }
  if {$old ne "NULL"} {
    $test_enable disconnect
    lappend untied [$old getName]
  }
  $test_enable connect $scan_enable
  incr joined
}

# The floorplan gave each of those pins a tie cell of its own, which now drives nothing.
set ties_removed 0
foreach name [lsort -unique $untied] {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "scan swap: $joined clock gate test enables joined to scan_en, $ties_removed tie cells removed"

set gates_off_scan 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    incr gates_off_scan
  }
}
if {$gates_off_scan > 0} {
  utl::error FLW 942 "$gates_off_scan clock gates have a test enable other than scan_en"
}
