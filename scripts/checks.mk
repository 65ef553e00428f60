# Checks of our own on the final netlists and the top's final database

CHECKS_BUILD = build/checks
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 2
FINAL_PART_NETLIST ?= build/bpa_part/final.v
FINAL_TOP_NETLIST ?= build/bpa_top/final.v
FINAL_TOP_DB ?= build/bpa_top/final.odb

.PHONY: final-checks final-checks-selftest

# The final files are not prerequisites, so that a check never starts a
# level's flow. A missing file fails its check.
final-checks: | $(CHECKS_BUILD)
	status=0; \
	scripts/check_vt_share.py $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST) > $(CHECKS_BUILD)/vt_share.log || status=1; \
	cat $(CHECKS_BUILD)/vt_share.log; \
	CHECK_DB=$(FINAL_TOP_DB) $(CHECKS_OPENROAD) scripts/check_clamps.tcl > $(CHECKS_BUILD)/clamps.log 2>&1 || status=1; \
	cat $(CHECKS_BUILD)/clamps.log; \
	$(RESET_DOMAINS_ENV) CHECK_DB=$(FINAL_TOP_DB) $(CHECKS_OPENROAD) scripts/check_reset_domains.tcl \
	  > $(CHECKS_BUILD)/reset_domains.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL) |endpoints beyond|^reset domains' $(CHECKS_BUILD)/reset_domains.log; \
	grep -q '^reset domains: 9 checks, 0 failed' $(CHECKS_BUILD)/reset_domains.log || status=1; \
	exit $$status

# The reset-domain check reads the partition's slow view for the clocks at
# its pins
RESET_DOMAINS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PART_LEF=build/bpa_part/views/bpa_part.lef \
  PART_LIB_SLOW=build/bpa_part/views/bpa_part_slow.lib

$(CHECKS_BUILD):
	mkdir -p $@

# Each check runs on a bad copy of its inputs and must fail there, on the
# item that the defect aims at, with a line that the run on the good inputs
# does not print. The good inputs may fail already (an early database), so a
# plain failure would prove nothing.

# $(call new_failure,CHECK,ITEM)
define new_failure
grep -F 'FAIL  $(2)' $(CHECKS_BUILD)/$(1)_bad.log | grep -vxF -f $(CHECKS_BUILD)/$(1)_good.log \
  || { echo "selftest: $(2) does not fail on the bad input"; exit 1; }
endef

# $(call slvt_past_limit,NETLIST,COPY): RVT cells renamed to their SLVT twins
# until the SLVT count is one cell past 28% of the counted cells
define slvt_past_limit
awk 'FNR == NR { if ($$1 ~ /_ASAP7_75t_(L|R|SL)$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/) { cells++; if ($$1 ~ /_SL$$/) slvt++ } next } \
  FNR == 1 { swaps = int(28 * cells / 100) + 1 - slvt; if (swaps < 1) swaps = 1 } \
  swaps > 0 && $$1 ~ /_ASAP7_75t_R$$/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); swaps-- } \
  { print }' $(1) $(1) > $(2)
endef

# One defect in each partition, so that each item of the clamp check sees
# exactly one
define clamp_defects
read_db $(FINAL_TOP_DB)
set block [ord::get_db_block]
set db [ord::get_db]
# The flow marks the clamps' nets dont_touch (flow/top/clamp_nets.tcl), and
# odb refuses to connect a pin to such a net (ODB-0373), so the copy frees
# every net before its edits
foreach net [$$block getNets] {
  $$net setDoNotTouch 0
}

proc direct_clamp {name} {
  foreach iterm [[[ord::get_db_block] findInst $$name] getITerms] {
    if {![$$iterm isOutputSignal] || [$$iterm getNet] eq "NULL"} continue
    foreach load [[$$iterm getNet] getITerms] {
      if {[regexp {u_clamp[./]u_(and|or)$$} [[$$load getInst] getName]]} {
        return [list [$$iterm getNet] $$load]
      }
    }
  }
  error "no output of $$name drives a clamp"
}

# u_part0: an output also drives an inverter
lassign [direct_clamp u_part0] net data
set inverter [odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_R] defect_inverter]
[$$inverter findITerm A] connect $$net
puts "defect: [$$net getName] also drives defect_inverter/A"

# u_part1: a clamp on VDD_BA
lassign [direct_clamp u_part1] net data
set vdd [[$$data getInst] findITerm VDD]
$$vdd disconnect
$$vdd connect [$$block findNet VDD_BA]
puts "defect: [[$$data getInst] getName] on VDD_BA"

# u_part2: a clamp inside the partition
lassign [direct_clamp u_part2] net data
set clamp [$$data getInst]
$$clamp setLocation [lindex [$$clamp getLocation] 0] [expr {10 * [$$block getDbUnitsPerMicron]}]
puts "defect: [$$clamp getName] at y 10 um"

# u_part3: a clamp enabled from a tie cell on VDD_BA
lassign [direct_clamp u_part3] net data
set tie [odb::dbInst_create $$block [$$db findMaster TIEHIx1_ASAP7_75t_R] defect_tie]
[$$tie findITerm VDD] connect [$$block findNet VDD_BA]
set enable [odb::dbNet_create $$block defect_enable]
[$$tie findITerm H] connect $$enable
foreach input [[$$data getInst] getITerms] {
  if {$$input ne $$data && [$$input isInputSignal]} {
    $$input disconnect
    $$input connect $$enable
  }
}
puts "defect: [[$$data getInst] getName] enabled from defect_tie on VDD_BA"

write_db $(CHECKS_BUILD)/clamps_bad.odb
endef

final-checks-selftest: | $(CHECKS_BUILD)
	$(call slvt_past_limit,$(FINAL_PART_NETLIST),$(CHECKS_BUILD)/part_slvt.v)
	$(call slvt_past_limit,$(FINAL_TOP_NETLIST),$(CHECKS_BUILD)/top_slvt.v)
	scripts/check_vt_share.py $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST) > $(CHECKS_BUILD)/vt_good.log || true
	! scripts/check_vt_share.py $(CHECKS_BUILD)/part_slvt.v $(CHECKS_BUILD)/top_slvt.v > $(CHECKS_BUILD)/vt_bad.log \
	  || { echo "selftest: the SLVT check passes the bad netlists"; exit 1; }
	$(call new_failure,vt,bpa_part SLVT at most 28%)
	$(call new_failure,vt,bpa_top SLVT at most 28%)
	$(call new_failure,vt,chip SLVT at most 28%)
	$(file >$(CHECKS_BUILD)/clamp_defects.tcl,$(clamp_defects))
	$(CHECKS_OPENROAD) $(CHECKS_BUILD)/clamp_defects.tcl > $(CHECKS_BUILD)/clamp_defects.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/clamp_defects.log; exit 1; }
	grep '^defect:' $(CHECKS_BUILD)/clamp_defects.log
	CHECK_DB=$(FINAL_TOP_DB) $(CHECKS_OPENROAD) scripts/check_clamps.tcl > $(CHECKS_BUILD)/clamps_good.log 2>&1 || true
	! CHECK_DB=$(CHECKS_BUILD)/clamps_bad.odb $(CHECKS_OPENROAD) scripts/check_clamps.tcl > $(CHECKS_BUILD)/clamps_bad.log 2>&1 \
	  || { echo "selftest: the clamp check passes the bad database"; exit 1; }
	$(call new_failure,clamps,u_part0 outputs drive one clamp each and nothing else)
	$(call new_failure,clamps,u_part1 clamps on VDD_AON)
	$(call new_failure,clamps,u_part2 clamps in the spine)
	$(call new_failure,clamps,u_part3 clamp enables from VDD_AON)
	sed -E "s/^( *)DFFHQNx[123]_ASAP7_75t_(L|R|SL) (\\\\u_clk_rst\\.u_core_rst\\.q[^ ]*) +\\(/\\1DFFASRHQNx1_ASAP7_75t_L \\3 (.RESETN(rst_core_n), .SETN(1'b1), /" \
	  $(FINAL_TOP_NETLIST) > $(CHECKS_BUILD)/reset_domains_bad.v
	grep -q '^ *DFFASRHQNx1_ASAP7_75t_L .u_clk_rst.u_core_rst.q' $(CHECKS_BUILD)/reset_domains_bad.v \
	  || { echo "selftest: no clk_core reset synchronizer flop to clear in $(FINAL_TOP_NETLIST)"; exit 1; }
	$(RESET_DOMAINS_ENV) CHECK_DB=$(FINAL_TOP_DB) $(CHECKS_OPENROAD) scripts/check_reset_domains.tcl \
	  > $(CHECKS_BUILD)/reset_domains_good.log 2>&1 || true
	! $(RESET_DOMAINS_ENV) CHECK_NETLIST=$(CHECKS_BUILD)/reset_domains_bad.v $(CHECKS_OPENROAD) scripts/check_reset_domains.tcl \
	  > $(CHECKS_BUILD)/reset_domains_bad.log 2>&1 \
	  || { echo "selftest: the reset-domain check passes the bad netlist"; exit 1; }
	$(call new_failure,reset_domains,rst_core_n changes no register of another clock asynchronously)
	@echo "selftest: every bad input fails its check"

# Where the top sign-off's M4.W.3 markers lie (a stand-in for that item,
# which the sign-off cannot judge inside the partitions: see the README). It
# reads the markers of the top's full sign-off run, so it runs after it.
TOP_SIGNOFF_MARKERS ?= build/signoff/bpa_top_full/drc/violations.txt
NESTED_SRAM_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
NESTED_TOP_DEF ?= build/bpa_top/final.def
nested_drc = scripts/check_nested_drc.py $(1) $(NESTED_TOP_DEF) build/bpa_part/final.def bpa_part $(NESTED_SRAM_LEFS)

.PHONY: nested-drc nested-drc-selftest

nested-drc: | $(CHECKS_BUILD)
	$(call nested_drc,$(TOP_SIGNOFF_MARKERS)) > $(CHECKS_BUILD)/nested_drc.log; status=$$?; \
	cat $(CHECKS_BUILD)/nested_drc.log; exit $$status

# The bad list adds one M4.W.3 marker in the spine's standard cells, 1 um
# below the top's north edge and midway between the die's west edge and the
# first partition's east edge
nested-drc-selftest: | $(CHECKS_BUILD)
	$(call nested_drc,$(TOP_SIGNOFF_MARKERS)) > $(CHECKS_BUILD)/nested_good.log || true
	{ cat $(TOP_SIGNOFF_MARKERS); echo "M4.W.3 42.12 182.288 42.12 182.384"; } > $(CHECKS_BUILD)/nested_bad.txt
	! $(call nested_drc,$(CHECKS_BUILD)/nested_bad.txt) > $(CHECKS_BUILD)/nested_bad.log \
	  || { echo "selftest: the nested DRC check passes the bad marker list"; exit 1; }
	$(call new_failure,nested,M4.W.3 elsewhere)
	@echo "selftest: the nested DRC check fails on a marker off the SRAMs' pins"

# Every n-well of the top's GDS reaches a tap at any depth (a stand-in for the
# sign-off's wells item at the top: see the README)
FINAL_TOP_GDS ?= build/bpa_top/final.gds
.PHONY: wells wells-selftest

wells: | $(CHECKS_BUILD)
	$(PYTHON_EXE) scripts/check_wells.py $(FINAL_TOP_GDS) > $(CHECKS_BUILD)/wells.log; status=$$?; \
	cat $(CHECKS_BUILD)/wells.log; exit $$status

# The bad GDS loses the spine's own tap cells, the partitions keep theirs
wells-selftest: | $(CHECKS_BUILD)
	$(PYTHON_EXE) scripts/check_wells.py $(FINAL_TOP_GDS) > $(CHECKS_BUILD)/wells_good.log || true
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  taps = [i for i in top.each_inst() if i.cell.name.startswith("TAPCELL")]; \
	  [i.delete() for i in taps]; print(f"defect: {len(taps)} spine taps removed"); \
	  options = db.SaveLayoutOptions(); options.select_cell(top.cell_index()); \
	  layout.write(sys.argv[2], options)' $(FINAL_TOP_GDS) $(CHECKS_BUILD)/wells_bad.gds
	! $(PYTHON_EXE) scripts/check_wells.py $(CHECKS_BUILD)/wells_bad.gds > $(CHECKS_BUILD)/wells_bad.log \
	  || { echo "selftest: the wells check passes the GDS without spine taps"; exit 1; }
	$(call new_failure,wells,wells: )
	@echo "selftest: the wells check fails on a GDS without the spine's taps"

# The sign-off's crossing entry for scan_out names exactly the top's chain
# ends of flow/top/chain_ends.txt (sim-scan checks that the netlist's chains
# end there). The self-test's bad copy of the configuration takes any start
# point into scan_out, as release 1.0's mended entry did.
CHAIN_ENTRY_CHECK = python3 -B scripts/check_chain_entry.py
.PHONY: chain-entry chain-entry-selftest

CHAIN_ENTRY_CONFIG ?= signoff/bpa_top.toml

chain-entry:
	$(CHAIN_ENTRY_CHECK) $(CHAIN_ENTRY_CONFIG) flow/top/chain_ends.txt

chain-entry-selftest: | $(CHECKS_BUILD)
	sed 's/^from = \["u_part\*\.scan_out".*\]$$/from = ["*"]/' \
	  $(CHAIN_ENTRY_CONFIG) > $(CHECKS_BUILD)/chain_entry_bad.toml
	grep -qx 'from = \["\*"\]' $(CHECKS_BUILD)/chain_entry_bad.toml \
	  || { echo "selftest: no bad entry was written"; exit 1; }
	! $(CHAIN_ENTRY_CHECK) $(CHECKS_BUILD)/chain_entry_bad.toml flow/top/chain_ends.txt \
	  > $(CHECKS_BUILD)/chain_entry_bad.log || { echo "selftest: the chain-end entry check passes '*'"; exit 1; }
	grep -F "FAIL the entry names '*'" $(CHECKS_BUILD)/chain_entry_bad.log
	@echo "selftest: the chain-end entry check fails on an entry that takes any start point"
