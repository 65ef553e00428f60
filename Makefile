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

# The current RTL's top bench run, which the self-tests below read
BENCH_TOP_CURRENT ?= build/ci/signoff/bpa_top/bench

# $(call patched_top_bench,FOLDER,OUT,RUNS): the top bench through signoff on
# the copy of rtl/ in FOLDER, where exactly the named runs must fail (names
# in sorted order, any other failed item counted too)
define patched_top_bench
sed 's#"rtl/#"$(1)/rtl/#' designs/bpa_top.json > $(1)/bpa_top.json
signoff run signoff/bpa_top.toml -D design=$(1)/bpa_top.json --only bench --out $(2) \
  > $(1)/bench.log 2>&1 || true
grep -E '^(PASS|FAIL) +bench|^ +fail ' $(1)/bench.log
failed="$$(sed -En 's#^ *fail (run/test=)?([^: ]*).*#\2#p' $(1)/bench.log | sort | xargs)"; \
  test "$$failed" = "$(3)" \
  || { echo "$@: the runs that failed are '$$failed', not '$(3)'"; exit 1; }
endef

# The top bench on release 1.2's RTL, a copy of rtl/ with release 1.4's and
# release 1.3's mends taken out. Exactly the runs resets and config must fail, on the
# cases of those mends. The self-test reads a bench run of the current RTL,
# where the same check must fail.
.PHONY: bench-top-1.2 bench-top-1.2-selftest
REL12_OUT = build/signoff/bench_top_rel12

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
	$(call patched_top_bench,build/rel12,$(REL12_OUT),config resets)
	@$(call rel12_cases_fail,$(REL12_OUT)/bench)

bench-top-1.2-selftest:
	mkdir -p build/rel12
	! ( $(call rel12_cases_fail,$(BENCH_TOP_CURRENT)) ) > build/rel12/selftest.log 2>&1 \
	  || { echo "selftest: the release 1.2 check passes the current RTL's runs"; exit 1; }
	@echo "selftest: the release 1.2 check fails on the current RTL's runs ($$(tail -1 build/rel12/selftest.log))"

# The top bench on a copy of rtl/ with a one-line fault from tests/faults,
# where the bist run alone must fail, on the untested flags after a power
# cycle. The self-test reads a bench run of the current RTL, where the same
# check must fail.
.PHONY: bench-top-faults bench-top-faults-selftest
FAULTS_OUT = build/signoff/bench_top_faults

# $(call untested_fault_caught,BENCH_FOLDER): the bist run failed there on the flags
define untested_fault_caught
line=$$(grep -m1 '^ERROR .*BIST_STATUS in OFF after a run with VDD_BA on' $(1)/run.test=bist.log) \
  || { echo "bench-top-faults: the bist run did not fail on the untested flags in $(1)"; exit 1; }; \
echo "bench-top-faults: $$line"
endef

bench-top-faults:
	rm -rf build/faults
	mkdir -p build/faults
	cp -r rtl build/faults/
	patch -p1 -s -d build/faults < tests/faults/mbist_untested_start.patch
	$(call patched_top_bench,build/faults,$(FAULTS_OUT),bist)
	@$(call untested_fault_caught,$(FAULTS_OUT)/bench)

bench-top-faults-selftest:
	mkdir -p build/faults
	! ( $(call untested_fault_caught,$(BENCH_TOP_CURRENT)) ) > build/faults/selftest.log 2>&1 \
	  || { echo "selftest: the fault check passes the current RTL's runs"; exit 1; }
	@echo "selftest: the fault check fails on the current RTL's runs ($$(tail -1 build/faults/selftest.log))"

include flow/part.mk
include scripts/checks.mk
include flow/top.mk
include flow/flat/flat.mk
include sim/sims.mk
include sim/scan/scan.mk
include sim/mbist/mbist.mk
include flow/handoff.mk
