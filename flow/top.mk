# Top bpa_top: synthesis to GDS, floorplan IR, run from the project root

TOP_BUILD = build/bpa_top
TOP_SDC = constraints/bpa_top.sdc
TOP_OPENROAD = openroad -exit -no_init -threads 4
# Detailed routing is most of the top's run time: it gets twice the threads
TOP_ROUTE_OPENROAD = openroad -exit -no_init -threads 8
PART_VIEWS = build/bpa_part/views

# Estimated peak loads for the floorplan IR run, in mW
PART_LOAD_MW = 20
SRAM_LOAD_MW = 2.5
TOP_LOAD_MW = 10

TOP_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_FLOW=flow/top TOP_DIR=$(TOP_BUILD) \
  TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) \
  PART_LEF=$(PART_VIEWS)/bpa_part.lef PART_LIB_SLOW=$(PART_VIEWS)/bpa_part_slow.lib \
  PART_LIB_FAST=$(PART_VIEWS)/bpa_part_fast.lib PART_INSERTION=$(PART_VIEWS)/insertion_ps.txt

# The partition's views and GDS come from its own run. The top reads them but
# never lists them as prerequisites, or make would start the partition's
# stages from here while its own run is going.
PART_GDS = build/bpa_part/final.gds
need_views = test -f $(PART_VIEWS)/bpa_part.lef -a -f $(PART_VIEWS)/insertion_ps.txt \
  || { echo "no partition views in $(PART_VIEWS)"; exit 1; }

# $(call top_stage,SCRIPT,LOG[,ENVIRONMENT[,OPENROAD]]): one OpenROAD stage, logged
define top_stage
$(need_views)
mkdir -p $(TOP_BUILD)/logs
$(TOP_ENV) $(3) $(or $(4),$(TOP_OPENROAD)) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
  || { tail -40 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-pins top-place top-ir top-image
.PHONY: top-check top-early top-part-views top-cts top-global-route top-route top-gds
.PHONY: top-congestion-image top-final-image top-timing top-final top-eco top-signoff top-release

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-bumps: $(TOP_BUILD)/power_sources.toml
top-pins: $(TOP_BUILD)/pins.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/synth.v: $(wildcard rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv) $(TOP_SDC) \
  flow/top/config.mk flow/common/synth.mk
	$(call orfs_synth,bpa_top,flow/top/config.mk)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/straps.tcl flow/top/libs.tcl \
  flow/common/scan.tcl
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl flow/top/straps.tcl flow/top/grid.tcl flow/top/feed.tcl
	$(call top_stage,flow/top/pdn.tcl,3_pdn)

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb flow/top/bumps.tcl
	$(call top_stage,flow/top/bumps.tcl,3_bumps)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pdn.odb flow/top/pins.tcl
	$(call top_stage,flow/top/pins.tcl,4_pins)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pins.odb flow/top/place.tcl flow/top/clamp_nets.tcl flow/top/repair.tcl \
  flow/common/scan.tcl $(TOP_SDC)
	$(call top_stage,flow/top/place.tcl,5_place,PLACE_DENSITY=0.6)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb flow/top/cts.tcl flow/top/shift_buffers.tcl \
  flow/top/clock.tcl flow/top/layers.tcl flow/top/repair.tcl flow/common/clock.tcl $(TOP_SDC)
	mkdir -p $(TOP_BUILD)/reports
	$(call top_stage,flow/top/cts.tcl,6_cts)

# Shift-mode hold at the input ports on the tree's database, in a session
# of its own, for the port buffers of the global-route stage
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb flow/top/global_route.tcl flow/top/layers.tcl \
  flow/top/repair.tcl flow/top/shift_hold.tcl flow/top/shift_buffers.tcl
	$(call top_stage,flow/top/shift_hold.tcl,7_shift_hold,SHIFT_DB=$(TOP_BUILD)/cts.odb SHIFT_SPEF= \
	  SHIFT_REPORT=$(TOP_BUILD)/reports/shift_hold_ports.txt)
	$(call top_stage,flow/top/global_route.tcl,7_global_route)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb flow/top/route.tcl
	$(call top_stage,flow/top/route.tcl,8_route,,$(TOP_ROUTE_OPENROAD))

# ECO on the routed database, in two rounds: shift-mode hold at the input
# ports, clock-pin slew, setup swaps, slew (the partitions' input pins too), hold in func,
# and the nets of the router's last violations routed again. Round 2 runs on
# round 1's database for what round 1's own reroute left. Extraction and the
# shift mode's port slacks run in sessions of their own. A round whose route
# stops on a pin without an access point (DRT-1231) is run again with that
# pin's net routed again too, up to three attempts.
ECO_SCRIPTS = flow/top/eco_extract.tcl flow/top/shift_hold.tcl flow/top/eco.tcl flow/top/shift_buffers.tcl \
  flow/top/upsize.tcl flow/top/clock_slew.tcl flow/top/eco_cells.tcl flow/common/eco_slew.tcl

# $(call eco_round,SOURCE,NAME,MARGIN): one ECO round from SOURCE.odb into NAME.odb,
# repairing to MARGIN ps
define eco_round
$(call top_stage,flow/top/eco_extract.tcl,8_$(2)_extract,ECO_SOURCE=$(1) ECO_NAME=$(2))
$(call top_stage,flow/top/shift_hold.tcl,8_$(2)_shift,SHIFT_DB=$(TOP_BUILD)/$(1).odb \
  SHIFT_SPEF=$(TOP_BUILD)/$(2).spef SHIFT_REPORT=$(TOP_BUILD)/reports/$(2)_shift_ports.txt)
rm -f $(TOP_BUILD)/reports/$(2)_access_pins.txt $(TOP_BUILD)/reports/$(2)_attempts.txt
for attempt in 1 2 3; do \
  if $(TOP_ENV) ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_MARGIN=$(3) $(TOP_ROUTE_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/logs/8_$(2).log 2>&1; then \
    echo "$(2) attempt $$attempt: finished" | tee -a $(TOP_BUILD)/reports/$(2)_attempts.txt; break; \
  fi; \
  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_BUILD)/logs/8_$(2).log | head -1); \
  cp $(TOP_BUILD)/logs/8_$(2).log $(TOP_BUILD)/logs/8_$(2)_attempt$$attempt.log; \
  test -n "$$pin" || { echo "$(2) attempt $$attempt: failed" >> $(TOP_BUILD)/reports/$(2)_attempts.txt; \
    tail -40 $(TOP_BUILD)/logs/8_$(2).log; exit 1; }; \
  echo "$(2) attempt $$attempt: stopped on DRT-1231 at $$pin" | tee -a $(TOP_BUILD)/reports/$(2)_attempts.txt; \
  echo "$$pin" >> $(TOP_BUILD)/reports/$(2)_access_pins.txt; \
  test $$attempt -lt 3 || { tail -40 $(TOP_BUILD)/logs/8_$(2).log; exit 1; }; \
done
endef

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(ECO_SCRIPTS)
	$(call eco_round,route,eco,5)

$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco.odb $(ECO_SCRIPTS)
	$(call eco_round,eco,eco2,2)

# The sample registers' tree behind their gate on RVT twins, a level at a
# time, until the earliest is within the port-skew target of clk_core's mean
# (flow/top/port_skew.tcl); no wire changes
$(TOP_BUILD)/skew.odb: $(TOP_BUILD)/eco2.odb flow/top/port_skew.tcl flow/top/clock.tcl flow/top/eco_extract.tcl
	$(call top_stage,flow/top/eco_extract.tcl,9_skew_extract,ECO_SOURCE=eco2 ECO_NAME=skew)
	$(call top_stage,flow/top/port_skew.tcl,9_skew)

# The final stage reads the ECO's database after the skew stage, or with
# TOP_ECO=0 the routed one (as T6's first final files did, before its ECO
# had routed).
TOP_ECO ?= 1
TOP_FINAL_SOURCE = $(if $(filter 1,$(TOP_ECO)),$(TOP_BUILD)/skew.odb,$(TOP_BUILD)/route.odb)

$(TOP_BUILD)/final.odb: $(TOP_FINAL_SOURCE) flow/top/final.tcl
	$(call top_stage,flow/top/final.tcl,9_final,FINAL_SOURCE=$(TOP_FINAL_SOURCE))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/top/gds.sh flow/common/gds_dates.py
	test -f $(PART_GDS) || { echo "no partition GDS at $(PART_GDS)"; exit 1; }
	flow/top/gds.sh $(TOP_BUILD) $(PART_GDS) $(PART_VIEWS)/bpa_part.lef > $(TOP_BUILD)/logs/10_gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/10_gds.log; exit 1; }

# The sign-off command on the top's final files, its figures recorded; the
# release run's bars after it, compared with that record. The release run
# has the machine to itself (make release runs it last).
top-signoff:
	signoff run signoff/bpa_top.toml --out build/signoff/bpa_top_full -j 6 --record

top-release:
	signoff run signoff/bpa_top.toml --out build/signoff/bpa_top_release -j 6 --release

# Slack of the routed top in each sign-off mode, one corner a session
top-timing: $(TOP_BUILD)/final.odb flow/top/timing.tcl
	for mode in func baoff shift; do \
	  for corner in slow fast; do \
	    $(TOP_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner $(TOP_OPENROAD) flow/top/timing.tcl \
	      > $(TOP_BUILD)/logs/10_timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_BUILD)/logs/10_timing_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(TOP_BUILD)/reports/final_timing_*.txt

# Interim partition views from a partition database, for a top that runs
# ahead of the partition: make top-part-views PART_DB=... PART_VIEWS=...
# PART_TREE=1 when the database has its clock tree.
PART_TREE ?= 0
top-part-views:
	for corner in slow fast; do \
	  CORNER=$$corner PART_DB=$(PART_DB) PART_VIEWS=$(PART_VIEWS) PART_TREE=$(PART_TREE) \
	    $(TOP_OPENROAD) flow/top/part_views.tcl > $(PART_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# Static IR drop at the floorplan with the bump map and estimated loads
top-ir: $(TOP_BUILD)/power_sources.toml flow/top/ir.tcl
	$(call top_stage,flow/top/ir.tcl,3_ir,IR_DB=$(TOP_BUILD)/pdn.odb PART_LOAD_MW=$(PART_LOAD_MW) \
	  SRAM_LOAD_MW=$(SRAM_LOAD_MW) TOP_LOAD_MW=$(TOP_LOAD_MW))
	sed -n '/worst load/,$$p' $(TOP_BUILD)/logs/3_ir.log

# Layout picture of the placed top
top-image: $(TOP_BUILD)/place.odb flow/top/image.py
	echo 'read_db $(TOP_BUILD)/place.odb; write_def $(TOP_BUILD)/place.def' | $(TOP_OPENROAD) > /dev/null
	$(PYTHON_EXE) flow/top/image.py $(TOP_BUILD)/place.def $(TOP_BUILD)/place.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_VIEWS)/bpa_part.lef

# Layout picture of the final top, as committed in runs/images
top-final-image: $(TOP_BUILD)/final.odb flow/top/image.py
	$(PYTHON_EXE) flow/top/image.py $(TOP_BUILD)/final.def runs/images/bpa_top_route.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_VIEWS)/bpa_part.lef

# Global-route overflow of the placed top over its layout
top-congestion-image: $(TOP_BUILD)/place.odb flow/top/congestion_image.py
	echo 'read_db $(TOP_BUILD)/place.odb; write_def $(TOP_BUILD)/place.def' | $(TOP_OPENROAD) > /dev/null
	$(PYTHON_EXE) flow/top/congestion_image.py $(TOP_BUILD)/place.def $(TOP_BUILD)/place_congestion.rpt \
	  $(TOP_BUILD)/place_congestion.png $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PART_VIEWS)/bpa_part.lef

top-check: $(TOP_BUILD)/place.odb $(TOP_BUILD)/power_sources.toml
	CHECK_DB=$(TOP_BUILD)/place.odb TOP_DIR=$(TOP_BUILD) $(TOP_OPENROAD) scripts/check_floorplan_top.tcl

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/bpa_top.toml --early $(TOP_BUILD)/place.odb
