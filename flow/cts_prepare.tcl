source [file join [file dirname [info script]] stage_reports.tcl]

# CLOCK WIRES
# Clock nets are routed on M4 to M6, and M5 is the most likely layer for the trunks. The
# platform's clock value is more than twice M5's resistance and would inflate the tree.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The platform bars the clock gate cells from synthesis, and the flow repeats that ban before
# the tree is built. The ten gates then keep their x1 drive for whole gated branches, which
# come out about 60 ps late. The ban is lifted here so that the builder can size them.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off the clock net here and hung on the register
# tree after it is built.
set ::memory_clock_nets {}
foreach memory [memories] {
  foreach name {rclk wclk} {
    set net [get_full_name [get_nets -of_objects [get_pins $memory/$name]]]
    dict set ::memory_clock_nets $memory/$name $net
    disconnect_pin $net $memory/$name
  }
}
puts "cts prepare: [dict size $::memory_clock_nets] memory clock pins taken off the tree"
