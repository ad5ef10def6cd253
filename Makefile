# build/ is a link to a cache folder on the work machine, or a plain folder in a clean checkout
BUILD := build
THREADS ?= 8
export THREADS

.PHONY: all bench xcheck vectors lint signoff-bench early ci clean

all: cpr_subcarrier-place cpr_group-place

include flow/cpr_subcarrier.mk
include flow/cpr_group.mk
include flow/checks.mk

vectors:
	python3 model/gen_cases.py

bench:
	signoff run signoff/cpr_group.toml --only lock,design,bench --out $(BUILD)/signoff/bench_cpr_group
	signoff run signoff/cpr_subcarrier.toml --only lock,design,bench --out $(BUILD)/signoff/bench_cpr_subcarrier

xcheck:
	bash scripts/xcheck.sh

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/cpr_subcarrier $(BUILD)/cpr_group $(BUILD)/signoff
