# Implementation flow

FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/hmu_pkg.sv $(filter-out rtl/hmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CORES := 8
FLOW_SEED := 7

FLOW_ROOT := $(abspath .)
FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/haro_hmu/base
FLOW_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
FLOW_SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Every flow run gets the same thread count and seed
FLOW_ORFS = HMU_ROOT=$(FLOW_ROOT) HMU_BUILD=$(FLOW_WORK) HMU_RTL="$(abspath $(FLOW_RTL))" \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) OR_SEED=$(FLOW_SEED)

# Inputs of each stage, chained through the stage before
# Each stage also reads only its own sections of flow/config.mk, so a placement setting leaves synthesis alone.
FLOW_PLATFORM_INPUTS = flow/platform/config.mk scripts/cell_list.tcl
FLOW_SYNTH_INPUTS = $(FLOW_STAMPS)/platform.key $(FLOW_RTL) flow/synth.tcl
FLOW_SYNTH_SECTIONS = Design|SRAM views|Synthesis
FLOW_SDC_INPUTS = $(FLOW_STAMPS)/synth.key constraints/haro_hmu.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/sdc.key flow/floorplan.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
FLOW_FLOORPLAN_SECTIONS = Floorplan|Routing
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.key flow/scan_stitch.tcl flow/global_place_post.tcl flow/capture_place.tcl \
  flow/spares.tcl flow/pins.tcl flow/supplies.tcl
FLOW_PLACE_SECTIONS = Placement
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.key flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_edit.tcl
FLOW_CTS_SECTIONS = Clock tree
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts.key flow/global_route.tcl flow/antennas.tcl
FLOW_GRT_SECTIONS = Global route
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/grt.key
FLOW_ROUTE_SECTIONS = Detailed route
FLOW_FINAL_INPUTS = $(FLOW_STAMPS)/route.key
FLOW_FINAL_SECTIONS = Finishing
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/final.key flow/eco.tcl flow/clock_edit.tcl flow/route_retry.tcl
FLOW_ECO_SECTIONS = ECO
FLOW_REVB_SYNTH_INPUTS = $(FLOW_STAMPS)/synth.key eco/revb.patch eco/revb.mk
FLOW_REVB_ECO_INPUTS = $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/revb_synth.key flow/eco_revb.tcl flow/route_retry.tcl scripts/eco_patch.py

# Rewrite a stage's key only when the content of its inputs changes
define flow_key
	@mkdir -p $(FLOW_STAMPS)
	@(for file in $(2); do echo "$$file"; cat "$$file"; done; \
	  awk -v sections='$(3)' 'prev == "" && /^# / && (started || /^# Design/) { started = 1; keep = ($$0 ~ "^# (" sections ")") } \
	    !started || keep { print } { prev = $$0 }' flow/config.mk) \
	  | sha256sum > $(FLOW_STAMPS)/$(1).new
	@if cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).key; then \
	  rm $(FLOW_STAMPS)/$(1).new; \
	else \
	  mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).key; \
	  echo "flow: $(1) inputs changed"; \
	fi
endef

.PHONY: synth floorplan place cts grt route final eco revb-synth revb-eco views signoff signoff-base signoff-revb path-classes check-flow flow-report flow-congestion flow-picture flow-picture-routed flow-picture-spares flow-picture-clock flow-clean flow-FORCE

synth: $(FLOW_STAMPS)/sdc.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
eco: $(FLOW_STAMPS)/eco.done
revb-synth: $(FLOW_STAMPS)/revb_synth.done
revb-eco: $(FLOW_STAMPS)/revb_eco.done
views: $(FLOW_STAMPS)/views.done $(FLOW_STAMPS)/revb_views.done

$(FLOW_STAMPS)/platform.key: flow-FORCE
	$(call flow_key,platform,$(FLOW_PLATFORM_INPUTS),Platform)

$(FLOW_STAMPS)/synth.key: $(FLOW_STAMPS)/platform.key flow-FORCE
	$(call flow_key,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_SECTIONS))

$(FLOW_STAMPS)/sdc.key: $(FLOW_STAMPS)/synth.key flow-FORCE
	$(call flow_key,sdc,$(FLOW_SDC_INPUTS),Constraints)

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/sdc.key flow-FORCE
	$(call flow_key,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_FLOORPLAN_SECTIONS))

$(FLOW_STAMPS)/place.key: $(FLOW_STAMPS)/floorplan.key flow-FORCE
	$(call flow_key,place,$(FLOW_PLACE_INPUTS),$(FLOW_PLACE_SECTIONS))

$(FLOW_STAMPS)/cts.key: $(FLOW_STAMPS)/place.key flow-FORCE
	$(call flow_key,cts,$(FLOW_CTS_INPUTS),$(FLOW_CTS_SECTIONS))

$(FLOW_STAMPS)/grt.key: $(FLOW_STAMPS)/cts.key flow-FORCE
	$(call flow_key,grt,$(FLOW_GRT_INPUTS),$(FLOW_GRT_SECTIONS))

$(FLOW_STAMPS)/route.key: $(FLOW_STAMPS)/grt.key flow-FORCE
	$(call flow_key,route,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_SECTIONS))

$(FLOW_STAMPS)/final.key: $(FLOW_STAMPS)/route.key flow-FORCE
	$(call flow_key,final,$(FLOW_FINAL_INPUTS),$(FLOW_FINAL_SECTIONS))

$(FLOW_STAMPS)/eco.key: $(FLOW_STAMPS)/final.key flow-FORCE
	$(call flow_key,eco,$(FLOW_ECO_INPUTS),$(FLOW_ECO_SECTIONS))

$(FLOW_STAMPS)/revb_synth.key: $(FLOW_STAMPS)/synth.key flow-FORCE
	$(call flow_key,revb_synth,$(FLOW_REVB_SYNTH_INPUTS),$(FLOW_SYNTH_SECTIONS))

$(FLOW_STAMPS)/revb_eco.key: $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/revb_synth.key flow-FORCE
	$(call flow_key,revb_eco,$(FLOW_REVB_ECO_INPUTS),ECO)

# Stream metal fill to the kit's fill layers
# The stock .lyt has no entry for the DEF's FILL shapes, so they land on the wrong datatype.
FLOW_LYT_FILL = sed -i -e "s|'via.pin : 68/58')|'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')|" \
  $(FLOW_WORK)/platform/sky130hd.lyt

# Copy the platform with the subset Liberty, and the SRAM views
# The SRAMs' 0.04 ns slew limit on address and mask pins is dropped, and their inputs get an antenna gate area.
$(FLOW_STAMPS)/platform.done: $(FLOW_STAMPS)/platform.key
	rm -rf $(FLOW_WORK)/platform $(FLOW_WORK)/views
	mkdir -p $(FLOW_WORK)/platform $(FLOW_WORK)/views
	cp -rL $(FLOW_HOME)/platforms/sky130hd/. $(FLOW_WORK)/platform/
	rm -rf $(FLOW_WORK)/platform/lib
	tclsh scripts/cell_list.tcl apply $(FLOW_WORK)/platform/lib
	cp flow/platform/config.mk $(FLOW_WORK)/platform/config.mk
	$(FLOW_LYT_FILL)
	for sram in $(FLOW_SRAMS); do \
	  sed -e '/max_transition *: *0\.04 *;/d' $(FLOW_SRAM_VIEWS)/lib/$${sram}_TT_1p8V_25C.lib > $(FLOW_WORK)/views/$$sram.lib; \
	  sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(FLOW_SRAM_VIEWS)/lef/$$sram.lef > $(FLOW_WORK)/views/$$sram.lef; \
	done
	touch $@

# Synthesize from scratch when the RTL or the synthesis settings change
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key $(FLOW_STAMPS)/platform.done
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	touch $@

# Read the constraints again when only they change
$(FLOW_STAMPS)/sdc.done: $(FLOW_STAMPS)/sdc.key $(FLOW_STAMPS)/synth.done
	cp constraints/haro_hmu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	tclsh scripts/cell_list.tcl check $(FLOW_RESULTS)/1_2_yosys.v
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/sdc.done
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) do-place
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/place.done
	$(FLOW_ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.key $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) do-grt
	touch $@

# Route, antenna repair after routing, and filler cells
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/grt.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill on met1 to met4, final report and netlist, then the GDS
# The chip owns met5 outside the block's supply straps, so the platform's fill rules lose their met5 entry.
FLOW_FILL_RULES = $(FLOW_WORK)/fill_block.json

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key $(FLOW_STAMPS)/route.done
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['met5']; json.dump(rules, open(sys.argv[2], 'w'), indent=2)" \
	  $(FLOW_WORK)/platform/fill.json $(FLOW_FILL_RULES)
	$(FLOW_ORFS) FILL_CONFIG=$(FLOW_FILL_RULES) do-finish
	$(FLOW_ORFS) FILL_CONFIG=$(FLOW_FILL_RULES) do-gds
	tclsh scripts/cell_list.tcl check $(FLOW_RESULTS)/6_final.v
	touch $@

# Repair what the routed database still misses, as a variant of its own, then report and stream it again
# Each round extracts and checks the last round's result, and the fourth check only reports.
# With nothing to repair the script writes the database unchanged, so the ECO results always hold the final block.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/haro_hmu/eco
FLOW_ECO_ROUNDS = 4

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/final.done
	rm -rf $(FLOW_ECO_RESULTS)
	for round in $$(seq $(FLOW_ECO_ROUNDS)); do \
	  for step in extract check repair; do \
	    echo "eco: round $$round, $$step"; \
	    HMU_ECO_STEP=$$step HMU_ECO_IN=$(FLOW_RESULTS)/6_final.odb HMU_ECO_OUT=$(FLOW_ECO_RESULTS) HMU_BUILD=$(FLOW_WORK) \
	      HMU_SDC_FILE=$(FLOW_ROOT)/constraints/haro_hmu.sdc $(FLOW_OPENROAD) flow/eco.tcl || exit 1; \
	    if [ $$step = check ] && { [ "$$(cat $(FLOW_ECO_RESULTS)/eco_needed.txt)" = 0 ] || [ $$round = $(FLOW_ECO_ROUNDS) ]; }; then break 2; fi; \
	  done; \
	done
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=eco FILL_CONFIG=$(FLOW_FILL_RULES) do-gds
	tclsh scripts/cell_list.tcl check $(FLOW_ECO_RESULTS)/6_final.v
	touch $@

# Revision B, a change of function made on revision A's final database with metal only
# make applies eco/revb.patch to a copy of the RTL and synthesizes the copy, which sign-off's equivalence check compares.
REVB_DIR ?= build/revb
FLOW_REVB_RESULTS = $(FLOW_WORK)/results/sky130hd/haro_hmu/revb
FLOW_REVB_RTL = $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(FLOW_RTL))
FLOW_ORFS_REVB = $(subst HMU_RTL="$(abspath $(FLOW_RTL))",HMU_RTL="$(abspath $(FLOW_REVB_RTL))",$(FLOW_ORFS)) FLOW_VARIANT=revb

$(FLOW_STAMPS)/revb_synth.done: $(FLOW_STAMPS)/revb_synth.key $(FLOW_STAMPS)/platform.done
	$(MAKE) --no-print-directory revb-copy
	$(FLOW_ORFS_REVB) clean_synth
	$(FLOW_ORFS_REVB) $(FLOW_REVB_RESULTS)/1_2_yosys.v
	tclsh scripts/cell_list.tcl check $(FLOW_REVB_RESULTS)/1_2_yosys.v
	touch $@

# Patch revision A's final block on its spares, route the changed nets, then extract and count what sign-off would fail
# Nothing is repaired afterwards, because a repair would add cells to the base layers.
$(FLOW_STAMPS)/revb_eco.done: $(FLOW_STAMPS)/revb_eco.key $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/revb_synth.done
	rm -f $(FLOW_REVB_RESULTS)/6_1_fill.odb $(FLOW_REVB_RESULTS)/6_final.*
	HMU_REVB_BASE=$(FLOW_ECO_RESULTS)/6_final.odb HMU_REVB_SYNTH=$(FLOW_REVB_RESULTS)/1_2_yosys.v \
	  HMU_REVB_OUT=$(FLOW_REVB_RESULTS) HMU_BUILD=$(FLOW_WORK) HMU_ROOT=$(FLOW_ROOT) $(FLOW_OPENROAD) flow/eco_revb.tcl
	test -f $(FLOW_REVB_RESULTS)/6_1_fill.odb
	for step in extract check; do \
	  HMU_ECO_STEP=$$step HMU_ECO_IN=$(FLOW_REVB_RESULTS)/6_1_fill.odb HMU_ECO_OUT=$(FLOW_REVB_RESULTS) HMU_BUILD=$(FLOW_WORK) \
	    HMU_SDC_FILE=$(FLOW_ROOT)/constraints/haro_hmu.sdc $(FLOW_OPENROAD) flow/eco.tcl || exit 1; \
	done
	cp $(FLOW_REVB_RESULTS)/6_1_fill.sdc $(FLOW_REVB_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=revb do-6_report
	$(FLOW_ORFS) FLOW_VARIANT=revb FILL_CONFIG=$(FLOW_FILL_RULES) do-gds
	tclsh scripts/cell_list.tcl check $(FLOW_REVB_RESULTS)/6_final.v
	touch $@

# Hand-off views of the final block, each checked as it is written
# Each corner gets a session of its own, and the mode constraints read the slow corner's extraction, so the steps run in this order.
VIEWS_DIR ?= $(abspath build/views)
VIEWS_STEPS = layout slow typ fast func shift
VIEWS_ENV = HMU_VIEW_ODB=$(FLOW_ECO_RESULTS)/6_final.odb HMU_VIEW_DIR=$(VIEWS_DIR) HMU_BUILD=$(FLOW_WORK) \
  HMU_SDC_FILE=$(FLOW_ROOT)/constraints/haro_hmu.sdc

$(FLOW_STAMPS)/views.done: $(FLOW_STAMPS)/eco.done flow/views.tcl flow/pin_list.tcl flow/views_compare.tcl scripts/check_views.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for step in $(VIEWS_STEPS); do \
	  echo "views: $$step"; \
	  HMU_VIEW_STEP=$$step $(VIEWS_ENV) $(FLOW_OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(FLOW_ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/haro_hmu.gds
	tclsh scripts/check_views.tcl $(VIEWS_DIR)/haro_hmu.v gds $(VIEWS_DIR)/haro_hmu.gds
	$(VIEWS_ENV) $(FLOW_OPENROAD) flow/views_compare.tcl
	cp $(VIEWS_DIR)/pin_list.rst doc/pin_list.rst
	touch $@

# Revision B's views, whose pin list must equal revision A's
VIEWS_REVB_DIR ?= $(abspath build/views_revb)
VIEWS_REVB_ENV = HMU_VIEW_ODB=$(FLOW_REVB_RESULTS)/6_final.odb HMU_VIEW_DIR=$(VIEWS_REVB_DIR) HMU_BUILD=$(FLOW_WORK) \
  HMU_SDC_FILE=$(FLOW_ROOT)/constraints/haro_hmu.sdc

$(FLOW_STAMPS)/revb_views.done: $(FLOW_STAMPS)/revb_eco.done $(FLOW_STAMPS)/views.done
	rm -rf $(VIEWS_REVB_DIR)
	mkdir -p $(VIEWS_REVB_DIR)
	for step in $(VIEWS_STEPS); do \
	  echo "views: revision B, $$step"; \
	  HMU_VIEW_STEP=$$step $(VIEWS_REVB_ENV) $(FLOW_OPENROAD) flow/views.tcl || exit 1; \
	done
	cp $(FLOW_REVB_RESULTS)/6_final.gds $(VIEWS_REVB_DIR)/haro_hmu.gds
	tclsh scripts/check_views.tcl $(VIEWS_REVB_DIR)/haro_hmu.v gds $(VIEWS_REVB_DIR)/haro_hmu.gds
	$(VIEWS_REVB_ENV) $(FLOW_OPENROAD) flow/views_compare.tcl
	cmp $(VIEWS_DIR)/pin_list.rst $(VIEWS_REVB_DIR)/pin_list.rst
	touch $@

# Full sign-off of the final block, then the project's own checks on it and on their bad inputs
# Every stage above is rebuilt first where its inputs changed, from synthesis to the ECO's GDS.
SIGNOFF_OUT = build/signoff/haro_hmu
FLOW_FINAL_CHECKS = XCHECK_NETLIST=$(FLOW_ECO_RESULTS)/6_final.v SCAN_SHIFT_DB=$(FLOW_ECO_RESULTS)/6_final.odb \
  CLOCK_SKEW_DB=$(FLOW_ECO_RESULTS)/6_final.odb CLOCK_SKEW_SPEF=$(FLOW_ECO_RESULTS)/6_final.spef \
  IDLE_POWER_NETLIST=$(FLOW_ECO_RESULTS)/6_final.v IDLE_POWER_SPEF=$(FLOW_ECO_RESULTS)/6_final.spef

# Netlists of the stages between synthesis and the final block, written by the flow from each stage's database
FLOW_STAGE_NETLISTS = 2_floorplan.odb.v 3_place.odb.v 4_cts.odb.v 5_1_grt.odb.v 5_route.odb.v

# The own checks run beside sign-off, which takes its 8 threads mostly in the DRC deck.
# Revision A is signed off first and revision B after it, each with its own checks, and both run even if the first fails.
signoff: views
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	exit $$status

signoff-base:
	{ signoff run signoff/haro_hmu.toml --out $(SIGNOFF_OUT) -j 8 --record > $(FLOW_WORK)/signoff_run.out 2>&1; \
	  echo $$? > $(FLOW_WORK)/signoff_status.txt; } & \
	status=0; \
	$(MAKE) -k --no-print-directory $(FLOW_FINAL_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory $(FLOW_FINAL_CHECKS) selftest || status=1; \
	$(FLOW_ORFS) $(FLOW_STAGE_NETLISTS) || status=1; \
	tclsh scripts/cell_list_report.tcl $(VIEWS_DIR)/cell_list.txt $(FLOW_RESULTS)/1_2_yosys.v \
	  $(addprefix $(FLOW_RESULTS)/,$(FLOW_STAGE_NETLISTS)) $(FLOW_RESULTS)/6_final.v $(FLOW_ECO_RESULTS)/6_final.v \
	  $(VIEWS_DIR)/haro_hmu.v $(VIEWS_DIR)/haro_hmu_pg.v || status=1; \
	HMU_PLACED_ODB=$(FLOW_ECO_RESULTS)/6_final.odb HMU_SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	  openroad -exit -no_init -no_splash scripts/check_placed.tcl || status=1; \
	wait; \
	cat $(FLOW_WORK)/signoff_run.out; \
	test $$status = 0 && test "$$(cat $(FLOW_WORK)/signoff_status.txt)" = 0

SIGNOFF_REVB_OUT = build/signoff/haro_hmu_eco
FLOW_REVB_CHECKS = XCHECK_NETLIST=$(FLOW_REVB_RESULTS)/6_final.v SCAN_SHIFT_DB=$(FLOW_REVB_RESULTS)/6_final.odb \
  CLOCK_SKEW_DB=$(FLOW_REVB_RESULTS)/6_final.odb CLOCK_SKEW_SPEF=$(FLOW_REVB_RESULTS)/6_final.spef \
  IDLE_POWER_NETLIST=$(FLOW_REVB_RESULTS)/6_final.v IDLE_POWER_SPEF=$(FLOW_REVB_RESULTS)/6_final.spef \
  IDLE_POWER_WORK=build/checks/idle_power_revb

signoff-revb:
	{ signoff run signoff/haro_hmu_eco.toml --out $(SIGNOFF_REVB_OUT) -j 8 --record > $(FLOW_WORK)/signoff_revb_run.out 2>&1; \
	  echo $$? > $(FLOW_WORK)/signoff_revb_status.txt; } & \
	status=0; \
	$(MAKE) -k --no-print-directory $(FLOW_REVB_CHECKS) checks || status=1; \
	tclsh scripts/cell_list_report.tcl $(VIEWS_REVB_DIR)/cell_list.txt $(FLOW_REVB_RESULTS)/1_2_yosys.v \
	  $(FLOW_REVB_RESULTS)/6_final.v $(VIEWS_REVB_DIR)/haro_hmu.v $(VIEWS_REVB_DIR)/haro_hmu_pg.v || status=1; \
	HMU_PLACED_ODB=$(FLOW_REVB_RESULTS)/6_final.odb HMU_SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	  openroad -exit -no_init -no_splash scripts/check_placed.tcl || status=1; \
	wait; \
	cat $(FLOW_WORK)/signoff_revb_run.out; \
	test $$status = 0 && test "$$(cat $(FLOW_WORK)/signoff_revb_status.txt)" = 0

# Worst path of each path class on the final block, setup at the slow corner and hold at the fast one
# Sign-off's parasitics are read where they are newer than the database, and each session extracts its own otherwise.
PATH_CLASSES_ODB ?= $(FLOW_ECO_RESULTS)/6_final.odb
PATH_CLASSES_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
PATH_CLASSES_DIR = $(FLOW_WORK)/path_classes

path-classes:
	rm -rf $(PATH_CLASSES_DIR)
	status=0; \
	for corner in slow fast; do \
	  HMU_PATH_CORNER=$$corner HMU_PATH_ODB=$(PATH_CLASSES_ODB) HMU_PATH_SPEF_DIR=$(PATH_CLASSES_SPEF_DIR) \
	    HMU_PATH_OUT=$(PATH_CLASSES_DIR) HMU_BUILD=$(FLOW_WORK) HMU_SDC_FILE=$(FLOW_ROOT)/constraints/haro_hmu.sdc \
	    openroad -exit -no_init -no_splash -threads 4 flow/path_classes.tcl || status=1; \
	done; \
	cat $(PATH_CLASSES_DIR)/path_classes.txt || status=1; \
	exit $$status

# Checks and reports on the placed database
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_ENV = HMU_BUILD=$(FLOW_WORK) HMU_PLACED_ODB=$(FLOW_PLACED) HMU_SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
FLOW_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_CORES)

check-flow: place
	for mode in func shift merged; do \
	  HMU_MODE=$$mode $(FLOW_CHECK_ENV) $(FLOW_OPENROAD) scripts/check_flow.tcl || exit 1; \
	done

flow-report: place
	HMU_MODE=func $(FLOW_CHECK_ENV) $(FLOW_OPENROAD) flow/report.tcl | tee $(FLOW_WORK)/report_func.txt

flow-congestion: place
	$(FLOW_CHECK_ENV) $(FLOW_OPENROAD) flow/congestion.tcl | tee $(FLOW_WORK)/congestion.txt

flow-picture: place
	HMU_PICTURE=$(FLOW_WORK)/haro_hmu_placed.png QT_QPA_PLATFORM=offscreen $(FLOW_CHECK_ENV) \
	  openroad -exit -no_init -no_splash flow/picture.tcl

flow-picture-routed: eco
	HMU_PICTURE=$(FLOW_WORK)/haro_hmu_routed.png HMU_PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  HMU_PLACED_ODB=$(FLOW_ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash flow/picture.tcl

flow-picture-clock: eco
	HMU_PICTURE=$(FLOW_WORK)/haro_hmu_clock.png HMU_PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  HMU_PLACED_ODB=$(FLOW_ECO_RESULTS)/6_final.odb openroad -exit -no_init -no_splash flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

flow-picture-spares: revb-eco
	HMU_PICTURE=$(FLOW_WORK)/haro_hmu_spares.png HMU_PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen \
	  HMU_PLACED_ODB=$(FLOW_REVB_RESULTS)/6_1_fill.odb openroad -exit -no_init -no_splash flow/picture.tcl
