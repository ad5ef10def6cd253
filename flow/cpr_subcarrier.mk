include flow/cpr_subcarrier/rtl.mk

CPR_SUBCARRIER_DIR := $(BUILD)/cpr_subcarrier
CPR_SUBCARRIER_VIEWS := $(CPR_SUBCARRIER_DIR)/views
CPR_SUBCARRIER_ORFS_WORK := $(abspath $(CPR_SUBCARRIER_DIR))/orfs
CPR_SUBCARRIER_ORFS_RESULTS := $(CPR_SUBCARRIER_ORFS_WORK)/results/asap7/cpr_subcarrier/base
CPR_SUBCARRIER_VARS := $(CPR_SUBCARRIER_ORFS_WORK)/objects/asap7/cpr_subcarrier/base/vars.tcl

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is given on the command line.
CPR_SUBCARRIER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CPR_SUBCARRIER_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/cpr_subcarrier/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(CPR_SUBCARRIER_ORFS_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(CPR_SUBCARRIER_DONT_USE)"

CPR_SUBCARRIER_DENSITY := 0.60

CPR_SUBCARRIER_OPENROAD = \
	ORFS_VARS=$(CPR_SUBCARRIER_VARS) \
	THREADS=$(THREADS) \
	REPORTS=$(CPR_SUBCARRIER_DIR)/reports \
	TARGET_DENSITY=$(CPR_SUBCARRIER_DENSITY) \
	openroad -exit -no_init -no_splash -threads $(THREADS)

CPR_SUBCARRIER_SDC := constraints/cpr_subcarrier/flow.sdc

# synthesis reads only the clock period from the SDC, as ABC's delay target
CPR_SUBCARRIER_PERIOD = $(shell sed -nE 's/.*-period +([0-9.]+).*/\1/p' $(CPR_SUBCARRIER_SDC) | head -1)

define cpr_subcarrier_stage
	@mkdir -p $(CPR_SUBCARRIER_DIR)/logs
	IN=$< OUT=$@ SDC=$(CPR_SUBCARRIER_SDC) $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/$(basename $(@F)).log flow/scripts/$(1)
endef

CPR_SUBCARRIER_CONSTRAINTS := $(wildcard constraints/cpr_subcarrier/*.sdc)
CPR_SUBCARRIER_STAMP = sh flow/scripts/stamp.sh

.PHONY: cpr_subcarrier-synth cpr_subcarrier-floorplan cpr_subcarrier-place cpr_subcarrier-cts cpr_subcarrier-route \
	cpr_subcarrier-reports cpr_subcarrier-cts-reports cpr_subcarrier-route-reports cpr_subcarrier-views cpr_subcarrier-placed-views cpr_subcarrier-early FORCE
FORCE:

cpr_subcarrier-synth: $(CPR_SUBCARRIER_DIR)/1_synth.v
cpr_subcarrier-floorplan: $(CPR_SUBCARRIER_DIR)/2_4_scan_swap.odb
cpr_subcarrier-place: $(CPR_SUBCARRIER_DIR)/placed.odb
cpr_subcarrier-cts: $(CPR_SUBCARRIER_DIR)/cts.odb
cpr_subcarrier-route: $(CPR_SUBCARRIER_DIR)/final.gds $(CPR_SUBCARRIER_DIR)/1_synth.v

# synthesis
$(CPR_SUBCARRIER_DIR)/stamps/synth: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "$(CPR_SUBCARRIER_DONT_USE) $(CPR_SUBCARRIER_PERIOD)" \
		$(addprefix rtl/,$(CPR_SUBCARRIER_RTL)) flow/cpr_subcarrier/config.mk flow/cpr_subcarrier/rtl.mk

$(CPR_SUBCARRIER_DIR)/1_synth.v: $(CPR_SUBCARRIER_DIR)/stamps/synth
	rm -rf $(CPR_SUBCARRIER_ORFS_WORK)
	$(CPR_SUBCARRIER_ORFS) $(CPR_SUBCARRIER_ORFS_RESULTS)/1_2_yosys.v vars
	mkdir -p $(CPR_SUBCARRIER_DIR)/reports
	cp $(CPR_SUBCARRIER_ORFS_WORK)/reports/asap7/cpr_subcarrier/base/synth_stat.txt $(CPR_SUBCARRIER_DIR)/reports/synth_stat.txt
	cp $(CPR_SUBCARRIER_ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, macros and pins
$(CPR_SUBCARRIER_DIR)/stamps/floorplan: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/cpr_subcarrier_floorplan.tcl $(CPR_SUBCARRIER_CONSTRAINTS)

$(CPR_SUBCARRIER_DIR)/2_1_floorplan.odb: $(CPR_SUBCARRIER_DIR)/1_synth.v $(CPR_SUBCARRIER_DIR)/stamps/floorplan
	$(call cpr_subcarrier_stage,cpr_subcarrier_floorplan.tcl)

# taps
$(CPR_SUBCARRIER_DIR)/stamps/taps: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/taps.tcl

$(CPR_SUBCARRIER_DIR)/2_2_taps.odb: $(CPR_SUBCARRIER_DIR)/2_1_floorplan.odb $(CPR_SUBCARRIER_DIR)/stamps/taps
	$(call cpr_subcarrier_stage,taps.tcl)

# power grid
$(CPR_SUBCARRIER_DIR)/stamps/pdn: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/cpr_subcarrier_pdn.tcl

$(CPR_SUBCARRIER_DIR)/2_3_pdn.odb: $(CPR_SUBCARRIER_DIR)/2_2_taps.odb $(CPR_SUBCARRIER_DIR)/stamps/pdn
	$(call cpr_subcarrier_stage,cpr_subcarrier_pdn.tcl)

# scan flops
$(CPR_SUBCARRIER_DIR)/stamps/scan_swap: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/scan_swap.tcl

$(CPR_SUBCARRIER_DIR)/2_4_scan_swap.odb: $(CPR_SUBCARRIER_DIR)/2_3_pdn.odb $(CPR_SUBCARRIER_DIR)/stamps/scan_swap
	$(call cpr_subcarrier_stage,scan_swap.tcl)

# global placement
$(CPR_SUBCARRIER_DIR)/stamps/global_place: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "$(CPR_SUBCARRIER_DENSITY)" flow/scripts/open_stage.tcl flow/scripts/global_place.tcl $(CPR_SUBCARRIER_CONSTRAINTS)

$(CPR_SUBCARRIER_DIR)/3_1_global_place.odb: $(CPR_SUBCARRIER_DIR)/2_4_scan_swap.odb $(CPR_SUBCARRIER_DIR)/stamps/global_place
	$(call cpr_subcarrier_stage,global_place.tcl)

# scan chains by placement
$(CPR_SUBCARRIER_DIR)/stamps/scan_stitch: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/scan_stitch.tcl

$(CPR_SUBCARRIER_DIR)/3_2_scan_stitch.odb: $(CPR_SUBCARRIER_DIR)/3_1_global_place.odb $(CPR_SUBCARRIER_DIR)/stamps/scan_stitch
	$(call cpr_subcarrier_stage,scan_stitch.tcl)

# placement repair
$(CPR_SUBCARRIER_DIR)/stamps/place_repair: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/place_repair.tcl $(CPR_SUBCARRIER_CONSTRAINTS)

$(CPR_SUBCARRIER_DIR)/placed.odb: $(CPR_SUBCARRIER_DIR)/3_2_scan_stitch.odb $(CPR_SUBCARRIER_DIR)/stamps/place_repair
	$(call cpr_subcarrier_stage,place_repair.tcl)

# clock tree, its bank taps and timing repair
$(CPR_SUBCARRIER_DIR)/stamps/cts: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/clock_arrival.tcl flow/scripts/cts.tcl $(CPR_SUBCARRIER_CONSTRAINTS)

$(CPR_SUBCARRIER_DIR)/cts.odb: $(CPR_SUBCARRIER_DIR)/placed.odb $(CPR_SUBCARRIER_DIR)/stamps/cts
	$(call cpr_subcarrier_stage,cts.tcl)

# global and detailed route, fill
$(CPR_SUBCARRIER_DIR)/stamps/route: FORCE
	@$(CPR_SUBCARRIER_STAMP) $@ "" flow/scripts/open_stage.tcl flow/scripts/route.tcl $(CPR_SUBCARRIER_CONSTRAINTS)

$(CPR_SUBCARRIER_DIR)/final.odb: $(CPR_SUBCARRIER_DIR)/cts.odb $(CPR_SUBCARRIER_DIR)/stamps/route
	$(call cpr_subcarrier_stage,route.tcl)

$(CPR_SUBCARRIER_DIR)/final.def $(CPR_SUBCARRIER_DIR)/final.v: $(CPR_SUBCARRIER_DIR)/final.odb

# layout stream with the cells as instances
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from anywhere else loses its vias with only a warning, so both sit
# side by side.
CPR_SUBCARRIER_VARS_SH := $(CPR_SUBCARRIER_ORFS_WORK)/objects/asap7/cpr_subcarrier/base/vars.sh

$(CPR_SUBCARRIER_DIR)/final.gds: $(CPR_SUBCARRIER_DIR)/final.def
	. $(CPR_SUBCARRIER_VARS_SH) && \
	python3 $$FLOW_HOME/util/generate_klayout_tech.py --template $$PLATFORM_DIR/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
		--reference-dir $(@D) && \
	klayout -zz -rd design_name=cpr_subcarrier -rd in_def=$< -rd in_files="$$GDS_FILES" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
		-r $$FLOW_HOME/util/def2stream.py > $(CPR_SUBCARRIER_DIR)/logs/gds.log 2>&1

# timing and size at each stage, one session a mode
CPR_SUBCARRIER_MODES := flow func shift

cpr_subcarrier-reports: $(foreach mode,$(CPR_SUBCARRIER_MODES),$(CPR_SUBCARRIER_DIR)/reports/place_$(mode)_summary.txt) $(CPR_SUBCARRIER_DIR)/reports/route_estimate.txt
cpr_subcarrier-cts-reports: $(foreach mode,$(CPR_SUBCARRIER_MODES),$(CPR_SUBCARRIER_DIR)/reports/cts_$(mode)_summary.txt)
cpr_subcarrier-route-reports: $(foreach mode,$(CPR_SUBCARRIER_MODES),$(CPR_SUBCARRIER_DIR)/reports/route_$(mode)_summary.txt)

$(CPR_SUBCARRIER_DIR)/reports/place_%_summary.txt: $(CPR_SUBCARRIER_DIR)/placed.odb flow/scripts/report_stage.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	IN=$< SDC=constraints/cpr_subcarrier/$*.sdc STAGE=place MODE=$* $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/report_place_$*.log flow/scripts/report_stage.tcl

$(CPR_SUBCARRIER_DIR)/reports/cts_%_summary.txt: $(CPR_SUBCARRIER_DIR)/cts.odb flow/scripts/report_stage.tcl flow/scripts/clock_arrival.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	IN=$< SDC=constraints/cpr_subcarrier/$*.sdc STAGE=cts MODE=$* CLOCK_TREE_BUILT=1 $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/report_cts_$*.log flow/scripts/report_stage.tcl

$(CPR_SUBCARRIER_DIR)/reports/route_%_summary.txt: $(CPR_SUBCARRIER_DIR)/final.odb $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_SS.spef flow/scripts/report_stage.tcl flow/scripts/clock_arrival.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	IN=$< SDC=constraints/cpr_subcarrier/$*.sdc STAGE=route MODE=$* CLOCK_TREE_BUILT=1 \
		SPEF_PREFIX=$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/report_route_$*.log flow/scripts/report_stage.tcl

# abstract, timing views, netlist and parasitics for the top, one session a corner
CPR_SUBCARRIER_VIEW_SOURCE := $(CPR_SUBCARRIER_DIR)/final.odb
CPR_SUBCARRIER_CORNERS := SS TT FF

cpr_subcarrier-views: $(foreach corner,$(CPR_SUBCARRIER_CORNERS),$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_$(corner).lib) \
	$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier.lef $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier.v \
	$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_insertion.txt

$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_%.lib: $(CPR_SUBCARRIER_VIEW_SOURCE) flow/scripts/write_views.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	mkdir -p $(@D)
	IN=$< SDC=$(CPR_SUBCARRIER_SDC) VIEW_CORNER=$* VIEWS=$(@D) $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/views_$*.log flow/scripts/write_views.tcl

$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_%.spef: $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_%.lib ;

# mean register insertion at SS, which the top's tree balances on
$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_insertion.txt: $(CPR_SUBCARRIER_VIEW_SOURCE) $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_SS.spef flow/scripts/register_insertion.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	IN=$< SDC=$(CPR_SUBCARRIER_SDC) SPEF=$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_SS.spef OUT=$@ $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/insertion.log flow/scripts/register_insertion.tcl
$(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier.lef $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier.v: $(CPR_SUBCARRIER_VIEWS)/cpr_subcarrier_SS.lib ;

# Views of the placed partition serve the top's synthesis and placement where
# the routed partition is not built, as in CI. They have no clock tree, so the
# top's tree stage refuses them.
CPR_SUBCARRIER_PLACED_VIEWS := $(CPR_SUBCARRIER_DIR)/placed_views

cpr_subcarrier-placed-views: $(foreach corner,$(CPR_SUBCARRIER_CORNERS),$(CPR_SUBCARRIER_PLACED_VIEWS)/cpr_subcarrier_$(corner).lib)

$(CPR_SUBCARRIER_PLACED_VIEWS)/cpr_subcarrier_%.lib: $(CPR_SUBCARRIER_DIR)/placed.odb flow/scripts/write_views.tcl $(CPR_SUBCARRIER_CONSTRAINTS)
	mkdir -p $(@D)
	IN=$< SDC=$(CPR_SUBCARRIER_SDC) VIEW_CORNER=$* VIEWS=$(@D) ESTIMATED=1 $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/placed_views_$*.log flow/scripts/write_views.tcl

$(CPR_SUBCARRIER_PLACED_VIEWS)/cpr_subcarrier.lef: $(CPR_SUBCARRIER_PLACED_VIEWS)/cpr_subcarrier_SS.lib ;

# constraints and taps on the placed partition
cpr_subcarrier-early: $(CPR_SUBCARRIER_DIR)/placed.odb
	signoff run signoff/cpr_subcarrier.toml --early $< --out $(BUILD)/signoff/early_cpr_subcarrier

runs/cpr_subcarrier_placed.png: $(CPR_SUBCARRIER_DIR)/placed.odb flow/scripts/cpr_subcarrier_picture.tcl
	IN=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
		-log $(CPR_SUBCARRIER_DIR)/logs/picture.log flow/scripts/cpr_subcarrier_picture.tcl

runs/cpr_subcarrier_routed.png: $(CPR_SUBCARRIER_DIR)/final.odb flow/scripts/cpr_subcarrier_picture.tcl
	IN=$< PICTURE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash \
		-log $(CPR_SUBCARRIER_DIR)/logs/picture_routed.log flow/scripts/cpr_subcarrier_picture.tcl

# global route of the placed partition as a congestion estimate
$(CPR_SUBCARRIER_DIR)/reports/route_estimate.txt: $(CPR_SUBCARRIER_DIR)/placed.odb flow/scripts/route_estimate.tcl
	IN=$< SDC=$(CPR_SUBCARRIER_SDC) $(CPR_SUBCARRIER_OPENROAD) \
		-log $(CPR_SUBCARRIER_DIR)/logs/route_estimate.log flow/scripts/route_estimate.tcl
