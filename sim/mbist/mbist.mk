# Memory BIST simulation on the final netlists, in Icarus, run from the project root

MBIST_BUILD = build/mbist
MBIST_TOP_NETLIST = build/bpa_top/final.v
MBIST_PART_NETLIST = build/bpa_part/final.v
MBIST_SRAMS = sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_64x28.v
MBIST_CELLS = $(MBIST_BUILD)/asap7_cells.v
MBIST_TB = sim/mbist/bpa_mbist_tb.sv
MBIST_HARNESS = sim/reset4/bpa_sim_harness.svh sim/reset4/bpa_part_outputs.svh
MBIST_SCENARIOS = axi tap off

MBIST_IVERILOG = iverilog -g2012 -I sim/reset4 -s bpa_mbist_tb

# Wall-clock limit of one simulation in seconds, about five times the
# longest run
MBIST_TIMEOUT = 600

# Self-test: bit 37 of word 90 stuck at 0 in one SRAM
MBIST_STUCK_SRAM = u_part2.u_collar.u_sum1
MBIST_STUCK = +stuck=bpa_mbist_tb.dut.$(MBIST_STUCK_SRAM).u_ram +stuck_word=90 +stuck_bit=37 +stuck_value=0
MBIST_STUCK_MODELS = $(addprefix $(MBIST_BUILD)/selftest/,$(notdir $(MBIST_SRAMS)))

# The netlists come from the levels' own runs and are never made from here
# $(call mbist_need,NETLIST,TARGET)
mbist_need = test -f $(1) || { echo "sim-mbist: no netlist at $(1), which make $(2) writes"; exit 1; }

# $(call mbist_compile,VVP,SRAM_MODELS)
define mbist_compile
mkdir -p $(dir $(1))
$(MBIST_IVERILOG) -o $(1) $(MBIST_TB) $(MBIST_TOP_NETLIST) $(MBIST_PART_NETLIST) $(MBIST_CELLS) $(2) \
  > $(dir $(1))compile.log 2>&1 || { cat $(dir $(1))compile.log; exit 1; }
endef

# $(call mbist_run,VVP,SCENARIO,LOG,PLUSARGS): passes on the exit status and
# the verdict line, and prints the run time
define mbist_run
start=$$(date +%s); \
timeout $(MBIST_TIMEOUT) vvp -n $(1) +scenario=$(2) $(4) > $(3) 2>&1; status=$$?; \
echo "--- $(2): exit status $$status, $$(( $$(date +%s) - start )) s"; \
grep '^ERROR' $(3) | head -20; \
grep '^MBIST' $(3) || echo "MBIST $(2) did not finish"; \
test $$status -eq 0 && grep -q "^MBIST PASS $(2) " $(3)
endef

.PHONY: sim-mbist sim-mbist-selftest mbist-netlists

# Cell models from scan's generator, into our own folder
$(MBIST_CELLS): sim/scan/cells.py sim/scan/liberty.py $(SCAN_LIBERTY)
	@test -n "$(SCAN_LIBERTY)" || { echo "sim-mbist: no ASAP7 Liberty files under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	python3 -B sim/scan/cells.py --verilog $@ --json $(MBIST_BUILD)/asap7_cells.json $(SCAN_LIBERTY)

# Checksums of the netlists stand in for them as prerequisites. The file
# changes only when a netlist or its path does.
$(MBIST_BUILD)/netlists.sum: mbist-netlists
	@$(call mbist_need,$(MBIST_TOP_NETLIST),top-final)
	@$(call mbist_need,$(MBIST_PART_NETLIST),part-final)
	@mkdir -p $(@D)
	@cksum $(MBIST_TOP_NETLIST) $(MBIST_PART_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MBIST_BUILD)/run/bpa_mbist_tb.vvp: $(MBIST_BUILD)/netlists.sum $(MBIST_TB) $(MBIST_HARNESS) $(MBIST_CELLS) $(MBIST_SRAMS)
	$(call mbist_compile,$@,$(MBIST_SRAMS))

sim-mbist: $(MBIST_BUILD)/run/bpa_mbist_tb.vvp
	@test -n "$(strip $(MBIST_SCENARIOS))" || { echo "sim-mbist: FAIL, no scenario to run"; exit 1; }
	@failed=0; \
	for scenario in $(MBIST_SCENARIOS); do \
	  $(call mbist_run,$<,$$scenario,$(MBIST_BUILD)/run/$$scenario.log,) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-mbist: PASS"; else echo "sim-mbist: FAIL ($$failed of $(words $(MBIST_SCENARIOS)) runs)"; exit 1; fi

# Self-test: the models with a stuck-at bit in one SRAM. It passes only when
# the run fails and names that SRAM alone.
$(MBIST_BUILD)/selftest/%.v: sim/models/%.v sim/mbist/plant_fault.py
	python3 -B sim/mbist/plant_fault.py --out $(@D) $<

$(MBIST_BUILD)/selftest/bpa_mbist_tb.vvp: $(MBIST_BUILD)/netlists.sum $(MBIST_TB) $(MBIST_HARNESS) $(MBIST_CELLS) $(MBIST_STUCK_MODELS)
	$(call mbist_compile,$@,$(MBIST_STUCK_MODELS))

sim-mbist-selftest: $(MBIST_BUILD)/selftest/bpa_mbist_tb.vvp
	@log=$(MBIST_BUILD)/selftest/axi.log; \
	if $(call mbist_run,$<,axi,$$log,$(MBIST_STUCK)); then \
	  echo "sim-mbist-selftest: FAIL, the stuck-at bit was not detected"; exit 1; \
	fi; \
	if [ $$(grep -c '^MBIST STUCK bpa_mbist_tb.dut.$(MBIST_STUCK_SRAM).u_ram:' $$log) -ne 1 ]; then \
	  echo "sim-mbist-selftest: FAIL, the stuck-at bit was not planted in $(MBIST_STUCK_SRAM)"; exit 1; \
	fi; \
	if ! grep -q '^MBIST $(MBIST_STUCK_SRAM) *fail, BIST_STATUS fail 1 untested 0,' $$log \
	  || ! grep -qxF 'MBIST FAIL axi: failed $(MBIST_STUCK_SRAM)' $$log; then \
	  echo "sim-mbist-selftest: FAIL, BIST_STATUS does not name $(MBIST_STUCK_SRAM) alone"; exit 1; \
	fi; \
	echo "sim-mbist-selftest: PASS"
