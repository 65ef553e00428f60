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

# The top bench on release 1.2's RTL, a copy of rtl/ with release 1.4's and
# release 1.3's mends taken out. Exactly the runs resets and config must fail, on the
# cases of those mends. The self-test reads a bench run of the current RTL,
# where the same check must fail.
.PHONY: bench-top-1.2 bench-top-1.2-selftest
REL12_OUT = build/signoff/bench_top_rel12
REL12_CURRENT ?= build/ci/signoff/bpa_top/bench

# $(call rel12_cases_fail,BENCH_FOLDER): the mends' cases failed there
define rel12_cases_fail
for name in reset_power_up reset_status_read reset_coef_read; do \
  grep -q "^CASE $$name FAIL" $(1)/run.test=resets.log \
    || { echo "bench-top-1.2: $$name did not fail in $(1)"; exit 1; }; \
  echo "bench-top-1.2: $$(grep -m1 "^CASE $$name FAIL" $(1)/run.test=resets.log)"; \
done; \
line=$$(grep -m1 '^idle channels clocked by accesses: STATUS changed after [1-9]' $(1)/run.test=config.log) \
  || { echo "bench-top-1.2: no idle channel's STATUS changed in $(1)"; exit 1; }; \
echo "bench-top-1.2: $$line"
endef

bench-top-1.2:
	rm -rf build/rel12
	mkdir -p build/rel12
	cp -r rtl build/rel12/
	patch -R -p1 -s -d build/rel12 < tests/release_1.4/rtl.patch
	patch -R -p1 -s -d build/rel12 < tests/release_1.3/rtl.patch
	sed 's#"rtl/#"build/rel12/rtl/#' designs/bpa_top.json > build/rel12/bpa_top.json
	signoff run signoff/bpa_top.toml -D design=build/rel12/bpa_top.json --only bench --out $(REL12_OUT) \
	  > build/rel12/bench.log 2>&1 || true
	grep -E '^(PASS|FAIL) +bench|^ +fail ' build/rel12/bench.log
	test "$$(grep -c '^ *fail ' build/rel12/bench.log)" = 2 \
	  && grep -q '^ *fail run/test=resets:' build/rel12/bench.log \
	  && grep -q '^ *fail run/test=config:' build/rel12/bench.log \
	  || { echo "bench-top-1.2: a run other than resets and config failed, or one of them passed"; exit 1; }
	@$(call rel12_cases_fail,$(REL12_OUT)/bench)

bench-top-1.2-selftest:
	mkdir -p build/rel12
	! ( $(call rel12_cases_fail,$(REL12_CURRENT)) ) > build/rel12/selftest.log 2>&1 \
	  || { echo "selftest: the release 1.2 check passes the current RTL's runs"; exit 1; }
	@echo "selftest: the release 1.2 check fails on the current RTL's runs ($$(tail -1 build/rel12/selftest.log))"

include flow/part.mk
include scripts/checks.mk
include flow/top.mk
include flow/flat/flat.mk
include sim/sims.mk
include sim/scan/scan.mk
include sim/mbist/mbist.mk
include flow/handoff.mk
