# Four-state reset and power-off simulations in Icarus, run from the project root

SIM_BUILD = build/sims
SIM_IVERILOG = iverilog -g2012 -I sim/reset4

# Design under test. A netlist run replaces these with the top netlist, the
# partition netlist or RTL, the kit cell models and sim/models/fakeram*.v, and
# SIM_PARTS with the partition and SRAM paths of that netlist.
SIM_SOURCES ?= rtl/common/bpa_pkg.sv \
  $(filter-out rtl/common/bpa_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv) $(wildcard sim/models/*.v)
SIM_PARTS ?= sim/reset4/parts_rtl.svh

# Always-on flops are listed from the top's RTL, or from its netlist when
# SIM_TOP_NETLIST names one
SIM_FLOP_SOURCES ?= $(SIM_SOURCES)
SIM_TOP_NETLIST ?=
ifeq ($(SIM_TOP_NETLIST),)
SIM_FLOP_READ = read_slang --keep-hierarchy --top bpa_top $(SIM_FLOP_SOURCES)
SIM_FLOP_MODE =
else
SIM_FLOP_READ = read_verilog -noblackbox $(SIM_TOP_NETLIST)
SIM_FLOP_MODE = --netlist
endif

SIM_RESET4_SCENARIOS = together core cfg tap

# A failed assertion of the design, as Icarus reports it, fails the run too
SIM_ASSERTION = ^ERROR: .*\.s\?v:[0-9]*:

.PHONY: sim-reset4 sim-poweroff sim-poweroff-cases sim-poweroff-netlist sim-poweroff-selftest

# Reset simulation
$(SIM_BUILD)/reset4/bpa_reset4_tb.vvp: $(SIM_SOURCES) $(SIM_PARTS) sim/reset4/bpa_reset4_tb.sv sim/reset4/bpa_sim_harness.svh
	@mkdir -p $(@D)
	$(SIM_IVERILOG) -o $@ -s bpa_reset4_tb $(SIM_PARTS) $(SIM_SOURCES) sim/reset4/bpa_reset4_tb.sv \
	  > $(SIM_BUILD)/reset4/compile.log 2>&1 || { cat $(SIM_BUILD)/reset4/compile.log; exit 1; }

sim-reset4: $(SIM_BUILD)/reset4/bpa_reset4_tb.vvp
	@failed=0; \
	for scenario in $(SIM_RESET4_SCENARIOS); do \
	  vvp -n $< +scenario=$$scenario > $(SIM_BUILD)/reset4/$$scenario.log 2>&1; \
	  grep '^ERROR' $(SIM_BUILD)/reset4/$$scenario.log | head -20; \
	  grep '^RESET4' $(SIM_BUILD)/reset4/$$scenario.log || echo "RESET4 $$scenario did not finish"; \
	  if ! grep -q "^RESET4 $$scenario PASS" $(SIM_BUILD)/reset4/$$scenario.log \
	    || grep -q "$(SIM_ASSERTION)" $(SIM_BUILD)/reset4/$$scenario.log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-reset4: PASS"; else echo "sim-reset4: FAIL ($$failed scenarios)"; exit 1; fi

# Power-off simulation. The expected frame follows the model and the package.
# A netlist run below gives its own build folder, sequence and includes.
SIM_POWEROFF_BUILD ?= $(SIM_BUILD)/poweroff
SIM_POWEROFF_DEPS ?= $(sort $(SIM_FLOP_SOURCES) $(SIM_SOURCES))
SIM_POWEROFF_ARGS ?=
SIM_POWEROFF_INCLUDES ?=
SIM_POWEROFF_TARGET ?= sim-poweroff
SIM_POWEROFF_TIMEOUT ?= 1800

sim-poweroff-cases: tests/cases/poweroff/frame.hex

tests/cases/poweroff/frame.hex: sim/poweroff/gen_frame.py model/bpa_model.py model/gen_part_cases.py rtl/common/bpa_pkg.sv
	python3 sim/poweroff/gen_frame.py

$(SIM_POWEROFF_BUILD)/aon_flops.svh: $(SIM_POWEROFF_DEPS) sim/poweroff/aon_flops.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(SIM_FLOP_READ); hierarchy -top bpa_top; proc; write_json $(@D)/bpa_top.json"
	python3 -B sim/poweroff/aon_flops.py $(SIM_FLOP_MODE) $(@D)/bpa_top.json $@

$(SIM_POWEROFF_BUILD)/bpa_poweroff_tb.vvp: $(SIM_POWEROFF_DEPS) $(SIM_PARTS) $(SIM_POWEROFF_INCLUDES) \
  $(SIM_POWEROFF_BUILD)/aon_flops.svh sim/poweroff/bpa_poweroff_tb.sv sim/reset4/bpa_sim_harness.svh sim/reset4/bpa_part_outputs.svh
	@mkdir -p $(@D)
	$(SIM_IVERILOG) -I $(@D) $(addprefix -I ,$(patsubst %/,%,$(sort $(dir $(SIM_POWEROFF_INCLUDES))))) -o $@ -s bpa_poweroff_tb \
	  $(SIM_PARTS) $(SIM_SOURCES) sim/poweroff/bpa_poweroff_tb.sv \
	  > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }

# The run passes on its exit status and its POWEROFF PASS line
sim-poweroff: $(SIM_POWEROFF_BUILD)/bpa_poweroff_tb.vvp tests/cases/poweroff/frame.hex
	@log=$(SIM_POWEROFF_BUILD)/run.log; \
	timeout $(SIM_POWEROFF_TIMEOUT) vvp -n $< $(SIM_POWEROFF_ARGS) > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|\[)' $$log | head -60; \
	grep -E '^(POWEROFF|[0-9]+ )' $$log || echo "POWEROFF did not finish"; \
	if [ $$status -eq 124 ]; then echo "POWEROFF stopped after $(SIM_POWEROFF_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then echo "POWEROFF vvp exit status $$status"; fi; \
	if [ $$status -eq 0 ] && grep -q '^POWEROFF PASS' $$log && ! grep -q "$(SIM_ASSERTION)" $$log; then \
	  echo "$(SIM_POWEROFF_TARGET): PASS"; \
	else echo "$(SIM_POWEROFF_TARGET): FAIL"; exit 1; fi

# Power-off simulation on the final netlists with the short sequence, through
# the rules above. The cell models come from sim/scan/cells.py on the Liberty
# files that sim/scan/scan.mk lists. That file is read after this one, so its
# variables stay out of the prerequisites here.
POWEROFF_TOP_NETLIST ?= build/bpa_top/final.v
POWEROFF_PART_NETLIST ?= build/bpa_part/final.v
POWEROFF_BUILD = $(SIM_BUILD)/poweroff_netlist
POWEROFF_STAMP = $(POWEROFF_BUILD)/netlists.txt
POWEROFF_CELLS = $(POWEROFF_BUILD)/asap7_cells.v
POWEROFF_START = $(POWEROFF_BUILD)/start/start_top.svh $(POWEROFF_BUILD)/start/start_part.svh
POWEROFF_BYPASS = g_channel[1].u_clamps.g_bit[0].u_clamp.u_and

.PHONY: poweroff-netlists

# $(call poweroff_need,NETLIST,TARGET)
poweroff_need = test -f $(1) || { echo "sim-poweroff-netlist: no netlist at $(1), which make $(2) writes"; exit 1; }

# $(call poweroff_run,BUILD,TOP_NETLIST,TARGET,ARGS)
poweroff_run = $(MAKE) --no-print-directory sim-poweroff SIM_POWEROFF_BUILD=$(1) SIM_TOP_NETLIST=$(2) \
  SIM_SOURCES="$(2) $(POWEROFF_PART_NETLIST) $(POWEROFF_CELLS) $(SCAN_SRAMS)" \
  SIM_POWEROFF_DEPS="$(POWEROFF_STAMP) $(POWEROFF_CELLS) $(SCAN_SRAMS)" \
  SIM_PARTS=sim/poweroff/parts_netlist.svh SIM_POWEROFF_INCLUDES="$(POWEROFF_START)" \
  SIM_POWEROFF_TARGET="$(3)" SIM_POWEROFF_ARGS="+short $(4)"

# The final netlists are never prerequisites, so that no target here starts
# the flow that writes them. This checksum list stands in for them and is
# rewritten only when either netlist changes.
$(POWEROFF_STAMP): poweroff-netlists
	@$(call poweroff_need,$(POWEROFF_TOP_NETLIST),top-final)
	@$(call poweroff_need,$(POWEROFF_PART_NETLIST),part-final)
	@mkdir -p $(@D)
	@cksum $(POWEROFF_TOP_NETLIST) $(POWEROFF_PART_NETLIST) | awk '{ print $$1, $$2 }' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWEROFF_CELLS): sim/scan/cells.py sim/scan/liberty.py
	@test -n "$(SCAN_LIBERTY)" || { echo "sim-poweroff-netlist: no ASAP7 Liberty files under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	python3 -B sim/scan/cells.py --verilog $@ --json $(@D)/asap7_cells.json $(SCAN_LIBERTY)

$(POWEROFF_BUILD)/start/start_top.svh: $(POWEROFF_STAMP) $(POWEROFF_CELLS) sim/poweroff/start_state.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/bpa_top.log -p "read_verilog -noblackbox $(POWEROFF_TOP_NETLIST); hierarchy -top bpa_top; write_json $(@D)/bpa_top.json"
	python3 -B sim/poweroff/start_state.py --cells $(POWEROFF_BUILD)/asap7_cells.json --macro BPA_START_TOP \
	  --top bpa_top $(@D)/bpa_top.json $@

$(POWEROFF_BUILD)/start/start_part.svh: $(POWEROFF_STAMP) $(POWEROFF_CELLS) sim/poweroff/start_state.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/bpa_part.log -p "read_verilog -noblackbox $(POWEROFF_PART_NETLIST); hierarchy -top bpa_part; write_json $(@D)/bpa_part.json"
	python3 -B sim/poweroff/start_state.py --cells $(POWEROFF_BUILD)/asap7_cells.json --macro BPA_START_PART \
	  --top bpa_part $(@D)/bpa_part.json $@

sim-poweroff-netlist: $(POWEROFF_START) tests/cases/poweroff/frame.hex
	@$(call poweroff_run,$(POWEROFF_BUILD),$(POWEROFF_TOP_NETLIST),sim-poweroff-netlist,)

# Self-test: one clamp bypassed in a copy of the top netlist. It passes only
# when that run fails on an unknown in the always-on flop behind the clamp.
# The run stops at its first failure.
$(POWEROFF_BUILD)/selftest/bpa_top.v: $(POWEROFF_STAMP) $(POWEROFF_CELLS) sim/poweroff/bypass_clamp.py
	@mkdir -p $(@D)
	python3 -B sim/poweroff/bypass_clamp.py --netlist $(POWEROFF_TOP_NETLIST) --cells $(POWEROFF_BUILD)/asap7_cells.json \
	  --clamp '$(POWEROFF_BYPASS)' --out $@ --flops $(@D)/flops.txt

sim-poweroff-selftest: $(POWEROFF_BUILD)/selftest/bpa_top.v $(POWEROFF_START) tests/cases/poweroff/frame.hex
	@rm -f $(POWEROFF_BUILD)/selftest/run.log
	@if $(call poweroff_run,$(POWEROFF_BUILD)/selftest,$<,bad netlist,+max_errors=1); then \
	  echo "sim-poweroff-selftest: FAIL, the run with $(POWEROFF_BYPASS) bypassed passes"; exit 1; \
	fi; \
	found=0; \
	while read -r flop; do \
	  if grep -F "always-on flop $$flop expected" $(POWEROFF_BUILD)/selftest/run.log | grep -q 'seen x$$'; then \
	    echo "sim-poweroff-selftest: unknown seen in $$flop"; found=1; \
	  fi; \
	done < $(POWEROFF_BUILD)/selftest/flops.txt; \
	if [ $$found -eq 1 ]; then echo "sim-poweroff-selftest: PASS"; \
	else echo "sim-poweroff-selftest: FAIL, no unknown reported behind $(POWEROFF_BYPASS)"; exit 1; fi
