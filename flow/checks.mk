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
