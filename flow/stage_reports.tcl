# TIMING AND CLOCK REPORTS OF A STAGE
# Lines start with the stage name, so that one grep of the logs gives the run's figures.

proc scene_slacks {stage} {
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
      }
      puts [format "%s timing: %-4s %-5s WNS %7.1f ps  TNS %9.1f ps  %d failing endpoints" \
        $stage $scene $check $worst $tns $failing]
    }
  }
}

# Late arrival of the rising clock edge at a pin, in ps, or an empty string if the pin sees
# no rising edge of the clock.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    return $late
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The registers that drive a memory's inputs sit in its bank wrapper.
proc bank_input_clock_pins {memory} {
  set bank [string range $memory 0 [expr {[string last . $memory] - 1}]]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^[string map {. \\.} $bank]\\.(read|write)_(address|data|enable)_q" [$inst getName]]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc memories {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Mean rising-edge arrival at the clock pins of a clock's registers, memories left out, in ps.
proc register_insertion {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    set arrival [rise_arrival [get_full_name $pin] $clock $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "register_insertion: no register of $clock sees a rising edge at $scene"
  }
  return [mean $arrivals]
}

proc clock_report {stage} {
  foreach scene {slow fast} {
    # Insertion of each clock and the offset between the two
    set core_insertion [register_insertion core_clk $scene]
    set axi_insertion [register_insertion axi_clk $scene]
    puts [format "%s clock insertion: %s core_clk %.1f ps, axi_clk %.1f ps, offset %.1f ps" $stage $scene \
      $core_insertion $axi_insertion [expr {$axi_insertion - $core_insertion}]]

    foreach clock {core_clk axi_clk} {
      with_output_to_variable latency [list report_clock_latency -clocks $clock -scenes $scene -digits 1]
      with_output_to_variable setup_skew [list report_clock_skew -setup -clocks $clock -scenes $scene -digits 1]
      with_output_to_variable hold_skew [list report_clock_skew -hold -clocks $clock -scenes $scene -digits 1]
      puts "$stage clock: $clock $scene"
      puts [string trim $latency]
      puts [string trim $setup_skew]
      puts [string trim $hold_skew]
    }

    # Memory pins against their bank-side input registers
    set leads {}
    set arrivals {}
    foreach memory [memories] {
      set registers [lmap pin [bank_input_clock_pins $memory] {rise_arrival $pin core_clk $scene}]
      set registers [lsearch -all -inline -not -exact $registers ""]
      set pin_arrival [rise_arrival $memory/rclk core_clk $scene]
      if {$pin_arrival eq "" || [llength $registers] == 0} {
        puts "$stage memory clock: $memory $scene no rising core_clk edge at the pin"
        continue
      }
      lappend arrivals $pin_arrival
      lappend leads [expr {[mean $registers] - $pin_arrival}]
      puts [format "%s memory clock: %-22s %s pin %6.1f ps, input registers %6.1f ps (%.1f to %.1f), lead %5.1f ps" \
        $stage $memory $scene $pin_arrival [mean $registers] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [lindex $leads end]]
    }
    if {[llength $leads] > 0} {
      puts [format "%s memory clock: %s pins %.1f to %.1f ps, lead %.1f to %.1f ps" $stage $scene \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }
}

proc cell_count {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc threshold_mix {stage} {
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  puts [format "%s cells: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
}

# HOLD REPAIR
# The paths between the two clocks are repaired to CROSSING_HOLD_MARGIN more slack than the rest,
# in both directions, so that the top may leave that offset between the clock pins. The extra
# uncertainty is taken off again before anything is written. The library's hold cells are free
# for this repair only, because other repairs would take them for ordinary buffers, and the
# ordinary buffers are barred during it: the repair takes the smallest cell that closes a
# step, and with BUFx2 at hand it strung several where one HB3 or HB4 does. A repair may give
# the crossing margin itself, 0 for none, and options of its own for the repair.
proc repair_hold {stage margin {crossing_margin ""} args} {
  if {$crossing_margin eq ""} {
    set crossing_margin $::env(CROSSING_HOLD_MARGIN)
  }
  set crossing [expr {$::env(HOLD_UNCERTAINTY) + $crossing_margin}]
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $crossing
  }
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  set buffers [get_lib_cells -filter "dont_use == 0" BUF*]
  set_dont_use $buffers
  unset_dont_use $hold_cells
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin $margin -verbose {*}$args
  set_dont_use $hold_cells
  unset_dont_use $buffers
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $::env(HOLD_UNCERTAINTY)
  }
  puts "$stage hold repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
}

# Worst slacks between the two clocks, which bound the offset that the top may leave between
# the clock pins.
proc crossing_slacks {stage} {
  foreach scene {slow fast} {
    foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
      set line [format "%s crossing: %-4s %-8s to %-8s" $stage $scene $launch $capture]
      foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay $delay -scenes $scene -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq {}} {
          append line [format "  %s    none   " $check]
        } else {
          append line [format "  %s %7.1f ps" $check $worst]
        }
      }
      puts $line
    }
  }
}

# Lead of a memory's clock pin over the mean of its bank-side input registers, in ps.
proc memory_lead {memory scene} {
  set registers [lmap pin [bank_input_clock_pins $memory] {rise_arrival $pin core_clk $scene}]
  set registers [lsearch -all -inline -not -exact $registers ""]
  set pin_arrival [rise_arrival $memory/rclk core_clk $scene]
  if {$pin_arrival eq "" || [llength $registers] == 0} {
    error "memory_lead: $memory has no rising core_clk edge at $scene"
  }
  expr {[mean $registers] - $pin_arrival}
}
