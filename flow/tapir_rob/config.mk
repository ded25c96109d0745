# Tapir-ROB top level

export DESIGN_NAME = tapir_rob
export DESIGN_NICKNAME = tapir_rob
export PLATFORM = asap7

# Design
# tapir_bank is a hardened macro here: synthesis keeps it as a black box,
# and the layout steps read its abstract from the bank flow.
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tapir_rob.json"))["files"]))')

# The flow reads the functional constraints with the scan enable left free,
# see flow.sdc. Sign-off reads each mode's own file.
export SDC_FILE = flow/tapir_rob/flow.sdc
export SYNTH_BLACKBOXES = tapir_bank
export SYNTH_CANONICALIZE_TCL = flow/tapir_rob/canonicalize.tcl

BANK_VIEWS ?= build/tapir_bank/views
BANK_LIBS ?= $(BANK_VIEWS)/tapir_bank_slow.lib
export ADDITIONAL_LEFS ?= $(BANK_VIEWS)/tapir_bank.lef

# The bank's SRAM wrappers name the kit's SRAM macros. Their Liberty lets
# synthesis parse those files, though nothing at the top instantiates them.
SRAM_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(BANK_LIBS) $(SRAM_LIBS)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# mapping and repair steps, within the specification's share.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/tapir_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/tapir_bank_fast.lib

# Reports
# The flow's own metrics report took over twenty minutes after the clock
# tree at this size. The project's own reports run after each stage instead.
export SKIP_REPORT_METRICS = 1

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at this size, and synth's own
# fast ABC pass only delays the real mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The AW and W queue holds eight lines of about 575 bits in flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# The outline follows from the bank abstract, see outline.tcl. Rows are
# kept only in the top region, so the channels between banks stay plain.
export PRE_FLOORPLAN_TCL = flow/tapir_rob/outline.tcl
export POST_FLOORPLAN_TCL = flow/tapir_rob/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/tapir_rob/place_banks.tcl
export POST_MACRO_PLACE_TCL = flow/tapir_rob/channels.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/tapir_rob/pdn.tcl
export POST_PDN_TCL = flow/tapir_rob/pins.tcl

# Placement
# The chains are stitched once the cells have a place, the scan enable and
# the chains left free in the flow's constraints so that the shift paths get
# repaired too.
export POST_GLOBAL_PLACE_TCL = flow/tapir_rob/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = flow/tapir_rob/detail_place.tcl
export LAYER_PARASITICS_FILE = flow/tapir_rob/parasitics.tcl

# Repair slew and load with a margin: a wire over an inner bank to an
# outer bank's pins runs 150 to 180 um without a row for a repeater, and
# its extracted load came out above the estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
# The tree builder reaches each bank's clock pin early by the bank's own
# insertion delay, which it reads from the bank's Liberty. The port budgets
# count from the built tree, so the constraints are read again before the
# repair, under a name of our own because the flow has cleared SDC_FILE by
# then.
export TOP_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tapir_rob/cts_post.tcl
# The gated trees' arrivals moved from the estimate once the first top was
# extracted, which left hold 16 ps short at the slow corner with a 10 ps
# margin. With 30 ps, 17,290 endpoints were short after the tree and the
# repair ran out of buffers (RSZ-0060).
export HOLD_SLACK_MARGIN = 15

# Routing
# Top signals use M2 to M7. M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/tapir_rob/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/tapir_rob/global_route.tcl
# Size the drivers of the wires over the inner banks on the global route's
# parasitics, before the detailed route. The repair after global route left
# 23 such drivers over the slew limit once the top was extracted.
export POST_GLOBAL_ROUTE_TCL = flow/tapir_rob/size_long_nets.tcl

# The hold repair after global route takes a margin of its own over the
# global route's estimate; global_route.tcl sets it. It is 15 ps, as the
# clock tree's. At 20 ps the repair found 8,487 endpoints on the eighth
# build and 9,456 on the ninth, against 2,047 at 15 ps on the seventh, and
# worked through them one at a time at 60 to 85 a minute: 2 h 17 min on the
# eighth, and the ninth's was stopped after 1 h 20 min at about half. The
# seventh build, at 15 ps, signed off functional hold at +0.4 ps at FF and
# missed shift-mode hold by 0.16 ps. The finishing step (hold_finish.tcl),
# run after the long-net sizing, buffers the endpoints that the repair
# leaves under the margin (RSZ-0064).
export TOP_GROUTE_HOLD_MARGIN = 15

# The route goes on to the detailed router with whatever overflow the
# repair rounds leave, and the run record gives it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The detailed route ends after 40 passes. On the tenth build it stood at
# 15 markers from its 21st pass to its 45th and at 11 from then on, all of
# one cause that more passes do not clear, while three of its passes after
# the 43rd ran on one thread for 14, 22 and over 47 minutes.
export DETAILED_ROUTE_END_ITERATION = 40

# Final
# The report extracts parasitics and writes the SPEF. The GDS holds the
# bank's own layout, from the bank flow, in each of the eight copies. The
# bank's SRAM views carry no layout, so their cells stay empty.
export PRE_FINAL_REPORT_TCL = flow/tapir_rob/final_report.tcl
export ADDITIONAL_GDS = build/tapir_bank/results/asap7/tapir_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
