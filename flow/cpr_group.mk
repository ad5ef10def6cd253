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

cpr_group-synth: $(GROUP_DIR)/synth.v
cpr_group-floorplan: $(GROUP_DIR)/pdn.odb
cpr_group-place: $(GROUP_DIR)/placed.odb
cpr_group-groute: $(GROUP_DIR)/groute.odb
cpr_group-pictures: runs/cpr_group_placed.png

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

runs/cpr_group_placed.png: $(GROUP_DIR)/groute.odb flow/cpr_group/pictures.tcl flow/cpr_group/picture.tcl
	$(call group_stage,pictures)

# timing of the placed top in each sign-off mode
cpr_group-report: $(GROUP_DIR)/placed.odb flow/cpr_group/report.tcl
	for mode in func shift; do \
	  MODE=$$mode openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/report.tcl > $(GROUP_DIR)/report_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(worst|tns|cells|utilization)' $(GROUP_DIR)/report_$$mode.log | sed "s/^/$$mode: /"; \
	done

signoff/cpr_group.power.toml: $(GROUP_DIR)/pdn.odb flow/cpr_group/power_sources.tcl
	$(call group_stage,power_sources)

check-floorplan: $(GROUP_DIR)/placed.odb
	cd $(CURDIR) && openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
