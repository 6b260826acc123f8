# Top level (mrl_top) at the 1333 MHz grade, in ASAP7. The grade runs the
# scripts of the top of release 1.1 (flow/top) with these settings.
export DESIGN_NAME = mrl_top
export DESIGN_NICKNAME = mrl_top
export PLATFORM = asap7

# Libraries: SS corner, three threshold voltages, the SRAM's typical-only view
# and the partition's abstract
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LEVEL_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)
export ADDITIONAL_GDS = $(LEVEL_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# Corners: repair sees the slow and the fast corner together, each with the
# partition's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LEVEL_LIB_FAST)

# Outline
# The die is the smallest square that holds two partitions across and two
# partitions and the spine band up. The band holds the 42 um SRAMs with 2.16
# um of rows above and below, and has room for the top's cells at 52%: at
# RTL freeze its cells, taps and SRAMs took 7,488 um2 once routed, so the
# band needs 14,400 um2. The plain channel across is what is left, at most
# 12 um. The core is the whole die, since the partitions reach its edges,
# and rows are kept only in the band.
export TOP_CHANNEL = 12.0
export TOP_BAND_CLEARANCE = 2.16
export TOP_BAND_AREA = 14400
TOP_OUTLINE := $(shell python3 $(TOP_FLOW)/outline.py $(LEVEL_LEF) \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/fakeram_256x64.lef \
  --channel $(TOP_CHANNEL) --band-area $(TOP_BAND_AREA) --clearance $(TOP_BAND_CLEARANCE) --core-margin 0)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

# Floorplan
# The band's M5 straps, which the SRAM placement also keeps clear of the
# ends of the SRAMs' M4 supply stripes
export BAND_STRAP_WIDTH = 0.12
export BAND_STRAP_PITCH = 2.16
export BAND_STRAP_OFFSET = 1.08
# Release 1.1's pin positions, so that a router swaps the views and keeps
# its floorplan
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_clip.tcl

# Routing layers: signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_report.tcl

# Spare cells for metal-only fixes: a cluster of SPARE_CELLS and one tie cell
# at most SPARE_PITCH um from the next
export SPARE_PITCH = 26
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                     INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# Repair margins, as in the partition
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The ECO on the routed database repairs hold on extracted parasitics to 3
# ps. Flat timing, whose reference register is a partition's, reads the
# west inputs' setup about 16 ps below the top alone and their hold several
# ps above it, so their hold is padded no further than the top alone needs.
# The sign-off timer read hold up to 2.6 ps below the router's on a west
# input (release 1.1).
export ECO_HOLD_SLACK_MARGIN = 3

# Clock tree
# The partitions' views carry their own tree's delay, which the tree builder
# allows for at their clock pins. SRAM clock pins join the register tree.
export PRE_CTS_TCL = $(COMMON_FLOW)/cts_before.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing and finishing
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
