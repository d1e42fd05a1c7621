# DESIGN
DESIGN_TOP     = ldpc_dec_dual
DESIGN_JSON    = design_dual.json
SIGNOFF_CONFIG = signoff/ldpc_dec_dual.toml
POWER_SOURCES  = signoff/ldpc_dec_dual_power_sources.toml
PIN_MAP        = doc/pin_map_dual.rst
BUILD_DIR      = build/dual

# OUTLINE
# Cells and memories of the two-unit synthesis over 50% of the core, 1.4:1 on the site grid.
# The floorplan check holds the die and core to FLOORPLAN_OUTLINE exactly.
DIE_AREA          = 0 0 233.280 164.160
CORE_AREA         = 2.160 2.160 231.120 162.000
FLOORPLAN_OUTLINE = 0 0 233.280 164.160 2.160 2.160 231.120 162.000

# MEMORY ROWS
# Each unit reads every symbol bank and only its own check bank, so check bank 0 is centred in
# the north row over CNU0. Check bank 1 starts 15 um east of the core centre, so that the gap
# for the control pins lies at the centre of the south row beside it.
MACRO_ROW_NORTH    = {u_sym_bank_0 u_sym_bank_1} {u_sym_bank_2 u_sym_bank_3} {u_msg_bank_0} {u_sym_bank_4 u_sym_bank_5}
MACRO_ROW_SOUTH    = {u_sym_bank_6 u_sym_bank_7} {u_sym_bank_8 u_sym_bank_9} {u_msg_bank_1} {u_sym_bank_10 u_sym_bank_11}
MACRO_CENTRE_NORTH = -1
MACRO_CENTRE_SOUTH = -1
MACRO_ANCHOR_NORTH = 2 -4.18
MACRO_ANCHOR_SOUTH = 2 15.0

# PLACEMENT
PLACE_DENSITY = 0.56

# MEMORY CLOCK TAPS
# The tree is a level deeper than in ldpc_dec, and three memories came out 4 to 7 ps short of
# the 30 ps lead at FF from the four nets nearest their registers' leaf, so a tap may hang one
# level higher.
MEMORY_CLOCK_LEVELS = 5

# CLOCK GATES
# A gate gets the smallest LVT cell that holds its output slew to 40 ps at SS, as the tree's
# own buffers do, and keeps it through the repairs.
CLOCK_GATE_SLEW  = 40
CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# SIGN-OFF
# At about 120,000 placed cells the sign-off tools need most of the memory, so four run at once.
SIGNOFF_JOBS = 4

# CHECKS
# Hold-repair cells scaled from release 1.2's 1,632 by the registers (21,057 against 12,283).
HOLD_CELL_LIMIT = 2800

# LAYOUT THREADS
# The derivative's layouts were taken at eight threads. A layout repeats exactly only at the same
# thread count, so the count is pinned here; ldpc_dec keeps the four of its releases.
LAYOUT_THREADS = 8

# REPAIR AFTER THE SCAN RESTITCH
# The chains are stitched again on the global routes, which loads each chain flop's output with a
# new scan input and the chain's last flop with the scan-out gate at the south pins. In the
# derivative this took setup on the global routes from +23.1 to -15.6 ps, and left the last flop of
# chain 6 with 366 ps of slew against the limit of 320 ps, so design rules and setup are repaired
# once more after the restitch.
ROUTE_REPAIR_AFTER_SCAN = 1
