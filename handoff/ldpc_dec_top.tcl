# BLOCK VIEWS
# Sourced by the top's flow after read_lef of the technology and after define_corners, with
# the top's corners named slow and fast, and before the top's netlist is linked. The views lie
# beside this script.
set ldpc_dec_views [file dirname [file normalize [info script]]]
read_lef $ldpc_dec_views/ldpc_dec.lef
read_liberty -corner slow $ldpc_dec_views/ldpc_dec_slow.lib
read_liberty -corner fast $ldpc_dec_views/ldpc_dec_fast.lib

# PLACEMENT
# The reserved M7 tracks lie at x = 0.016 + 0.192 m um from the block origin. The block keeps
# its orientation so that the soft input faces west and the reserve stays on the top's track
# grid, and its origin goes on a multiple of the reserve pitch.
set ldpc_dec_orient R0
set ldpc_dec_x_step 0.192
set ldpc_dec_y_step 0.270
set ldpc_dec_halo 1.08

# CLOCKS
# core_clk and axi_clk come from one source, with every rising edge of axi_clk on a rising
# edge of core_clk. The timing models carry the block's own insertion delays; the top aligns
# the two clock pins within the offset that the block's integration notes give.

# SUPPLY
# VDD and VSS have pins only at the north and south ends of the block's M7 straps. The top's
# own M7 straps continue them on the same tracks, and no top shape touches a strap elsewhere.
# Global connections need a linked design: call ldpc_dec_connect_supply after link_design.
proc ldpc_dec_connect_supply {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
}

# IR BUDGET
# The block's static drop from its strap ends to its cells is held to 1.5% of 0.7 V on either
# rail. The drop of the top's grid up to the strap ends adds to it, within the rest of the 3%.
set ldpc_dec_ir_budget_mv 10.5
