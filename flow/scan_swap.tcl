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
