# Hand-off views of the partition and of both revisions of the top, from
# their routed databases. Run after the databases are built.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-cpr_subcarrier handoff-base handoff-south signoff-south checks-south

handoff: handoff-cpr_subcarrier handoff-base handoff-south

handoff-cpr_subcarrier:
	bash scripts/handoff.sh cpr_subcarrier $(BUILD)/cpr_subcarrier $(HANDOFF)/cpr_subcarrier

handoff-base:
	bash scripts/handoff.sh cpr_group $(BUILD)/cpr_group constraints/cpr_group $(HANDOFF)/base

handoff-south:
	bash scripts/handoff.sh cpr_group $(SOUTH_DIR) $(SOUTH_SDC_DIR) $(HANDOFF)/south

# the whole sign-off run of the south revision, and every project check on
# it but the comparison of clocks with the base, which waits for the base's
# checks
signoff-south: cpr_group_south-route cpr_subcarrier-views $(SIGNOFF_AFTER_PARTITION)
	signoff run signoff/cpr_group_south.toml --out $(BUILD)/signoff/cpr_group_south $(SIGNOFF_FLAGS)

checks-south: cpr_group_south-route
	status=0; \
	$(MAKE) -k pin-order $(filter-out check-clock-revision check-floorplan-south,$(SOUTH_CHECKS)) check-south-changes || status=1; \
	$(MAKE) check-floorplan-south || status=1; \
	exit $$status
