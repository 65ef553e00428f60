# Hand-off views for chip integration, run from the project root

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= build/bpa_top
HANDOFF_PART ?= build/bpa_part
HANDOFF_PART_VIEWS ?= $(HANDOFF_PART)/views
HANDOFF_UPF = upf/bpa_top.upf
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# Two sessions of one thread each run side by side.
HANDOFF_JOBS = 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 1

HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC_CORNERS = slow fast
HANDOFF_SESSIONS = $(foreach corner,$(HANDOFF_CORNERS),bpa_top-liberty-func-$(corner)) \
  $(foreach mode,func baoff shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),bpa_top-sdc-$(mode)-$(corner))) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),bpa_part-sdc-$(mode)-$(corner)))

# The final files come from the levels' own runs and are never made from
# here, so none of them is a prerequisite.
HANDOFF_INPUTS = $(foreach file,final.odb final.gds final.v final.spef bumps.csv,$(HANDOFF_TOP)/$(file)) \
  $(foreach file,final.odb final.gds final.v final.spef,$(HANDOFF_PART)/$(file)) \
  $(foreach file,bpa_part.lef $(foreach corner,$(HANDOFF_CORNERS),bpa_part_$(corner).lib),$(HANDOFF_PART_VIEWS)/$(file))

define handoff_need
for file in $(HANDOFF_INPUTS); do \
  test -f $$file || { echo "handoff: missing $$file, which the level's own flow writes"; exit 1; }; \
done; \
for file in $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef; do \
  test ! $(HANDOFF_TOP)/final.odb -nt $$file || { echo "handoff: $$file is older than $(HANDOFF_TOP)/final.odb"; exit 1; }; \
done; \
for file in $(HANDOFF_PART)/final.gds $(HANDOFF_PART)/final.v $(HANDOFF_PART)/final.spef \
  $(HANDOFF_PART_VIEWS)/bpa_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/bpa_part_$(corner).lib); do \
  test ! $(HANDOFF_PART)/final.odb -nt $$file || { echo "handoff: $$file is older than $(HANDOFF_PART)/final.odb"; exit 1; }; \
done
endef

# The old views are removed before a run. A folder that holds a level's
# final database is a flow folder and is never removed.
define handoff_clear
for folder in $(HANDOFF_DIR) $(HANDOFF_DIR)/bpa_top $(HANDOFF_DIR)/bpa_part; do \
  test ! -e $$folder/final.odb || { echo "handoff: $$folder holds a flow's final.odb, choose another HANDOFF_DIR"; exit 1; }; \
done
endef

# $(call handoff_step,NAME,COMMAND): one step, logged, with its run time
define handoff_step
start=$$EPOCHREALTIME; \
{ $(2); } > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
echo "$(1) $$seconds" >> $(HANDOFF_LOGS)/times.txt; \
printf 'handoff: %-28s %7s s\n' $(1) $$seconds; \
test $$status -eq 0 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

handoff_level_dir = $(if $(filter bpa_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_PART))

.PHONY: handoff handoff-sessions handoff-selftest

handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run that made the final files, e.g. make handoff HANDOFF_RUN=T6"; exit 1; }
	@$(handoff_need)
	@$(handoff_clear)
	@rm -rf $(HANDOFF_DIR)/bpa_top $(HANDOFF_DIR)/bpa_part $(HANDOFF_LOGS) $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_DIR)/bpa_top $(HANDOFF_DIR)/bpa_part $(HANDOFF_LOGS)
	@$(call handoff_step,copies,\
	  cp $(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/bpa_top/bpa_top.gds && \
	  cp $(HANDOFF_TOP)/final.v $(HANDOFF_DIR)/bpa_top/bpa_top.v && \
	  cp $(HANDOFF_TOP)/final.spef $(HANDOFF_DIR)/bpa_top/bpa_top.spef && \
	  cp $(HANDOFF_UPF) $(HANDOFF_DIR)/bpa_top/bpa_top.upf && \
	  cp $(HANDOFF_PART)/final.gds $(HANDOFF_DIR)/bpa_part/bpa_part.gds && \
	  cp $(HANDOFF_PART)/final.v $(HANDOFF_DIR)/bpa_part/bpa_part.v && \
	  cp $(HANDOFF_PART)/final.spef $(HANDOFF_DIR)/bpa_part/bpa_part.spef && \
	  cp $(HANDOFF_PART_VIEWS)/bpa_part.lef $(HANDOFF_DIR)/bpa_part/bpa_part.lef && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_PART_VIEWS)/bpa_part_$(corner).lib $(HANDOFF_DIR)/bpa_part/ &&) true)
	@$(call handoff_step,abstract_bpa_top,\
	  LEVEL=bpa_top LEVEL_DIR=$(HANDOFF_TOP) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/bpa_top \
	  HANDOFF_PINS=$(HANDOFF_LOGS)/pin_list.txt $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	@$(call handoff_step,abstract_bpa_part,\
	  LEVEL=bpa_part LEVEL_DIR=$(HANDOFF_PART) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/bpa_part \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	@echo $$EPOCHREALTIME > $(HANDOFF_LOGS)/sessions_start.txt
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sessions
	@seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$(cat $(HANDOFF_LOGS)/sessions_start.txt) }"); \
	echo "timing_sessions $$seconds" >> $(HANDOFF_LOGS)/times.txt; \
	printf 'handoff: %-28s %7s s\n' "timing sessions, wall" $$seconds
	@$(call handoff_step,pins,tclsh flow/handoff/pins.tcl $(HANDOFF_LOGS)/pin_list.txt $(HANDOFF_DIR)/bpa_top/bpa_top_pins.csv)
	@$(call handoff_step,bumps,\
	  tclsh flow/handoff/bumps.tcl $(HANDOFF_TOP)/bumps.csv $(HANDOFF_UPF) $(HANDOFF_LOGS)/pin_list.txt \
	  $(HANDOFF_DIR)/bpa_top/bpa_top_bumps.csv)
	@$(call handoff_step,upf_check,\
	  tclsh flow/handoff/check_upf.tcl $(HANDOFF_DIR)/bpa_top/bpa_top.upf $(HANDOFF_DIR)/bpa_top/bpa_top_pg.v; true)
	@cat $(HANDOFF_LOGS)/upf_check.log
	@$(call handoff_step,manifest,\
	  $(PYTHON_EXE) flow/handoff/manifest.py --handoff $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --top $(HANDOFF_TOP) --part $(HANDOFF_PART) --rules $(HANDOFF_RULES) \
	  --upf-log $(HANDOFF_LOGS)/upf_check.log --times $(HANDOFF_LOGS)/times.txt)
	@echo "handoff: views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/manifest.txt"
	@grep -q '^UPF CHECK PASS' $(HANDOFF_LOGS)/upf_check.log \
	  || { echo "handoff: the UPF does not match the final netlist (see $(HANDOFF_LOGS)/upf_check.log)"; exit 1; }

# One OpenROAD session for each Liberty corner and each mode and corner of
# the SDC, named LEVEL-VIEW-MODE-CORNER
handoff-sessions: $(addprefix handoff-session-,$(HANDOFF_SESSIONS))

handoff-session-%:
	@set -- $(subst -, ,$*); \
	$(call handoff_step,$*,\
	  LEVEL=$$1 VIEW=$$2 SIGNOFF_MODE=$$3 CORNER=$$4 LEVEL_DIR=$(call handoff_level_dir,$(firstword $(subst -, ,$*))) \
	  HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$$1 PART_VIEWS=$(HANDOFF_PART_VIEWS) \
	  $(HANDOFF_OPENROAD) flow/handoff/timing.tcl)

# Own checks on bad inputs
# Each defect must fail on its item, with a line that the run on the good
# inputs does not print, because the good inputs may fail already.
HANDOFF_SELFTEST = $(HANDOFF_DIR)/selftest

# $(call handoff_defect,NAME,SED,ITEM): a copy of the UPF with one defect
define handoff_defect
sed '$(2)' $(HANDOFF_UPF) > $(HANDOFF_SELFTEST)/$(1).upf
cmp -s $(HANDOFF_UPF) $(HANDOFF_SELFTEST)/$(1).upf && { echo "selftest: $(1) left the UPF unchanged"; exit 1; }; \
tclsh flow/handoff/check_upf.tcl $(HANDOFF_SELFTEST)/$(1).upf $(HANDOFF_SELFTEST)/bpa_top_pg.v > $(HANDOFF_SELFTEST)/$(1).log; \
test $$? -ne 0 || { echo "selftest: $(1) passes the UPF check"; exit 1; }
grep -F 'FAIL  ' $(HANDOFF_SELFTEST)/$(1).log | grep -F '$(3)' | grep -vxF -f $(HANDOFF_SELFTEST)/upf_good.log \
  || { echo "selftest: $(1) does not fail on $(3)"; exit 1; }
endef

handoff-selftest:
	@for file in $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/bumps.csv; do \
	  test -f $$file || { echo "handoff-selftest: missing $$file, which the top's own flow writes"; exit 1; }; \
	done
	@$(handoff_clear)
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	LEVEL=bpa_top LEVEL_DIR=$(HANDOFF_TOP) HANDOFF_LEVEL_DIR=$(HANDOFF_SELFTEST) HANDOFF_PINS=$(HANDOFF_SELFTEST)/pin_list.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_SELFTEST)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_SELFTEST)/abstract.log; exit 1; }
	tclsh flow/handoff/check_upf.tcl $(HANDOFF_UPF) $(HANDOFF_SELFTEST)/bpa_top_pg.v > $(HANDOFF_SELFTEST)/upf_good.log; true
	$(call handoff_defect,upf_element,s/u_part2 u_part3}/u_part2 u_part7}/,element u_part7)
	$(call handoff_defect,upf_signal,s/u_clamp\.pass}/u_clamp.pass_n}/,u_clamp.pass_n)
	$(call handoff_defect,upf_supply,s/VDD_BA/VDD_BX/g,supply net VDD_BX)
	$(call handoff_defect,upf_domain_supply,s/associate_supply_set SS_BA/associate_supply_set SS_AON/,element u_part0 has VDD on VDD_BA)
	sed 's/-isolation_signal {[^}]*}/-isolation_signal test_mode/' $(HANDOFF_UPF) > $(HANDOFF_SELFTEST)/upf_control.upf
	tclsh flow/handoff/check_upf.tcl $(HANDOFF_SELFTEST)/upf_control.upf $(HANDOFF_SELFTEST)/bpa_top_pg.v > $(HANDOFF_SELFTEST)/upf_control.log; \
	  grep -F 'OK    isolation iso_part0: signal test_mode' $(HANDOFF_SELFTEST)/upf_control.log \
	  || { echo "selftest: an isolation signal on a port of the netlist does not pass"; exit 1; }
	tclsh flow/handoff/pins.tcl $(HANDOFF_SELFTEST)/pin_list.txt $(HANDOFF_SELFTEST)/pins_good.csv > $(HANDOFF_SELFTEST)/pins_good.log; true
	sed 's/^pin smp0_vld /pin swapped /; s/^pin smp1_vld /pin smp0_vld /; s/^pin swapped /pin smp1_vld /' \
	  $(HANDOFF_SELFTEST)/pin_list.txt > $(HANDOFF_SELFTEST)/pin_list_swapped.txt
	! tclsh flow/handoff/pins.tcl $(HANDOFF_SELFTEST)/pin_list_swapped.txt $(HANDOFF_SELFTEST)/pins_swapped.csv \
	  > $(HANDOFF_SELFTEST)/pins_swapped.log || { echo "selftest: swapped north pins pass the pin order"; exit 1; }
	grep -F "FAIL  north edge position 1: smp1_vld where the hub's order has smp0_vld" $(HANDOFF_SELFTEST)/pins_swapped.log \
	  | grep -vxF -f $(HANDOFF_SELFTEST)/pins_good.log || { echo "selftest: swapped north pins are not named"; exit 1; }
	tclsh flow/handoff/bumps.tcl $(HANDOFF_TOP)/bumps.csv $(HANDOFF_UPF) $(HANDOFF_SELFTEST)/pin_list.txt \
	  $(HANDOFF_SELFTEST)/bumps_good.csv > $(HANDOFF_SELFTEST)/bumps_good.log; true
	sed 's/^B0_0,[0-9.]*,/B0_0,900.000,/' $(HANDOFF_TOP)/bumps.csv > $(HANDOFF_SELFTEST)/bumps_outside.csv
	! tclsh flow/handoff/bumps.tcl $(HANDOFF_SELFTEST)/bumps_outside.csv $(HANDOFF_UPF) $(HANDOFF_SELFTEST)/pin_list.txt \
	  $(HANDOFF_SELFTEST)/bumps_outside_out.csv > $(HANDOFF_SELFTEST)/bumps_outside.log || { echo "selftest: a bump off the die passes"; exit 1; }
	grep -F 'FAIL  bump B0_0 at (900.000' $(HANDOFF_SELFTEST)/bumps_outside.log | grep -vxF -f $(HANDOFF_SELFTEST)/bumps_good.log \
	  || { echo "selftest: the bump off the die is not named"; exit 1; }
	@echo "handoff-selftest: every defect failed on its own item"
