set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the time unit (ps).
read_liberty -cache $out/liberty_cache {*}$::env(SYNTH_LIBS)

# CELL CHOICE
# The layout flow bars these cells, so synthesis must not use them either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Every flop must have a scan twin, because scan swaps DFFHQN for SDFH after the floorplan.
# DFFHQx4 has none, and falling-edge, set-reset and latch cells have no place in this design.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Flops stay LVT, like the clock tree that drives them.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# DESIGN RULES
set_design_rules -same_polarity
set_reset_inputs {core_rst_n axi_rst_n}

# Registers keep their names, and constant or equal ones stay, so that sign-off can follow
# the netlist register by register against the RTL.
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATING
# Registers that share a load enable get a clock gate in place of their hold multiplexers. A set
# of fewer than eight bits keeps its multiplexers: there a gate saves less area than it takes,
# and each gate is one more sink for the clock tree. The gates are LVT, as the tree is. Their
# test enable comes out tied low and is joined to scan_en after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

set vt_count [dict create L 0 R 0 SL 0]
set cell_total 0
foreach cell [get_cells *] {
    incr cell_total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr vt_count $flavor
    }
}
set report [open $out/vt_mix.txt w]
foreach {flavor name} {L LVT R RVT SL SLVT} {
    set count [dict get $vt_count $flavor]
    puts $report [format "%-5s %7d %5.1f%%" $name $count [expr {100.0 * $count / max($cell_total, 1)}]]
}
puts $report [format "%-5s %7d" all $cell_total]
close $report

foreach clock [get_clocks *] {
    report_checks -to $clock > $out/path_[get_name $clock].txt
}

# NETLIST
write_netlist $out/$top.v
