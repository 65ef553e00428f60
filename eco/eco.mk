# Functional ECO 1 on release 1.1's routed top, run from the project root

ECO_BUILD = build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# The frozen RTL, benches and model, copied and patched
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell git ls-files rtl tb model)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL with the top's frozen settings, as
# orfs_synth does it for the top
ECO_TOP = $(ECO_BUILD)/top
ECO_ORFS = $(ECO_BUILD)/orfs

.PHONY: eco-synth

eco-synth: $(ECO_TOP)/synth.v

# The bench's patch does not touch the RTL, so only the RTL's patch and
# sources start synthesis again
$(ECO_TOP)/synth.v: eco/rtl.patch $(shell git ls-files rtl) eco/top_config.mk flow/top/config.mk \
  flow/common/synth.mk $(TOP_SDC) | $(ECO_SRC)/applied
	rm -rf $(ECO_ORFS)
	mkdir -p $(ECO_TOP)/logs
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/eco/top_config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_ORFS) \
	  'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
	  NUM_CORES=1 \
	  $(CURDIR)/$(ECO_ORFS)/results/asap7/bpa_top/base/1_2_yosys.v \
	  > $(ECO_TOP)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(ECO_TOP)/logs/1_synth.log; exit 1; }
	sed -E '/^ *\(\* src = "[^"]*" \*\)$$/d' $(ECO_ORFS)/results/asap7/bpa_top/base/1_2_yosys.v > $@
	! grep -q 'src = ' $@ || { echo "the ECO's synth.v keeps source attributes"; exit 1; }
	cp $(ECO_ORFS)/reports/asap7/bpa_top/base/synth_stat.txt $(ECO_TOP)/synth_stat.txt

# Take-over plan: both synthesized netlists as Yosys JSON, the routed
# database's cells, and the changed cones (eco/cone_take_over.py)
ECO_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL,\
  $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))))
ECO_MACRO_LIBERTY = $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x28,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib) $(PART_VIEWS)/bpa_part_slow.lib

# $(call netlist_json,NETLIST,JSON)
define netlist_json
yosys -q -p '$(foreach lib,$(ECO_LIBERTY) $(ECO_MACRO_LIBERTY),read_liberty -lib $(lib);) \
  read_verilog $(1); hierarchy -top bpa_top; write_json $(2)' > $(ECO_TOP)/logs/json.log 2>&1 \
  || { tail -20 $(ECO_TOP)/logs/json.log; exit 1; }
endef

.PHONY: eco-plan eco-take-over eco-final eco-gds

eco-plan: $(ECO_TOP)/plan.tcl
eco-take-over: $(ECO_TOP)/take_over.odb
eco-final: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/plan.tcl: $(ECO_TOP)/synth.v $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb eco/cone_take_over.py \
  eco/instances.tcl
	mkdir -p $(ECO_TOP)/reports
	$(call netlist_json,$(TOP_BUILD)/synth.v,$(ECO_TOP)/frozen.json)
	$(call netlist_json,$(ECO_TOP)/synth.v,$(ECO_TOP)/synth.json)
	ECO_DB=$(TOP_BUILD)/final.odb ECO_OUT=$(ECO_TOP)/frozen_cells.txt $(TOP_OPENROAD) eco/instances.tcl \
	  > $(ECO_TOP)/logs/instances.log 2>&1 || { tail -20 $(ECO_TOP)/logs/instances.log; exit 1; }
	python3 eco/cone_take_over.py --old $(ECO_TOP)/frozen.json --new $(ECO_TOP)/synth.json \
	  --database $(ECO_TOP)/frozen_cells.txt --liberty $(ECO_LIBERTY) \
	  --plan $@ --report $(ECO_TOP)/reports/plan.txt > $(ECO_TOP)/logs/plan.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/plan.log; exit 1; }

# The take-over on release 1.1's final database, with its routing
ECO_ENV = $(TOP_ENV) TOP_DIR=$(ECO_TOP) ECO_DIR=$(ECO_TOP) ECO_START=$(TOP_BUILD) ECO_PLAN=$(ECO_TOP)/plan.tcl

$(ECO_TOP)/take_over.odb: $(ECO_TOP)/plan.tcl eco/take_over.tcl flow/top/eco_cells.tcl
	$(need_views)
	rm -f $(ECO_TOP)/reports/take_over_access_pins.txt $(ECO_TOP)/reports/take_over_attempts.txt
	for attempt in 1 2 3; do \
	  rm -f $(ECO_TOP)/reports/take_over_drc.rpt*; \
	  if $(ECO_ENV) $(TOP_ROUTE_OPENROAD) eco/take_over.tcl > $(ECO_TOP)/logs/take_over.log 2>&1; then \
	    echo "take-over attempt $$attempt: finished" | tee -a $(ECO_TOP)/reports/take_over_attempts.txt; break; \
	  fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_TOP)/logs/take_over.log | head -1); \
	  cp $(ECO_TOP)/logs/take_over.log $(ECO_TOP)/logs/take_over_attempt$$attempt.log; \
	  test -n "$$pin" || { echo "take-over attempt $$attempt: failed" >> $(ECO_TOP)/reports/take_over_attempts.txt; \
	    tail -40 $(ECO_TOP)/logs/take_over.log; exit 1; }; \
	  echo "take-over attempt $$attempt: stopped on DRT-1231 at $$pin" | tee -a $(ECO_TOP)/reports/take_over_attempts.txt; \
	  echo "$$pin" >> $(ECO_TOP)/reports/take_over_access_pins.txt; \
	  test $$attempt -lt 3 || { tail -40 $(ECO_TOP)/logs/take_over.log; exit 1; }; \
	done

# One round of the top's closure ECO (flow/top/eco.tcl) on the take-over's
# routed database, to 2 ps, for what the route leaves of the new cones:
# its extraction, shift-mode port slacks and repairs, in the ECO's folder
$(ECO_TOP)/repair.odb: $(ECO_TOP)/take_over.odb $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_SOURCE=take_over ECO_NAME=repair $(TOP_OPENROAD) flow/top/eco_extract.tcl \
	  > $(ECO_TOP)/logs/repair_extract.log 2>&1 || { tail -40 $(ECO_TOP)/logs/repair_extract.log; exit 1; }
	$(ECO_ENV) SHIFT_DB=$(ECO_TOP)/take_over.odb SHIFT_SPEF=$(ECO_TOP)/repair.spef \
	  SHIFT_REPORT=$(ECO_TOP)/reports/repair_shift_ports.txt $(TOP_OPENROAD) flow/top/shift_hold.tcl \
	  > $(ECO_TOP)/logs/repair_shift.log 2>&1 || { tail -40 $(ECO_TOP)/logs/repair_shift.log; exit 1; }
	$(ECO_ENV) ECO_SOURCE=take_over ECO_NAME=repair ECO_MARGIN=2 $(TOP_ROUTE_OPENROAD) flow/top/eco.tcl \
	  > $(ECO_TOP)/logs/repair.log 2>&1 || { tail -40 $(ECO_TOP)/logs/repair.log; exit 1; }

# The final stage reads the take-over's database, whose two repairs of the
# new cones (on placement and on global-route parasitics) meet timing, or
# with ECO_REPAIR=1 the repair round's
ECO_REPAIR ?= 0
ECO_FINAL_SOURCE = $(ECO_TOP)/$(if $(filter 1,$(ECO_REPAIR)),repair,take_over).odb

# Fill, final files and parasitics, and the GDS, by the top's own scripts
$(ECO_TOP)/final.odb: $(ECO_FINAL_SOURCE) flow/top/final.tcl
	$(ECO_ENV) FINAL_SOURCE=$(ECO_FINAL_SOURCE) $(TOP_OPENROAD) flow/top/final.tcl \
	  > $(ECO_TOP)/logs/final.log 2>&1 || { tail -40 $(ECO_TOP)/logs/final.log; exit 1; }

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/top/gds.sh flow/common/gds_dates.py
	test -f $(PART_GDS) || { echo "no partition GDS at $(PART_GDS)"; exit 1; }
	flow/top/gds.sh $(ECO_TOP) $(PART_GDS) $(PART_VIEWS)/bpa_part.lef > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

# Sign-off of the ECO's final files, its figures recorded, and the release
# bars on the same files
.PHONY: eco-signoff eco-release eco-checks eco-handoff

eco-signoff:
	signoff run signoff/bpa_top_eco1.toml --out build/signoff/bpa_top_eco1_full -j 6 --record

eco-release:
	signoff run signoff/bpa_top_eco1.toml --out build/signoff/bpa_top_eco1_release -j 6 --release

# The project's own checks and netlist simulations on the ECO's final files,
# each in a build folder of its own, so that release 1.1's results stay
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_FINAL = FINAL_TOP_NETLIST=$(ECO_TOP)/final.v FINAL_TOP_DB=$(ECO_TOP)/final.odb \
  FINAL_TOP_GDS=$(ECO_TOP)/final.gds NESTED_TOP_DEF=$(ECO_TOP)/final.def \
  TOP_SIGNOFF_MARKERS=build/signoff/bpa_top_eco1_full/drc/violations.txt \
  CHAIN_ENTRY_CONFIG=signoff/bpa_top_eco1.toml CHECKS_BUILD=$(ECO_CHECKS)/own \
  SCAN_TOP_NETLIST=$(ECO_TOP)/final.v SCAN_BUILD=$(ECO_CHECKS)/scan \
  MBIST_TOP_NETLIST=$(ECO_TOP)/final.v MBIST_BUILD=$(ECO_CHECKS)/mbist \
  POWEROFF_TOP_NETLIST=$(ECO_TOP)/final.v SIM_BUILD=$(ECO_CHECKS)/sims \
  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
  FLAT_TOP_REPORTS=$(ECO_TOP)/reports FLAT_BUILD=$(ECO_CHECKS)/flat

# eco-checks-files reads only the final files; nested-drc also reads the
# markers of the ECO's full sign-off run (eco-signoff)
.PHONY: eco-checks-files eco-nested-drc eco-selftests eco-checksums

eco-checks:
	$(MAKE) eco-checks-files
	$(MAKE) eco-nested-drc

eco-checks-files:
	mkdir -p $(ECO_CHECKS)/own
	$(MAKE) -k -j 4 $(ECO_FINAL) final-checks flat-timing sim-scan sim-mbist sim-poweroff-netlist wells chain-entry

# Release 1.2's run had eco-checks-files as an order-only prerequisite here,
# which ran every file check a second time before nested-drc
eco-nested-drc:
	$(MAKE) $(ECO_FINAL) nested-drc

# The ECO changes no bump, so its top folder takes the start's bump map for
# the hand-off
ECO_HANDOFF = HANDOFF_TOP=$(ECO_TOP) HANDOFF_DIR=$(ECO_BUILD)/handoff

$(ECO_TOP)/bumps.csv: $(TOP_BUILD)/bumps.csv
	cp $< $@

eco-handoff: $(ECO_TOP)/bumps.csv
	$(MAKE) handoff $(ECO_HANDOFF) HANDOFF_RUN=$(SIGNOFF_RUN)

# Every own check's self-test on bad copies of the ECO's files, and the
# frozen-RTL bench check's on the patched RTL's run
eco-selftests: $(ECO_TOP)/bumps.csv
	mkdir -p $(ECO_CHECKS)/own
	$(MAKE) -k -j 4 $(ECO_FINAL) $(ECO_HANDOFF) $(SELFTESTS) eco-bench-frozen-selftest

# Checksums of the ECO's netlists, plan, final DEF and GDS
eco-checksums: $(ECO_TOP)/final.gds
	{ echo "# SHA-256 of the ECO's files, written by make eco-checksums"; \
	  sha256sum $(ECO_TOP)/synth.v $(ECO_TOP)/plan.tcl $(ECO_TOP)/final.v $(ECO_TOP)/final.def $(ECO_TOP)/final.gds; \
	} > $(ECO_BUILD)/checksums.txt
	cat $(ECO_BUILD)/checksums.txt

# The ECO's bench on the frozen RTL: each case of +test=races must fail
# there. The sum read case stops at the partition's own assertion that no bus
# read meets a readout read, so its evidence is that assertion. The check's
# self-test reads the patched RTL's run, where every case passes.
ECO_FROZEN_OUT = build/signoff/bpa_top_eco1_frozen
ECO_CASES = tap_bist_access arm_after_tap loss_last_bin half_reuse
ECO_PATCHED_RACES ?= build/ci/signoff/bpa_top_eco1/bench/run.test=races.log

# $(call eco_cases_fail,LOG): every case of LOG failed
define eco_cases_fail
test -f $(1) || { echo "eco-bench-frozen: no log $(1)"; exit 1; }; \
for name in $(ECO_CASES); do \
  grep -q "^CASE $$name FAIL" $(1) || { echo "eco-bench-frozen: $$name did not fail in $(1)"; exit 1; }; \
  echo "eco-bench-frozen: $$(grep -m1 "^CASE $$name FAIL" $(1))"; \
done; \
grep -q 'bpa_part_store.sv:[0-9]*: Assertion failed' $(1) \
  || { echo "eco-bench-frozen: sum_read_start did not meet the partition's assertion in $(1)"; exit 1; }; \
echo "eco-bench-frozen: sum_read_start: $$(grep -m1 'Assertion failed' $(1))"
endef

.PHONY: eco-bench-frozen eco-bench-frozen-selftest

eco-bench-frozen: $(ECO_SRC)/applied
	signoff run signoff/bpa_top_eco1.toml -D rtl=eco1_frozen --only bench --out $(ECO_FROZEN_OUT) \
	  > $(ECO_BUILD)/bench_frozen.log 2>&1 || true
	grep -E '^(PASS|FAIL) +bench|^ +fail ' $(ECO_BUILD)/bench_frozen.log
	test "$$(grep -c '^ *fail ' $(ECO_BUILD)/bench_frozen.log)" = 1 \
	  && grep -q '^ *fail run/test=races:' $(ECO_BUILD)/bench_frozen.log \
	  || { echo "eco-bench-frozen: a run other than races failed, or races passed"; exit 1; }
	@$(call eco_cases_fail,$(ECO_FROZEN_OUT)/bench/run.test=races.log)

eco-bench-frozen-selftest:
	! ( $(call eco_cases_fail,$(ECO_PATCHED_RACES)) ) > $(ECO_BUILD)/bench_frozen_selftest.log 2>&1 \
	  || { echo "selftest: the frozen-RTL check passes the patched RTL's run"; exit 1; }
	@echo "selftest: the frozen-RTL check fails on the patched RTL's run ($$(tail -1 $(ECO_BUILD)/bench_frozen_selftest.log))"

# Release 1.2 from one clean clone with an empty build folder, in make
# targets of its own so that each fits a working session. The first rebuilds
# release 1.1's databases as `make release` does (the partition to its views
# and GDS, its sign-off with --record and --release beside the top's stages,
# the top to its GDS and bump sources) and writes their checksums, which must
# equal release 1.1's. The ECO's targets then start from those files.
.PHONY: release-1.2-base

release-1.2-base:
	$(MAKE) part-gds part-views
	status=0; \
	$(MAKE) -k -j 4 part-signoff-release top-gds top-bumps || status=1; \
	$(MAKE) checksums || status=1; \
	exit $$status

# The second target of release 1.2, in the same clone after release-1.2-base:
# the ECO to its GDS, its bench on the frozen RTL, its sign-off with --record
# beside the own checks on its files, then --release, nested-drc, the
# hand-off views and every self-test. -k and the kept status let every step
# run when one fails.
.PHONY: release-1.2-eco release-1.2

release-1.2-eco:
	$(MAKE) eco-gds
	status=0; \
	$(MAKE) eco-checksums || status=1; \
	$(MAKE) -k -j 3 eco-signoff eco-checks-files eco-bench-frozen || status=1; \
	$(MAKE) eco-release || status=1; \
	$(MAKE) eco-nested-drc || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-selftests ECO_PATCHED_RACES=build/signoff/bpa_top_eco1_full/bench/run.test=races.log || status=1; \
	exit $$status

release-1.2:
	status=0; $(MAKE) release-1.2-base || status=1; $(MAKE) release-1.2-eco || status=1; exit $$status

# Layout picture of the ECO's final top, as committed in runs/images, drawn
# as the release's picture is
.PHONY: eco-image

eco-image: $(ECO_TOP)/final.odb flow/top/image.py
	$(PYTHON_EXE) flow/top/image.py $(ECO_TOP)/final.def runs/images/eco1_route.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_VIEWS)/bpa_part.lef
