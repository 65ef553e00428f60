# Channel partition bpa_part: synthesis to placement, run from the project root

include flow/common/synth.mk

PART_BUILD = build/bpa_part
PART_RTL = rtl/common/*.sv rtl/part/*.sv
PART_SDC = constraints/bpa_part.sdc
PART_OPENROAD = openroad -exit -no_init -threads 4

# $(call part_stage,SCRIPT,LOG[,ENVIRONMENT]): one OpenROAD stage, logged
define part_stage
mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
$(3) $(PART_OPENROAD) $(1) > $(PART_BUILD)/logs/$(2).log 2>&1 \
  || { tail -40 $(PART_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: part-synth part-floorplan part-scan part-pdn part-global part-place
.PHONY: part-cts part-global-route part-route part-fill part-eco part-final part-gds part-views
.PHONY: part-report part-check part-early part-timing part-signoff part-release part-signoff-release ci-place

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-scan: $(PART_BUILD)/scan.odb
part-pdn: $(PART_BUILD)/pdn.odb
part-global: $(PART_BUILD)/global.odb
part-place: $(PART_BUILD)/place.odb

$(PART_BUILD)/synth.v: $(wildcard $(PART_RTL)) $(PART_SDC) flow/part/config.mk flow/common/synth.mk
	$(call orfs_synth,bpa_part,flow/part/config.mk)

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/synth.v flow/part/floorplan.tcl flow/common/platform.tcl $(PART_SDC)
	$(call part_stage,flow/part/floorplan.tcl,2_floorplan)

$(PART_BUILD)/scan.odb: $(PART_BUILD)/floorplan.odb flow/part/scan.tcl flow/common/scan.tcl
	$(call part_stage,flow/part/scan.tcl,3_scan)

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/scan.odb flow/part/pdn.tcl
	$(call part_stage,flow/part/pdn.tcl,4_pdn)

$(PART_BUILD)/global.odb: $(PART_BUILD)/pdn.odb flow/part/global.tcl flow/common/scan.tcl $(PART_SDC)
	$(call part_stage,flow/part/global.tcl,5_global)

$(PART_BUILD)/place.odb: $(PART_BUILD)/global.odb flow/part/place.tcl $(PART_SDC)
	$(call part_stage,flow/part/place.tcl,6_place)

part-cts: $(PART_BUILD)/cts.odb
part-global-route: $(PART_BUILD)/global_route.odb
part-route: $(PART_BUILD)/route.odb
part-fill: $(PART_BUILD)/fill.odb
part-eco: $(PART_BUILD)/eco.odb
part-final: $(PART_BUILD)/final.odb
part-gds: $(PART_BUILD)/final.gds
part-views: $(PART_BUILD)/views/bpa_part_slow.lib $(PART_BUILD)/views/bpa_part_fast.lib \
  $(PART_BUILD)/views/bpa_part_typical.lib $(PART_BUILD)/views/insertion_ps.txt

$(PART_BUILD)/cts.odb: $(PART_BUILD)/place.odb flow/part/cts.tcl flow/common/clock.tcl flow/common/ports.tcl $(PART_SDC)
	$(call part_stage,flow/part/cts.tcl,8_cts)

$(PART_BUILD)/global_route.odb: $(PART_BUILD)/cts.odb flow/part/global_route.tcl flow/common/clock.tcl flow/common/summary.tcl $(PART_SDC)
	$(call part_stage,flow/part/global_route.tcl,9_global_route)

$(PART_BUILD)/route.odb: $(PART_BUILD)/global_route.odb flow/part/route.tcl
	$(call part_stage,flow/part/route.tcl,10_route)

$(PART_BUILD)/fill.odb: $(PART_BUILD)/route.odb flow/part/fill.tcl
	$(call part_stage,flow/part/fill.tcl,11_fill)

# Vt swaps on the routed database for the last setup misses at the slow
# corner and the last hold misses at the fast one, a session each
$(PART_BUILD)/eco.odb: $(PART_BUILD)/fill.odb flow/part/eco_extract.tcl flow/part/eco.tcl flow/part/eco_hold.tcl \
  flow/common/eco_slew.tcl $(PART_SDC)
	$(call part_stage,flow/part/eco_extract.tcl,11_eco_extract)
	$(call part_stage,flow/part/eco.tcl,11_eco)
	$(call part_stage,flow/part/eco_hold.tcl,11_eco_hold)

# The DEF, netlist, SPEF and abstract LEF come with the final database.
$(PART_BUILD)/final.odb: $(PART_BUILD)/eco.odb flow/part/final.tcl flow/common/clock.tcl flow/common/summary.tcl $(PART_SDC)
	$(call part_stage,flow/part/final.tcl,12_final)

# GDS
# The LEF paths of the layer setup count from the DEF's folder, and a
# stream with wrong paths loses its vias with only a warning.
PYTHON_EXE ?= python3
PART_PLATFORM = $(FLOW_HOME)/platforms/asap7
PART_LEFS = $(PART_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PART_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(PART_PLATFORM)/lef/$(macro).lef)
PART_CELL_GDS = $(foreach flavour,L R SL,$(PART_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(PART_BUILD)/klayout.lyt: $(PART_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_LEFS) --reference-dir $(PART_BUILD)

# The fakeram SRAMs have no layout and stay empty cells. The dates that
# KLayout writes into the file are set to zero, so that the file depends on
# the layout alone.
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb $(PART_BUILD)/klayout.lyt flow/common/gds_dates.py
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bpa_part \
	  -rd in_def=$(PART_BUILD)/final.def -rd in_files="$(PART_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(PART_BUILD)/klayout.lyt \
	  -rd out_file=$(PART_BUILD)/stream.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PART_BUILD)/logs/13_gds.log 2>&1 || { tail -20 $(PART_BUILD)/logs/13_gds.log; exit 1; }
	python3 -B flow/common/gds_dates.py $(PART_BUILD)/stream.gds >> $(PART_BUILD)/logs/13_gds.log
	mv $(PART_BUILD)/stream.gds $@

# Timing views, one corner a session
$(PART_BUILD)/views/bpa_part_%.lib: $(PART_BUILD)/final.odb flow/part/views.tcl flow/common/clock.tcl $(PART_SDC)
	$(call part_stage,flow/part/views.tcl,14_views_$*,CORNER=$*)

$(PART_BUILD)/views/insertion_ps.txt: $(PART_BUILD)/views/bpa_part_slow.lib $(PART_BUILD)/views/bpa_part_fast.lib
	cat $(PART_BUILD)/views/insertion_slow.txt $(PART_BUILD)/views/insertion_fast.txt > $@

# Timing in each sign-off mode, one corner a session
part-timing: $(PART_BUILD)/final.odb
	$(call part_stage,flow/part/timing.tcl,15_timing_func_slow,SIGNOFF_MODE=func CORNER=slow)
	$(call part_stage,flow/part/timing.tcl,15_timing_func_fast,SIGNOFF_MODE=func CORNER=fast)
	$(call part_stage,flow/part/timing.tcl,15_timing_shift_slow,SIGNOFF_MODE=shift CORNER=slow)
	$(call part_stage,flow/part/timing.tcl,15_timing_shift_fast,SIGNOFF_MODE=shift CORNER=fast)
	cat $(PART_BUILD)/reports/timing_*.txt

# The sign-off command, its figures recorded; the release run's bars on the
# same files after it, compared with that record
part-signoff: $(PART_BUILD)/final.gds part-views
	signoff run signoff/bpa_part.toml --out build/signoff/bpa_part_full -j 4 --record

part-release:
	signoff run signoff/bpa_part.toml --out build/signoff/bpa_part_release -j 4 --release

part-signoff-release:
	$(MAKE) part-signoff; status=$$?; $(MAKE) part-release || status=1; exit $$status

# Reports and checks
part-report: $(PART_BUILD)/place.odb
	$(call part_stage,flow/common/report.tcl,7_report,DESIGN=bpa_part STAGE=place)
	cat $(PART_BUILD)/reports/place_summary.txt

part-check: $(PART_BUILD)/place.odb
	CHECK_DB=$(PART_BUILD)/place.odb $(PART_OPENROAD) scripts/check_floorplan.tcl

part-early: $(PART_BUILD)/place.odb
	signoff run signoff/bpa_part.toml --early $(PART_BUILD)/place.odb

# Synthesis, floorplan and global placement, held to the constraints,
# the SRAM placement and the supplies, then to the floorplan targets
ci-place: $(PART_BUILD)/global.odb
	$(call part_stage,flow/common/check_place.tcl,ci_check_func,DESIGN=bpa_part STAGE=global SIGNOFF_MODE=func)
	$(call part_stage,flow/common/check_place.tcl,ci_check_shift,DESIGN=bpa_part STAGE=global SIGNOFF_MODE=shift)
	CHECK_DB=$(PART_BUILD)/global.odb $(PART_OPENROAD) scripts/check_floorplan.tcl
