# databases under check: the placed ones until routing, then CHECK_STAGE=final
CHECK_STAGE ?= placed
CHECK_SUBCARRIER_DB ?= $(BUILD)/cpr_subcarrier/$(CHECK_STAGE).odb
CHECK_GROUP_DB ?= $(BUILD)/cpr_group/$(CHECK_STAGE).odb

# extracted parasitics of the routed databases, one extraction serving every corner
ifeq ($(CHECK_STAGE),final)
CHECK_GROUP_SPEF ?= $(BUILD)/cpr_group/final.spef
CHECK_SUBCARRIER_SPEF ?= $(BUILD)/cpr_subcarrier/views/cpr_subcarrier_TT.spef
endif

CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 1

.PHONY: check-scan check-vt check-idle-power

# shift through every chain, the partition alone and the top with its partitions
check-scan:
	bash scripts/scan_shift.sh cpr_subcarrier $(CHECK_SUBCARRIER_DB)
	bash scripts/scan_shift.sh cpr_group $(CHECK_GROUP_DB) $(CHECK_SUBCARRIER_DB)

# SLVT share of each level's standard cells
check-vt:
	$(CHECK_OPENROAD) -db $(CHECK_SUBCARRIER_DB) scripts/vt_share.tcl
	$(CHECK_OPENROAD) -db $(CHECK_GROUP_DB) scripts/vt_share.tcl

# standard-cell power of the unassigned group against the workload
check-idle-power:
	bash scripts/idle_power.sh $(if $(CHECK_GROUP_SPEF)$(CHECK_SUBCARRIER_SPEF),-s "$(CHECK_GROUP_SPEF)" -p "$(CHECK_SUBCARRIER_SPEF)") \
	  $(CHECK_GROUP_DB) $(CHECK_SUBCARRIER_DB)

# flat timing and the core clock through the hierarchy, on the routed netlists of both levels
TOP_NETLIST ?= $(BUILD)/cpr_group/final.v
TOP_SPEF ?= $(BUILD)/cpr_group/final.spef
FLAT_CHECK = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) bash scripts/flat_timing.sh

.PHONY: check-flat-timing check-clocks

check-flat-timing:
	$(FLAT_CHECK) timing

check-clocks:
	$(FLAT_CHECK) clocks

# gating check on each partition's active pin, and the top's path to it
# against the 30% share that the partition's constraints leave the top
.PHONY: check-active
check-active:
	$(FLAT_CHECK) active

# South revision: the ECO's routed top with its own constraints, on the
# routed partition of the base
SOUTH_DIR ?= $(BUILD)/cpr_group_south
SOUTH_SDC_DIR := constraints/cpr_group_south
SOUTH_SUBCARRIER_DB := $(BUILD)/cpr_subcarrier/final.odb
SOUTH_SUBCARRIER_SPEF := $(BUILD)/cpr_subcarrier/views/cpr_subcarrier_TT.spef
SOUTH_FLAT_CHECK = TOP_NETLIST=$(SOUTH_DIR)/final.v TOP_SPEF=$(SOUTH_DIR)/final.spef SDC_DIR=$(SOUTH_SDC_DIR) \
  FLAT_OUT=$(BUILD)/flat_south bash scripts/flat_timing.sh
SOUTH_CHECKS := check-scan-south check-vt-south check-idle-power-south check-flat-timing-south \
  check-clocks-south check-active-south check-clock-revision check-floorplan-south

.PHONY: $(SOUTH_CHECKS)

check-scan-south:
	SCAN_DIR=$(BUILD)/dft/scan_cpr_group_south bash scripts/scan_shift.sh cpr_group $(SOUTH_DIR)/final.odb $(SOUTH_SUBCARRIER_DB)

check-vt-south:
	$(CHECK_OPENROAD) -db $(SOUTH_DIR)/final.odb scripts/vt_share.tcl

check-idle-power-south:
	POWER_DIR=$(BUILD)/dft/power_south bash scripts/idle_power.sh -s $(SOUTH_DIR)/final.spef -p $(SOUTH_SUBCARRIER_SPEF) \
	  $(SOUTH_DIR)/final.odb $(SOUTH_SUBCARRIER_DB)

check-flat-timing-south:
	$(SOUTH_FLAT_CHECK) timing

check-clocks-south:
	$(SOUTH_FLAT_CHECK) clocks

check-active-south:
	$(SOUTH_FLAT_CHECK) active

# figures of the two clock checks, the base's from make check-clocks; in
# make signoff, after both
check-clock-revision: $(if $(filter signoff,$(MAKECMDGOALS)),checks-cpr_group checks-south)
	tclsh scripts/clock_revision.tcl $(BUILD)/flat $(TOP_NETLIST) $(BUILD)/flat_south $(SOUTH_DIR)/final.v

check-floorplan-south:
	REVISION=south TOP_DB=$(SOUTH_DIR)/final.odb BASE_DB=$(BUILD)/cpr_group/final.odb PARTITION_DB=$(SOUTH_SUBCARRIER_DB) \
	  PIN_ORDER=$(BUILD)/pin_order/cpr_group_south.txt openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
