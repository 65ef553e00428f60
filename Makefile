# Bongo-BPA burst analyzer: benches, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci test model-test bench-part bench-top signoff release checksums

all: part-signoff top-gds

# Every level from synthesis to GDS, the sign-off command at each level (its
# figures recorded in runs/signoff.csv), the project's own checks and
# simulations on RTL and on the final netlists, and the hand-off views.
# The partition's run comes first: the top's stages read its views and GDS
# without listing them. The partition's sign-off then runs beside the top's
# stages, and the top's beside the checks that read its final files. -k lets
# every check run when a sign-off fails; the status is kept.
# The top's DRC markers are placed by nested-drc after its run. The
# checksums of the build's files go to build/checksums.txt once both levels
# have their GDS, and every own check's self-test runs after the hand-off.
# make release is the same with RELEASE=1: each level's sign-off is followed
# by signoff run --release on the same files, which compares its figures with
# the record that the first run wrote.
RELEASE ?= 0
SIGNOFF_RUN ?= $(shell git rev-parse --short HEAD)
release_on = $(filter 1,$(RELEASE))

signoff:
	$(MAKE) part-gds part-views
	status=0; \
	$(MAKE) -k -j 4 $(if $(release_on),part-signoff-release,part-signoff) top-gds top-bumps \
	  sim-reset4 sim-poweroff || status=1; \
	$(MAKE) checksums || status=1; \
	$(MAKE) -k -j 4 top-signoff final-checks flat-timing sim-scan sim-mbist sim-poweroff-netlist wells \
	  chain-entry || status=1; \
	$(MAKE) nested-drc || status=1; \
	$(MAKE) handoff HANDOFF_RUN=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) -k -j 4 $(SELFTESTS) || status=1; \
	$(if $(release_on),$(MAKE) top-release || status=1;) \
	exit $$status

# Every own check's self-test, each on a bad copy of the run's own files,
# after the checks themselves (nested-drc-selftest reads the top's sign-off
# markers)
SELFTESTS = final-checks-selftest sim-scan-selftest nested-drc-selftest wells-selftest \
  sim-mbist-selftest sim-poweroff-selftest handoff-selftest chain-entry-selftest

# Checksums of both levels' netlists, placed and final DEFs and GDS, and of
# the partition's views, for the run record
checksums:
	scripts/checksums.sh build/checksums.txt

release:
	$(MAKE) signoff RELEASE=1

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
