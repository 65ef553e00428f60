# Flat static timing of the top with the partitions' own netlists, run from the project root

FLAT_BUILD = build/flat
FLAT_STA = sta -no_init -threads 3 -exit
FLAT_MODES = func baoff shift
FLAT_CORNERS = slow fast

FLAT_TOP_NETLIST ?= build/bpa_top/final.v
FLAT_TOP_SPEF ?= build/bpa_top/final.spef
FLAT_PART_NETLIST ?= build/bpa_part/final.v
FLAT_PART_SPEF ?= build/bpa_part/final.spef
FLAT_REPORTS ?= $(FLAT_BUILD)/reports
FLAT_LABEL ?= flat

# The levels' own figures for the summary
FLAT_PART_REPORTS ?= build/bpa_part/reports
FLAT_PART_DB ?= build/bpa_part/final.odb
FLAT_PART_SIGNOFF ?= build/signoff/bpa_part_full/report.json
FLAT_TOP_REPORTS ?= build/bpa_top/reports

# Stand-in top from an earlier top database, before the routed top exists
FLAT_STANDIN_DB ?= build/bpa_top/global_route.odb
FLAT_STANDIN_DIR = $(FLAT_BUILD)/standin
FLAT_STANDIN_SPEF ?= $(FLAT_STANDIN_DIR)/bpa_top.spef
FLAT_STANDIN_REPORTS ?= $(FLAT_STANDIN_DIR)/reports
FLAT_STANDIN_PART_LIB ?= build/bpa_part/views/bpa_part_slow.lib

# $(call flat_run,TOP_NETLIST,TOP_SPEF,REPORTS,LABEL): every mode and corner, one session each, then the summary.
# An empty TOP_SPEF runs without the top's parasitics, which the reports then say.
define flat_run
for file in $(1) $(2) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF); do \
  test -f $$file || { echo "flat timing: missing input $$file"; exit 1; }; \
done
mkdir -p $(3)
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    SIGNOFF_MODE=$$mode CORNER=$$corner FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(2) \
      FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
      FLAT_REPORTS=$(3) FLAT_LABEL="$(4)" \
      $(FLAT_STA) flow/flat/timing.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
      || { tail -20 $(3)/$${mode}_$$corner.log; exit 1; }; \
  done; \
done
$(PYTHON_EXE) flow/flat/summary.py --reports $(3) --output $(3)/summary.txt \
  --part-reports $(FLAT_PART_REPORTS) --part-netlist $(FLAT_PART_NETLIST) --part-database $(FLAT_PART_DB) \
  --part-signoff $(FLAT_PART_SIGNOFF) --top-reports $(FLAT_TOP_REPORTS) --top-netlist $(FLAT_TOP_NETLIST)
endef

PYTHON_EXE ?= python3

.PHONY: flat-timing flat-standin flat-standin-timing

flat-timing:
	$(call flat_run,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_REPORTS),$(FLAT_LABEL))

flat-standin:
	mkdir -p $(FLAT_STANDIN_DIR)
	FLAT_STANDIN_DB=$(FLAT_STANDIN_DB) FLAT_STANDIN_DIR=$(FLAT_STANDIN_DIR) FLAT_STANDIN_PART_LIB=$(FLAT_STANDIN_PART_LIB) \
	  openroad -exit -no_init -threads 3 flow/flat/standin.tcl > $(FLAT_STANDIN_DIR)/standin.log 2>&1 \
	  || { tail -20 $(FLAT_STANDIN_DIR)/standin.log; exit 1; }

flat-standin-timing: flat-standin
	$(call flat_run,$(FLAT_STANDIN_DIR)/bpa_top.v,$(FLAT_STANDIN_SPEF),$(FLAT_STANDIN_REPORTS),stand-in)
