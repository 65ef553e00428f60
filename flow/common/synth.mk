# ORFS synthesis for one level, run from the project root

FLOW_HOME ?= /opt/orfs/flow

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# list goes on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs_synth,DESIGN,CONFIG): ORFS netlist of DESIGN copied to build/DESIGN/synth.v
# without its source attributes. Those name each RTL file by its path from
# the flow's folder, so they hold the checkout's folder, and two checkouts
# in two folders would write two netlists.
define orfs_synth
rm -rf build/$(1)/orfs
mkdir -p build/$(1)/logs
MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(2) \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
  NUM_CORES=1 \
  $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
  > build/$(1)/logs/1_synth.log 2>&1 \
  || { tail -40 build/$(1)/logs/1_synth.log; exit 1; }
sed -E '/^ *\(\* src = "[^"]*" \*\)$$/d' build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > build/$(1)/synth.v
! grep -q 'src = ' build/$(1)/synth.v || { echo "synth.v of $(1) keeps source attributes"; exit 1; }
cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
endef
