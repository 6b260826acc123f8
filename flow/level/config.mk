# Level partition (mrl_level) in ASAP7, for the flow's stages up to placement
export DESIGN_NAME = mrl_level
export DESIGN_NICKNAME = mrl_level
export PLATFORM = asap7

# Libraries: SS corner, three threshold voltages, the SRAMs' typical-only views
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# With a stash of 16 entries, cells, taps and macros came to 9,259 um2 at
# global placement (7,629 of it SRAMs), so 53% needs 17,470 um2 of core. We
# take 17,860 um2 (51.8%) to leave room for the clock tree and hold buffers.
# The top is square when a partition is 17.28 um wider than tall (two
# partitions and a 12 um channel across, two and the 46 um spine band down),
# so the core is 142.56 x 125.28 um: multiples of 0.432 um (8 sites, 9 M5
# tracks) and of 2.16 um (rows and M4 tracks line up at the macros). That
# leaves a 76.1 um channel between the subtable columns. The core is 2.16 um
# inside the die.
export DIE_AREA = 0 0 146.88 129.6
export CORE_AREA = 2.16 2.16 144.72 127.44

# Floorplan hooks
export FOOTPRINT_TCL = $(DESIGN_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_FLOW)/bist_muxes.tcl
export TAPCELL_TCL = $(DESIGN_FLOW)/tapcell.tcl
export PDN_TCL = $(DESIGN_FLOW)/pdn.tcl

# Routing layers: signals on M1 to M6 in the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW)/place.tcl

# Corners: repair sees the slow and the fast corner together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair aims past zero: flat timing reads hold inside a partition a few ps
# worse than the partition alone, and routing costs setup.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Port delays count from the built tree, so timing is repaired after the SDC
# is read again.
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_before.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing and finishing
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(DESIGN_FLOW)/final.tcl
