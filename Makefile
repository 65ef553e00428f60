# Bongo-BPA burst analyzer: benches, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci test model-test bench-part bench-top signoff

all: part-signoff top-gds

# Every level from synthesis to GDS, the sign-off command at each level and
# the project's own checks and simulations, on RTL and on the final
# netlists. The partition's run comes first, because the top's check of its
# levels reads it.
# The top's DRC markers are placed by nested-drc after its run.
signoff: part-signoff sim-reset4 sim-poweroff top-gds
	$(MAKE) final-checks flat-timing sim-scan sim-mbist sim-poweroff-netlist wells
	signoff run signoff/bpa_top.toml --out build/signoff/bpa_top_full -j 4; status=$$?; \
	$(MAKE) nested-drc || status=1; exit $$status

# Continuous integration, the test command
ci:
	scripts/ci.sh

test: ci

model-test:
	python3 model/test_model.py

# Benches on the RTL through the sign-off tool
bench-part:
	signoff run signoff/bpa_part.toml --only lock,design,bench --out build/signoff/bench_part

bench-top:
	signoff run signoff/bpa_top.toml --only lock,design,bench --out build/signoff/bench_top

include flow/part.mk
include scripts/checks.mk
include flow/top.mk
include flow/flat/flat.mk
include sim/sims.mk
include sim/scan/scan.mk
include sim/mbist/mbist.mk
include flow/handoff.mk
