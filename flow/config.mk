# Haro-HMU flow settings

# Paths come from flow/flow.mk as HMU_ROOT, HMU_BUILD and HMU_RTL
# flow/flow.mk reruns a stage only when its own sections below change, so keep each setting in the section of its stage.
export DESIGN_NAME = haro_hmu
export DESIGN_NICKNAME = haro_hmu
export PLATFORM = sky130hd
export PLATFORM_DIR = $(HMU_BUILD)/platform
export OPENROAD_EXE = $(shell command -v openroad)
export OPENSTA_EXE = $(shell command -v sta)
export YOSYS_EXE = $(shell command -v yosys)

# Design
export VERILOG_FILES = $(HMU_RTL)
export SDC_FILE = $(HMU_ROOT)/constraints/haro_hmu.sdc
export HMU_MODE = merged

# SRAM views with the slew limit removed and antenna areas added
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(HMU_BUILD)/views/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(HMU_BUILD)/views/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(HMU_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
export HMU_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_2
export HMU_CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export HMU_UTILIZATION = 46
# Outline fixed at RTL freeze, from the synthesized area of b20a86c at 46%
export HMU_DIE_SIZE = 2774.26 1732.64
export HMU_ASPECT = 1.6
export HMU_CORE_MARGIN = 5
export HMU_MACRO_CHANNEL = 20
export PRE_FLOORPLAN_TCL = $(HMU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HMU_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HMU_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(HMU_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(HMU_ROOT)/flow/pdn.tcl

# Placement
export HMU_SCAN_CHAINS_PIX = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HMU_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HMU_ROOT)/flow/global_place_post.tcl
export PRE_IO_PLACEMENT_TCL = $(HMU_ROOT)/flow/pins.tcl
export POST_DETAIL_PLACE_TCL = $(HMU_ROOT)/flow/supplies.tcl
# Spread the logic over the band between the SRAM rows, where it sits near 20% on average
export PLACE_DENSITY = 0.30
export GPL_TIMING_DRIVEN = 1
# Keep routability-driven placement off. It spent 15 minutes on a congestion estimate near 1.1 here, where global routing found one overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_LAST_GASP = 1
# Repair slew and capacitance to 80% of each limit before routing
# Extracted parasitics ran up to 10% over the placement and global-route estimates on long nets, and an SRAM output ended 3% over its limit in R06.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Clock tree
export PRE_CTS_TCL = $(HMU_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(HMU_ROOT)/flow/cts_repair.tcl
# Build without dummy loads, since the skew repair delays whole leaves and a dummy load on a leaf net hid its early registers in R06
# Leaves are clkbuf_16 clusters of up to 40 registers within 150 um, bounded by 6% of the buffer's capacitance limit, where
# the default 1% gave about ten registers a leaf (R18: 620 leaves, 8.7 mW of internal power). The repair below splits the
# clusters that are too slow and sizes each leaf buffer to its load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -sink_clustering_size 40 -sink_clustering_max_diameter 150 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 -sink_buffer_max_cap_derate 0.06 -root_buf sky130_fd_sc_hd__clkbuf_16
export HMU_SDC_FILE = $(HMU_ROOT)/constraints/haro_hmu.sdc
# Repair timing in POST_CTS_TCL, once the SDC is read with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(HMU_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HMU_ROOT)/flow/antennas.tcl

# Give the router more rounds to clear overflow
# Vertical edges in the pin row above the south SRAMs keep one track or none beside the macro edge, and the SRAM outputs all leave through that row. The stock 30 rounds there ended with six edges one track over, still falling.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Finishing
# Metal fill stays on met1 to met4, from a copy of the platform's rules that flow/flow.mk writes
export USE_FILL = 1
