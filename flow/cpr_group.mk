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
GROUP_COMMON := flow/cpr_group/settings.tcl flow/kit_libs.tcl flow/cpr_group/config.mk $(GROUP_SDC)

# one openroad session a stage, its log beside the database
define group_stage
	cd $(CURDIR) && openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/$(1).tcl > $(GROUP_DIR)/$(1).log 2>&1 \
	  || (tail -n 40 $(GROUP_DIR)/$(1).log; exit 1)
endef

.PHONY: cpr_group-synth cpr_group-floorplan cpr_group-place cpr_group-groute cpr_group-pictures cpr_group-report check-floorplan
.PHONY: cpr_group-cts cpr_group-route cpr_group-route-report

cpr_group-synth: $(GROUP_DIR)/synth.v
cpr_group-floorplan: $(GROUP_DIR)/pdn.odb
cpr_group-place: $(GROUP_DIR)/placed.odb
cpr_group-groute: $(GROUP_DIR)/groute.odb
cpr_group-pictures: runs/cpr_group_placed.png
cpr_group-cts: $(GROUP_DIR)/cts.odb
cpr_group-route: $(GROUP_DIR)/final.gds

# Each stage runs again when the content of its inputs changes: the stamp
# holds a hash of the previous stage's result, the scripts, the settings and
# the partition views, and is rewritten only when that hash changes.
GROUP_STAMP = sh flow/scripts/stamp.sh
GROUP_STAGE_INPUTS = $(GROUP_COMMON) $(GROUP_VIEWS)

$(GROUP_DIR)/stamps/synth: $(GROUP_VIEWS) FORCE
	@$(GROUP_STAMP) $@ "$(GROUP_DONT_USE)" $(GROUP_RTL) flow/cpr_group/config.mk flow/cpr_group/synth_keep.tcl \
	  $(SUBCARRIER_VIEWS)/cpr_subcarrier.lef $(SUBCARRIER_VIEWS)/cpr_subcarrier_SS.lib

$(GROUP_DIR)/synth.v: $(GROUP_DIR)/stamps/synth
	mkdir -p $(GROUP_DIR)
	rm -rf $(GROUP_ORFS)
	$(GROUP_ORFS_MAKE) $(GROUP_RESULTS)/1_2_yosys.v
	cp $(GROUP_RESULTS)/1_2_yosys.v $@

# group_stamped_stage(result, previous result, script, other scripts)
define group_stamped_stage
$(GROUP_DIR)/stamps/$(1): $(2) $(GROUP_VIEWS) FORCE
	@$$(GROUP_STAMP) $$@ "" $(2) flow/cpr_group/$(3).tcl $(4) $$(GROUP_STAGE_INPUTS)

$(GROUP_DIR)/$(1).odb: $(GROUP_DIR)/stamps/$(1)
	$$(call group_stage,$(3))
endef

$(eval $(call group_stamped_stage,floorplan,$(GROUP_DIR)/synth.v,floorplan,flow/cpr_group/scan.tcl))
$(eval $(call group_stamped_stage,pdn,$(GROUP_DIR)/floorplan.odb,pdn))
$(eval $(call group_stamped_stage,placed,$(GROUP_DIR)/pdn.odb,place,flow/cpr_group/scan.tcl))
$(eval $(call group_stamped_stage,groute,$(GROUP_DIR)/placed.odb,groute))
$(eval $(call group_stamped_stage,tree,$(GROUP_DIR)/placed.odb,tree,$(SUBCARRIER_VIEWS)/cpr_subcarrier_insertion.txt))
$(GROUP_DIR)/stamps/tree: $(SUBCARRIER_VIEWS)/cpr_subcarrier_insertion.txt
$(eval $(call group_stamped_stage,cts,$(GROUP_DIR)/tree.odb,cts))
$(eval $(call group_stamped_stage,routed,$(GROUP_DIR)/cts.odb,route))
$(eval $(call group_stamped_stage,final,$(GROUP_DIR)/routed.spef,eco,flow/cpr_group/extract.tcl))

$(GROUP_DIR)/stamps/routed_spef: $(GROUP_DIR)/routed.odb FORCE
	@$(GROUP_STAMP) $@ "" $(GROUP_DIR)/routed.odb flow/cpr_group/extract.tcl flow/cpr_group/settings.tcl

$(GROUP_DIR)/routed.spef: $(GROUP_DIR)/stamps/routed_spef
	$(call group_stage,extract)

$(GROUP_DIR)/final.def $(GROUP_DIR)/final.v $(GROUP_DIR)/final.spef: $(GROUP_DIR)/final.odb ;

# GDS, merged with the partition's
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SUBCARRIER_GDS ?= $(BUILD)/cpr_subcarrier/final.gds
GROUP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SUBCARRIER_VIEWS)/cpr_subcarrier.lef
GROUP_GDS_IN = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SUBCARRIER_GDS)
GROUP_ALLOW_EMPTY = fakeram.*

$(GROUP_DIR)/stamps/gds: $(GROUP_DIR)/final.def $(SUBCARRIER_GDS) FORCE
	@$(GROUP_STAMP) $@ "" $(GROUP_DIR)/final.def $(SUBCARRIER_GDS)

$(GROUP_DIR)/final.gds: $(GROUP_DIR)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GROUP_DIR)/klayout.lyt --lef-files $(GROUP_LEFS) --reference-dir $(GROUP_DIR)
	GDS_ALLOW_EMPTY='$(GROUP_ALLOW_EMPTY)' klayout -zz -rd design_name=cpr_group \
	  -rd in_def=$(GROUP_DIR)/final.def -rd in_files="$(GROUP_GDS_IN)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(GROUP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(GROUP_DIR)/gds.log 2>&1 || (tail -n 20 $(GROUP_DIR)/gds.log; exit 1)

runs/cpr_group_placed.png: $(GROUP_DIR)/groute.odb flow/cpr_group/pictures.tcl flow/cpr_group/picture.tcl
	$(call group_stage,pictures)

# timing of the placed top in each sign-off mode
cpr_group-report: $(GROUP_DIR)/placed.odb flow/cpr_group/report.tcl
	for mode in func shift; do \
	  MODE=$$mode openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/report.tcl > $(GROUP_DIR)/report_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(worst|tns|cells|utilization|sym_)' $(GROUP_DIR)/report_$$mode.log | sed "s/^/$$mode: /"; \
	done

# timing of the routed top, one session a mode and corner
cpr_group-route-report: $(GROUP_DIR)/final.odb flow/cpr_group/report.tcl
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode STAGE=final CORNERS=$$corner openroad -no_init -no_splash -threads $(THREADS) -exit flow/cpr_group/report.tcl \
	    > $(GROUP_DIR)/report_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(worst|tns|cells|utilization|sym_)' $(GROUP_DIR)/report_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

runs/cpr_group_routed.png: $(GROUP_DIR)/final.odb flow/cpr_group/routed_picture.tcl
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cpr_group/routed_picture.tcl \
	  > $(GROUP_DIR)/routed_picture.log 2>&1 || (tail -n 20 $(GROUP_DIR)/routed_picture.log; exit 1)

signoff/cpr_group.power.toml: $(GROUP_DIR)/pdn.odb flow/cpr_group/power_sources.tcl
	$(call group_stage,power_sources)

check-floorplan: $(GROUP_DIR)/placed.odb
	cd $(CURDIR) && openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
