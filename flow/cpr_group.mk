GROUP_DIR := $(BUILD)/cpr_group
GROUP_ORFS := $(CURDIR)/$(GROUP_DIR)/orfs
GROUP_RESULTS := $(GROUP_ORFS)/results/asap7/cpr_group/base
SUBCARRIER_VIEWS ?= $(BUILD)/cpr_subcarrier/views
export SUBCARRIER_VIEWS
GROUP_VIEWS := $(SUBCARRIER_VIEWS)/cpr_subcarrier.lef $(foreach corner,SS TT FF,$(SUBCARRIER_VIEWS)/cpr_subcarrier_$(corner).lib)

# yosys would map every flop to DFFHQx4, which has no scan twin, and the
# platform file overwrites DONT_USE_CELLS, so the full list goes on the command line
GROUP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

GROUP_ORFS_MAKE := $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/cpr_group/config.mk \
  WORK_HOME=$(GROUP_ORFS) \
  SUBCARRIER_VIEWS=$(abspath $(SUBCARRIER_VIEWS)) \
  DONT_USE_CELLS="$(GROUP_DONT_USE)" \
  NUM_CORES=$(THREADS)

GROUP_RTL := $(wildcard rtl/*.sv)
GROUP_SDC := $(wildcard constraints/cpr_group/*.sdc)
GROUP_COMMON := flow/cpr_group/settings.tcl flow/cpr_group/config.mk $(GROUP_SDC)

# one openroad session a stage, its log beside the database
define group_stage
	cd $(CURDIR) && openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/$(1).tcl > $(GROUP_DIR)/$(1).log 2>&1 \
	  || (tail -n 40 $(GROUP_DIR)/$(1).log; exit 1)
endef

.PHONY: cpr_group-synth cpr_group-floorplan cpr_group-place cpr_group-groute cpr_group-pictures cpr_group-report check-floorplan
.PHONY: cpr_group-cts cpr_group-route cpr_group-clocks cpr_group-route-report

cpr_group-synth: $(GROUP_DIR)/synth.v
cpr_group-floorplan: $(GROUP_DIR)/pdn.odb
cpr_group-place: $(GROUP_DIR)/placed.odb
cpr_group-groute: $(GROUP_DIR)/groute.odb
cpr_group-pictures: runs/cpr_group_placed.png
cpr_group-cts: $(GROUP_DIR)/cts.odb
cpr_group-route: $(GROUP_DIR)/final.gds

$(GROUP_DIR)/synth.v: $(GROUP_RTL) flow/cpr_group/config.mk $(GROUP_VIEWS)
	mkdir -p $(GROUP_DIR)
	$(GROUP_ORFS_MAKE) $(GROUP_RESULTS)/1_2_yosys.v
	cp $(GROUP_RESULTS)/1_2_yosys.v $@

$(GROUP_DIR)/floorplan.odb: $(GROUP_DIR)/synth.v $(GROUP_VIEWS) flow/cpr_group/floorplan.tcl flow/cpr_group/scan.tcl $(GROUP_COMMON)
	$(call group_stage,floorplan)

$(GROUP_DIR)/pdn.odb: $(GROUP_DIR)/floorplan.odb flow/cpr_group/pdn.tcl
	$(call group_stage,pdn)

$(GROUP_DIR)/placed.odb: $(GROUP_DIR)/pdn.odb flow/cpr_group/place.tcl flow/cpr_group/scan.tcl
	$(call group_stage,place)

$(GROUP_DIR)/groute.odb: $(GROUP_DIR)/placed.odb flow/cpr_group/groute.tcl
	$(call group_stage,groute)

$(GROUP_DIR)/tree.odb: $(GROUP_DIR)/placed.odb flow/cpr_group/tree.tcl $(GROUP_VIEWS)
	$(call group_stage,tree)

$(GROUP_DIR)/cts.odb: $(GROUP_DIR)/tree.odb flow/cpr_group/cts.tcl
	$(call group_stage,cts)

$(GROUP_DIR)/final.odb: $(GROUP_DIR)/cts.odb flow/cpr_group/route.tcl
	$(call group_stage,route)

# GDS, with the partitions as empty abstracts until their own GDS exists
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SUBCARRIER_GDS ?= $(BUILD)/cpr_subcarrier/final.gds
GROUP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SUBCARRIER_VIEWS)/cpr_subcarrier.lef
GROUP_GDS_IN = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(SUBCARRIER_GDS))
GROUP_ALLOW_EMPTY = $(if $(wildcard $(SUBCARRIER_GDS)),fakeram.*,fakeram.*|cpr_subcarrier)

$(GROUP_DIR)/final.gds: $(GROUP_DIR)/final.odb $(wildcard $(SUBCARRIER_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GROUP_DIR)/klayout.lyt --lef-files $(GROUP_LEFS) --reference-dir $(GROUP_DIR)
	GDS_ALLOW_EMPTY='$(GROUP_ALLOW_EMPTY)' klayout -zz -rd design_name=cpr_group \
	  -rd in_def=$(GROUP_DIR)/final.def -rd in_files="$(GROUP_GDS_IN)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(GROUP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(GROUP_DIR)/gds.log 2>&1 || (tail -n 20 $(GROUP_DIR)/gds.log; exit 1)

# skew and insertion delay through the hierarchy, at the slow and fast corners
CLOCK_DB ?= $(GROUP_DIR)/cts.odb
CLOCK_SPEF ?=
cpr_group-clocks: $(CLOCK_DB)
	for corner in SS FF; do \
	  CORNER=$$corner TOP_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_hierarchy.tcl \
	    > $(GROUP_DIR)/clocks_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(corner|top|u_|skew|insertion|sram|port|FAIL)' $(GROUP_DIR)/clocks_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

runs/cpr_group_placed.png: $(GROUP_DIR)/groute.odb flow/cpr_group/pictures.tcl flow/cpr_group/picture.tcl
	$(call group_stage,pictures)

# timing of the placed top in each sign-off mode
cpr_group-report: $(GROUP_DIR)/placed.odb flow/cpr_group/report.tcl
	for mode in func shift; do \
	  MODE=$$mode openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/report.tcl > $(GROUP_DIR)/report_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(worst|tns|cells|utilization)' $(GROUP_DIR)/report_$$mode.log | sed "s/^/$$mode: /"; \
	done

# timing of the routed top, one session a mode and corner
cpr_group-route-report: $(GROUP_DIR)/final.odb flow/cpr_group/report.tcl
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode STAGE=final CORNERS=$$corner openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/report.tcl \
	    > $(GROUP_DIR)/report_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(worst|tns|cells|utilization)' $(GROUP_DIR)/report_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

runs/cpr_group_routed.png: $(GROUP_DIR)/final.odb flow/cpr_group/routed_picture.tcl
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cpr_group/routed_picture.tcl \
	  > $(GROUP_DIR)/routed_picture.log 2>&1 || (tail -n 20 $(GROUP_DIR)/routed_picture.log; exit 1)

signoff/cpr_group.power.toml: $(GROUP_DIR)/pdn.odb flow/cpr_group/power_sources.tcl
	$(call group_stage,power_sources)

check-floorplan: $(GROUP_DIR)/placed.odb
	cd $(CURDIR) && openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
