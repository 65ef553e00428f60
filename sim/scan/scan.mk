# Scan shift simulation through every chain of the final netlists, in Icarus,
# run from the project root

SCAN_BUILD = build/scan
SCAN_PART_NETLIST = build/bpa_part/final.v
SCAN_TOP_NETLIST = build/bpa_top/final.v
SCAN_SRAMS = sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeram7_64x28.v
SCAN_CELLS = $(SCAN_BUILD)/asap7_cells.v
SCAN_BREAKS = swap cut

# Bits of each pattern, 0101 and then 0011
SCAN_BITS = 256

# Cell models from the typical Liberty files of the three Vt flavours in the
# netlists
SCAN_LIBERTY = $(sort $(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

SCAN_IVERILOG = iverilog -g2012 -s bpa_scan_tb
SCAN_YOSYS_MODELS = read_verilog -lib $(SCAN_CELLS) $(SCAN_SRAMS)

# The netlists come from the levels' own runs and are never made from here
# $(call scan_need,NETLIST,TARGET)
scan_need = test -f $(1) || { echo "sim-scan: no netlist at $(1), which make $(2) writes"; exit 1; }

# $(call scan_compile,VVP,DEFINES,NETLISTS)
define scan_compile
mkdir -p $(dir $(1))
$(SCAN_IVERILOG) $(2) -o $(1) sim/scan/bpa_scan_tb.sv $(3) $(SCAN_CELLS) $(SCAN_SRAMS) \
  > $(dir $(1))compile.log 2>&1 || { cat $(dir $(1))compile.log; exit 1; }
endef

# $(call scan_run,VVP,TABLE,LOG): the run passes on its own verdict line
define scan_run
vvp -n $(1) +chains=$(2) +bits=$(SCAN_BITS) > $(3) 2>&1; status=$$?; \
grep '^SCAN' $(3) || echo "SCAN did not finish"; \
test $$status -eq 0 && grep -q '^SCAN PASS' $(3)
endef

.PHONY: sim-scan-part sim-scan sim-scan-selftest

$(SCAN_CELLS): sim/scan/cells.py sim/scan/liberty.py $(SCAN_LIBERTY)
	@test -n "$(SCAN_LIBERTY)" || { echo "sim-scan: no ASAP7 Liberty files under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	@echo "cells.py: models of $(words $(SCAN_LIBERTY)) Liberty files into $@"
	@python3 -B sim/scan/cells.py --verilog $@ --json $(SCAN_BUILD)/asap7_cells.json $(SCAN_LIBERTY)

# Partition alone
$(SCAN_BUILD)/part/netlist.json: $(wildcard $(SCAN_PART_NETLIST)) $(SCAN_CELLS)
	@$(call scan_need,$(SCAN_PART_NETLIST),part-final)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(SCAN_YOSYS_MODELS); read_verilog $(SCAN_PART_NETLIST); \
	  hierarchy -top bpa_part; write_json $@"

$(SCAN_BUILD)/part/chains.txt: $(SCAN_BUILD)/part/netlist.json sim/scan/chains.py sim/scan/liberty.py
	python3 -B sim/scan/chains.py --netlist $< --cells $(SCAN_BUILD)/asap7_cells.json --top bpa_part \
	  --shift scan_en=1 --table $@ --order $(@D)/chains.json

$(SCAN_BUILD)/part/bpa_scan_tb.vvp: sim/scan/bpa_scan_tb.sv $(wildcard $(SCAN_PART_NETLIST)) $(SCAN_CELLS) $(SCAN_SRAMS)
	@$(call scan_need,$(SCAN_PART_NETLIST),part-final)
	$(call scan_compile,$@,,$(SCAN_PART_NETLIST))

sim-scan-part: $(SCAN_BUILD)/part/bpa_scan_tb.vvp $(SCAN_BUILD)/part/chains.txt
	@$(call scan_need,$(SCAN_PART_NETLIST),part-final)
	@$(call scan_run,$<,$(SCAN_BUILD)/part/chains.txt,$(SCAN_BUILD)/part/run.log) \
	  && echo "sim-scan-part: PASS" || { echo "sim-scan-part: FAIL"; exit 1; }

# Top with its four partitions, all ten chains
$(SCAN_BUILD)/top/netlist.json: $(wildcard $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)) $(SCAN_CELLS)
	@$(call scan_need,$(SCAN_TOP_NETLIST),top-route)
	@$(call scan_need,$(SCAN_PART_NETLIST),part-final)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(SCAN_YOSYS_MODELS); read_verilog $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST); \
	  hierarchy -top bpa_top; write_json $@"

# The top's own chains must end on the registers that the stitch was given
SCAN_TOP_ENDS = flow/top/chain_ends.txt
scan_top_chains = python3 -B sim/scan/chains.py --netlist $(SCAN_BUILD)/top/netlist.json \
  --cells $(SCAN_BUILD)/asap7_cells.json --top bpa_top --hop bpa_part --shift scan_en=1 --shift test_mode=1

$(SCAN_BUILD)/top/chains.txt: $(SCAN_BUILD)/top/netlist.json sim/scan/chains.py sim/scan/liberty.py $(SCAN_TOP_ENDS)
	$(scan_top_chains) --ends $(SCAN_TOP_ENDS) --table $@ --order $(@D)/chains.json

$(SCAN_BUILD)/top/bpa_scan_tb.vvp: sim/scan/bpa_scan_tb.sv $(wildcard $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)) \
  $(SCAN_CELLS) $(SCAN_SRAMS)
	@$(call scan_need,$(SCAN_TOP_NETLIST),top-route)
	$(call scan_compile,$@,-DSCAN_TOP,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST))

sim-scan: $(SCAN_BUILD)/top/bpa_scan_tb.vvp $(SCAN_BUILD)/top/chains.txt
	@$(call scan_need,$(SCAN_TOP_NETLIST),top-route)
	@$(call scan_run,$<,$(SCAN_BUILD)/top/chains.txt,$(SCAN_BUILD)/top/run.log) \
	  && echo "sim-scan: PASS" || { echo "sim-scan: FAIL"; exit 1; }

# Self-test: chain 0 of the partition broken in a copy of its netlist, while
# the expected chains stay those of the real netlist. It passes only when the
# simulation fails chain 0 and passes chain 1.
.PRECIOUS: $(SCAN_BUILD)/selftest/%/final.v

$(SCAN_BUILD)/selftest/%/final.v: $(SCAN_BUILD)/part/chains.txt sim/scan/break_chain.py
	@$(call scan_need,$(SCAN_PART_NETLIST),part-final)
	@mkdir -p $(@D)
	python3 -B sim/scan/break_chain.py --mode $* --netlist $(SCAN_PART_NETLIST) \
	  --order $(SCAN_BUILD)/part/chains.json --chain 0 --out $@

$(SCAN_BUILD)/selftest/%/bpa_scan_tb.vvp: $(SCAN_BUILD)/selftest/%/final.v sim/scan/bpa_scan_tb.sv $(SCAN_CELLS) $(SCAN_SRAMS)
	$(call scan_compile,$@,,$<)

# It also passes only when the chain-end check fails on ends file whose two
# chains are swapped, which the top's netlist does not match.
sim-scan-selftest: $(foreach mode,$(SCAN_BREAKS),$(SCAN_BUILD)/selftest/$(mode)/bpa_scan_tb.vvp) \
  $(SCAN_BUILD)/top/chains.txt
	@mkdir -p $(SCAN_BUILD)/selftest/ends
	awk 'BEGIN {n = 0} /^[0-9]/ {chain[n] = $$1; register[n] = $$2; n++} END {for (k = 0; k < n; k++) print chain[k], register[n - 1 - k]}' \
	  $(SCAN_TOP_ENDS) > $(SCAN_BUILD)/selftest/ends/swapped.txt
	! $(scan_top_chains) --ends $(SCAN_BUILD)/selftest/ends/swapped.txt --table $(SCAN_BUILD)/selftest/ends/chains.txt \
	  --order $(SCAN_BUILD)/selftest/ends/chains.json > $(SCAN_BUILD)/selftest/ends/run.log 2>&1 \
	  || { echo "sim-scan-selftest: the chain-end check passes swapped ends"; exit 1; }
	grep -E 'chain [0-9]+ ends on .*, not on' $(SCAN_BUILD)/selftest/ends/run.log \
	  || { echo "sim-scan-selftest: the chain-end check fails for another reason"; cat $(SCAN_BUILD)/selftest/ends/run.log; exit 1; }
	@failed=0; \
	for mode in $(SCAN_BREAKS); do \
	  log=$(SCAN_BUILD)/selftest/$$mode/run.log; \
	  echo "--- chain 0 broken by $$mode"; \
	  if $(call scan_run,$(SCAN_BUILD)/selftest/$$mode/bpa_scan_tb.vvp,$(SCAN_BUILD)/part/chains.txt,$$log); then \
	    echo "sim-scan-selftest: $$mode not detected"; failed=$$((failed + 1)); \
	  elif ! grep -q '^SCAN chain 0 .* FAIL' $$log || [ $$(grep -c '^SCAN chain 1 .* PASS$$' $$log) -ne 2 ]; then \
	    echo "sim-scan-selftest: $$mode not reported on chain 0 alone"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-scan-selftest: PASS"; else echo "sim-scan-selftest: FAIL"; exit 1; fi
