# build/ is a link to a cache folder on the work machine, or a plain folder in a clean checkout
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all bench xcheck ring-reset vectors signoff signoff-cpr_subcarrier signoff-cpr_group checks-cpr_group ci clean

all: cpr_subcarrier-place cpr_group-place

# The top's runs read the partition's own run (levels, and its power), and a
# run empties its folder first, so in make signoff they wait for it.
SIGNOFF_AFTER_PARTITION := $(if $(filter signoff,$(MAKECMDGOALS)),signoff-cpr_subcarrier)

include flow/cpr_subcarrier.mk
include flow/cpr_group.mk
include flow/checks.mk
include flow/cpr_group_south.mk
include flow/handoff.mk

vectors:
	python3 model/gen_cases.py

bench:
	signoff run signoff/cpr_group.toml --only lock,design,bench --out $(BUILD)/signoff/bench_cpr_group
	signoff run signoff/cpr_subcarrier.toml --only lock,design,bench --out $(BUILD)/signoff/bench_cpr_subcarrier

xcheck:
	bash scripts/xcheck.sh

ring-reset:
	bash scripts/ring_reset.sh

# Every level and both revisions of the top to GDS, the whole sign-off run of
# each, and the project's own checks. With make -k -j4 the partition's
# sign-off runs beside the top's flow, and the sign-off runs and checks of
# both revisions beside each other.
# SIGNOFF_FLAGS=--release makes every sign-off run a release run.
signoff: signoff-cpr_subcarrier signoff-cpr_group checks-cpr_group signoff-south checks-south check-clock-revision

SIGNOFF_FLAGS ?=

signoff-cpr_subcarrier: cpr_subcarrier-route cpr_subcarrier-views
	signoff run signoff/cpr_subcarrier.toml --out $(BUILD)/signoff/cpr_subcarrier $(SIGNOFF_FLAGS)

signoff-cpr_group: cpr_group-route $(SIGNOFF_AFTER_PARTITION)
	signoff run signoff/cpr_group.toml --out $(BUILD)/signoff/cpr_group $(SIGNOFF_FLAGS)

checks-cpr_group: cpr_group-route
	status=0; \
	$(MAKE) check-scan check-vt check-idle-power CHECK_STAGE=final || status=1; \
	$(MAKE) check-flat-timing check-clocks check-active || status=1; \
	$(MAKE) check-floorplan xcheck ring-reset || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/cpr_subcarrier $(BUILD)/cpr_group $(BUILD)/signoff
