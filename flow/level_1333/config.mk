# Level partition (mrl_level) at the 1333 MHz grade, in ASAP7. The grade runs
# the scripts of the partition of release 1.1 (flow/level) with these settings.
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
# At RTL freeze the routed partition's cells, taps and SRAMs took 9,421 um2
# (7,629 of it SRAMs), so 53% needs 17,776 um2 of core. The core is 125.28
# um high, a multiple of 2.16 um so that rows and M4 tracks line up at the
# macros, and 142.99 um wide, a multiple of 0.432 um (8 sites, 9 M5 tracks):
# 17,914 um2, 52.6%. That width is what the top's square needs for two
# partitions and a channel of at most 12 um across, once the band has room
# for the top's cells (flow/top/config.mk). The core is 2.16 um inside the
# die, and the channel between the subtable columns is 76.5 um wide.
export DIE_AREA = 0 0 147.312 129.6
export CORE_AREA = 2.16 2.16 145.152 127.44

# Floorplan hooks
export FOOTPRINT_TCL = $(DESIGN_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(dir $(DESIGN_CONFIG))bist_muxes.tcl
export TAPCELL_TCL = $(DESIGN_FLOW)/tapcell.tcl
export PDN_TCL = $(DESIGN_FLOW)/pdn.tcl

# Routing layers: signals on M1 to M6 in the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW)/place.tcl

# Spare cells for metal-only fixes: a cluster of SPARE_CELLS and one tie cell
# at most SPARE_PITCH um from the next
export SPARE_PITCH = 26
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                     INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R

# Corners: repair sees the slow and the fast corner together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair aims past zero: flat timing reads hold inside a partition a few ps
# worse than the partition alone, and routing costs setup.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The ECO on the routed database repairs hold on extracted parasitics to 2 ps
# past that: on the same parasitics the sign-off timer read hold up to 1.1 ps
# below the router's on the partition, and 2.6 ps on a west input of the top.
export ECO_HOLD_SLACK_MARGIN = 12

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
