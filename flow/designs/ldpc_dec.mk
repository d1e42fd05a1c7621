# DESIGN
DESIGN_TOP     = ldpc_dec
DESIGN_JSON    = design.json
SIGNOFF_CONFIG = signoff/ldpc_dec.toml
POWER_SOURCES  = signoff/power_sources.toml
PIN_MAP        = doc/pin_map.rst
BUILD_DIR      = build

# OUTLINE
# The outline is that of release 1.1, which the top's floorplan and routing are built around.
# The floorplan check holds the die and core to FLOORPLAN_OUTLINE exactly.
DIE_AREA          = 0 0 190.080 138.240
CORE_AREA         = 2.160 2.160 187.920 136.080
FLOORPLAN_OUTLINE = 0 0 190.080 138.240 2.160 2.160 187.920 136.080

# MEMORY ROWS
# A group is a back-to-back pair or a single memory. The centre gap stands before the group
# that the index names (-1 for none). An anchor (group index, offset from the core centre in
# um) places one group and spreads the others on either side of it.
MACRO_ROW_NORTH    = {u_sym_bank_0 u_sym_bank_1} {u_msg_bank_0} {u_sym_bank_2 u_sym_bank_3} {u_sym_bank_4 u_sym_bank_5}
MACRO_ROW_SOUTH    = {u_sym_bank_6 u_sym_bank_7} {u_sym_bank_8 u_sym_bank_9} {u_msg_bank_1} {u_sym_bank_10 u_sym_bank_11}
MACRO_CENTRE_NORTH = -1
MACRO_CENTRE_SOUTH = 2
MACRO_ANCHOR_NORTH = none
MACRO_ANCHOR_SOUTH = none

# PLACEMENT
PLACE_DENSITY = 0.46

# MEMORY CLOCK TAPS
# A tap may hang on the leaf net that clocks most of the bank's input registers or on one of the
# four nets above it. From the nearest four, the north row's seven memories came out 3 to 27 ps
# short of the 30 ps lead at FF on the layout of this register block, so a tap may hang one level
# higher, as in the derivative.
MEMORY_CLOCK_LEVELS = 5

# CLOCK GATES
# Release 1.2 leaves the gates' sizes to the repairs.
CLOCK_GATE_SLEW  =
CLOCK_GATE_CELLS =

# ECO ON THE DETAILED ROUTES
# A shift path between two flops of the check unit, on different branches of the tree, lost about
# 9 ps of hold from the global routes to sign-off (-0.65 ps at FF with the 5 ps margin, -0.06 ps
# with 8 ps). A 10 ps margin held it (+5.9 ps) but took the hold cells from 1,811 to 2,189, over
# the limit of 2,120. The check banks lost 13 to 18 ps of clock lead on the same step. The margin
# on the global routes stays 5 ps, and the extracted detailed routes get an ECO: memory taps
# resized towards the lead window, and hold repaired to 3 ps.
ROUTE_ECO_HOLD_MARGIN = 3

# SIGN-OFF
# Sign-off tools run side by side at the make run's JOBS.
SIGNOFF_JOBS = $(JOBS)

# CHECKS
# Hold-repair cells at most release 1.2's target.
HOLD_CELL_LIMIT = 2120

# REPAIR AFTER THE SCAN RESTITCH
# The chains are stitched again on the global routes, which loads each chain flop's output with a
# new scan input and the chain's last flop with the scan-out gate at the south pins. In this layout
# the restitch took setup on the global routes from +17.2 to -41.1 ps, so design rules and setup
# are repaired once more after it.
ROUTE_REPAIR_AFTER_SCAN = 1
