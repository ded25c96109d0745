# Tapir-ROB bank partition

export DESIGN_NAME = tapir_bank
export DESIGN_NICKNAME = tapir_bank
export PLATFORM = asap7

# Design
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tapir_bank.json"))["files"]))')
export SDC_FILE = flow/tapir_bank/flow.sdc

BANK_MACROS = fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# repair steps, within the specification's share.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Units keep their names, for the cell count by unit and for reading paths.
# No logic moves across a unit boundary, so the netlist matches the RTL
# unit by unit. The stock adder map (FAx1, HAxp5) is slow at this size, and
# synth's own fast ABC pass only delays the real mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Floorplan
# The outline is derived in the run record "Bank outline from the first
# synthesis". The core is inset by 2.16 um at the bottom, a multiple of both
# the row height (0.27) and the M4 pitch (0.048), so that a macro flush with
# the core edge has its pins on M4 tracks. Both sides of the die are an odd
# number of half pitches (0.024 um), so the M4 and M5 tracks of a mirrored
# copy fall on the same grid as the original's.
export DIE_AREA = 0 0 130.344 80.184
export CORE_AREA = 1.08 2.16 129.222 78.03
export POST_FLOORPLAN_TCL = flow/tapir_bank/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/tapir_bank/pdn.tcl
export POST_PDN_TCL = flow/tapir_bank/pins.tcl

# Placement
# The placer's own congestion estimate stays at 16% overflowed tiles from
# its first routability pass to its last, because the ideal clock and the
# still unbuffered scan enable reach thousands of pins, and every pass goes
# back to its snapshot. A trial global route of the placed bank has no
# overflow, so the routability passes are left out.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/tapir_bank/scan_chains.tcl
export PRE_RESIZE_TCL = flow/tapir_bank/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/tapir_bank/detail_place.tcl
export LAYER_PARASITICS_FILE = flow/tapir_bank/parasitics.tcl

# Timing repair
# The first routed bank missed setup at sign-off by 13.6 ps on input
# paths that the flow's repair had left at +2 ps, so repair aims 20 ps
# beyond the limit.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
# The area recovery after detailed placement keeps the same setup margin.
# The flow clears its own margin variables before that stage.
export BANK_RECOVER_MARGIN = $(SETUP_SLACK_MARGIN)
# The bank routed without a slew margin missed the 0.32 ns limit at sign-off
# by 23 ps at 15 pins (the scan-out port buffer on its 50 fF load, and the
# scan-enable pins of u_age), since the extracted wires are heavier than the
# flow's estimate. Design repair keeps the top's margins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# The SRAM clock pins come off the tree builder's macro tree and go onto
# the register tree. The port budgets count from the built tree, so the
# constraints are read again before the repair, under a name of our own
# because the flow has cleared SDC_FILE by then.
export BANK_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tapir_bank/cts_pre.tcl
export POST_CTS_TCL = flow/tapir_bank/cts_post.tcl

# Routing and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
# The SRAM views carry no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
