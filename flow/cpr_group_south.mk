SOUTH_DIR := $(BUILD)/cpr_group_south
SOUTH_THREADS ?= 12
SOUTH_COMMON := eco/settings.tcl $(GROUP_COMMON) $(GROUP_VIEWS)

# one openroad session a round, its log beside the database
define south_stage
	mkdir -p $(SOUTH_DIR) && cd $(CURDIR) && $(2) openroad -no_init -no_splash -threads $(SOUTH_THREADS) -exit eco/$(1).tcl > $(SOUTH_DIR)/$(3).log 2>&1 \
	  || (tail -n 40 $(SOUTH_DIR)/$(3).log; exit 1)
endef

.PHONY: cpr_group_south-route cpr_group_south-report pin-order check-south-changes

cpr_group_south-route: $(SOUTH_DIR)/final.gds $(SOUTH_DIR)/final.spef

# Stamps as in flow/cpr_group.mk: each round runs again when the content of
# the base database, the previous round or the scripts changes.
$(SOUTH_DIR)/stamps/pins: $(GROUP_DIR)/final.odb $(GROUP_DIR)/final.spef FORCE
	@$(GROUP_STAMP) $@ "" $(GROUP_DIR)/final.odb $(GROUP_DIR)/final.spef eco/south.tcl $(SOUTH_COMMON)

$(SOUTH_DIR)/pins.odb: $(SOUTH_DIR)/stamps/pins
	$(call south_stage,south,,pins)

$(SOUTH_DIR)/stamps/pins_spef: $(SOUTH_DIR)/pins.odb FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/pins.odb eco/extract.tcl eco/settings.tcl

$(SOUTH_DIR)/pins.spef: $(SOUTH_DIR)/stamps/pins_spef
	$(call south_stage,extract,STAGE=pins,pins_extract)

$(SOUTH_DIR)/stamps/repair: $(SOUTH_DIR)/pins.spef FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/pins.odb $(SOUTH_DIR)/pins.spef eco/repair.tcl $(SOUTH_COMMON)

$(SOUTH_DIR)/repair.odb: $(SOUTH_DIR)/stamps/repair
	$(call south_stage,repair,FROM=pins ROUND=repair,repair)

$(SOUTH_DIR)/stamps/repair_spef: $(SOUTH_DIR)/repair.odb FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/repair.odb eco/extract.tcl eco/settings.tcl

$(SOUTH_DIR)/repair.spef: $(SOUTH_DIR)/stamps/repair_spef
	$(call south_stage,extract,STAGE=repair,repair_extract)

# closing rounds on the repair round's extracted parasitics, until one
# starts clean; they write the revision's final database, DEF and netlist
$(SOUTH_DIR)/stamps/final: $(SOUTH_DIR)/repair.spef FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/repair.odb $(SOUTH_DIR)/repair.spef eco/close.tcl eco/extract.tcl $(SOUTH_COMMON)

$(SOUTH_DIR)/final.odb: $(SOUTH_DIR)/stamps/final
	$(call south_stage,close,,final)

$(SOUTH_DIR)/final.def $(SOUTH_DIR)/final.v: $(SOUTH_DIR)/final.odb ;

$(SOUTH_DIR)/stamps/final_spef: $(SOUTH_DIR)/final.odb FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/final.odb eco/extract.tcl eco/settings.tcl

$(SOUTH_DIR)/final.spef: $(SOUTH_DIR)/stamps/final_spef
	$(call south_stage,extract,STAGE=final,final_extract)

# GDS merged with the partition's, as for the base
$(SOUTH_DIR)/stamps/gds: $(SOUTH_DIR)/final.def FORCE
	@$(GROUP_STAMP) $@ "" $(SOUTH_DIR)/final.def $(wildcard $(SUBCARRIER_GDS))

$(SOUTH_DIR)/final.gds: $(SOUTH_DIR)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SOUTH_DIR)/klayout.lyt --lef-files $(GROUP_LEFS) --reference-dir $(SOUTH_DIR)
	GDS_ALLOW_EMPTY='$(GROUP_ALLOW_EMPTY)' klayout -zz -rd design_name=cpr_group \
	  -rd in_def=$(SOUTH_DIR)/final.def -rd in_files="$(GROUP_GDS_IN)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(SOUTH_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SOUTH_DIR)/gds.log 2>&1 || (tail -n 20 $(SOUTH_DIR)/gds.log; exit 1)

# timing of the base and the revision at the revision's sign-off constraints,
# one session a mode and corner
cpr_group_south-report: $(SOUTH_DIR)/final.spef
	for revision in base south; do for mode in func shift; do for corner in slow fast; do \
	  if [ $$revision = base ]; then dir=$(GROUP_DIR); else dir=$(SOUTH_DIR); fi; \
	  DB=$$dir/final.odb SPEF=$$dir/final.spef MODE=$$mode CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(SOUTH_THREADS) -exit eco/report.tcl \
	    > $(SOUTH_DIR)/report_$${revision}_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(func|shift) ' $(SOUTH_DIR)/report_$${revision}_$${mode}_$$corner.log | sed "s/^/$$revision: /"; \
	done; done; done

runs/cpr_group_south_routed.png: $(SOUTH_DIR)/final.odb eco/routed_picture.tcl
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/routed_picture.tcl \
	  > $(SOUTH_DIR)/routed_picture.log 2>&1 || (tail -n 20 $(SOUTH_DIR)/routed_picture.log; exit 1)

# pin order of both revisions, from their routed databases
PIN_ORDER_DIR := $(BUILD)/pin_order
pin-order: $(PIN_ORDER_DIR)/cpr_group.txt $(PIN_ORDER_DIR)/cpr_group_south.txt

$(PIN_ORDER_DIR)/cpr_group.txt: $(GROUP_DIR)/final.odb scripts/pin_order.tcl
	mkdir -p $(PIN_ORDER_DIR)
	DB=$< OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl

$(PIN_ORDER_DIR)/cpr_group_south.txt: $(SOUTH_DIR)/final.odb scripts/pin_order.tcl
	mkdir -p $(PIN_ORDER_DIR)
	DB=$< OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl

# cells added or moved against the base, and every register on its clock net and chain position
check-south-changes: $(GROUP_DIR)/final.odb $(SOUTH_DIR)/final.odb
	BASE=$(GROUP_DIR)/final.odb REVISION=$(SOUTH_DIR)/final.odb openroad -no_init -no_splash -threads 1 -exit scripts/eco_changes.tcl
