FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
EQ_TAPS ?= 4
NUM_THREADS ?= 8
PYTHON_EXE ?= python3

# synthesis
SYNTH_VT ?= LVT SLVT
# abc script: balanced, delay or speed
SYNTH_ABC ?= balanced
SYNTH_BOOTH ?= 1
# a stage's logic budget: the period less uncertainty, setup, clock to
# output and derate
SYNTH_DELAY_PS ?= 780
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# floorplan and power grid
FLOW_VT ?= LVT SLVT
# outline fixed at RTL freeze: 54% utilization of the cells and macros of
# that netlist, 1.1 tall to 1 wide, in whole sites and rows
CORE_UTILIZATION ?= 0.54
CORE_WIDTH ?= 219.996
CORE_HEIGHT ?= 242.190
CORE_MARGIN ?= 1.08
STAGING_GAP ?= 35
STAGING_PAIR_GAP ?= 0.48
TABLE_CHANNEL ?= 12
MACRO_HALO ?= 2.16
PDN_M6_M7_CUT_PITCH ?= 0.34 0.08

# placement
PLACE_DENSITY ?= 0.60
PLACE_TIMING_DRIVEN ?= 1
PLACED_GROWTH ?= 4

FUNC_SDC := constraints/ubr_func.sdc
SHIFT_SDC := constraints/ubr_shift.sdc
SYNTH_NETLIST := $(FLOW_DIR)/synth/ubr.v
SCAN_DB := $(FLOW_DIR)/scan.odb
FLOORPLAN_DB := $(FLOW_DIR)/floorplan.odb
PDN_DB := $(FLOW_DIR)/pdn.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/global_place.odb
PLACE_DB := $(FLOW_DIR)/place.odb
FLOW_LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps
COUNT_DIR ?= $(FLOW_DIR)/count

# the database that floorplan-check and early judge, and its stage
CHECKED_DB ?= $(PLACE_DB)
CHECKED_STAGE ?= detailed

export FLOW_HOME PLATFORM_DIR NUM_THREADS EQ_TAPS SYNTH_VT SYNTH_ABC SYNTH_BOOTH SYNTH_DELAY_PS DONT_USE_CELLS
export FLOW_VT CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT CORE_MARGIN STAGING_GAP STAGING_PAIR_GAP TABLE_CHANNEL MACRO_HALO PDN_M6_M7_CUT_PITCH PLACE_DENSITY PLACE_TIMING_DRIVEN
export FUNC_SDC SCAN_DB FLOORPLAN_DB PDN_DB GLOBAL_PLACE_DB
export FLOW_HOME_DIR := $(CURDIR)/flow

OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# wall time and peak memory of each stage beside its log
TIMED = /usr/bin/time -a -f "elapsed %e s, peak %M KB" -o

# a stage that fails leaves no output behind that looks current
.DELETE_ON_ERROR:

.PHONY: flow-always synth scan constraints floorplan pdn global-place place early floorplan-check flow-ci cell-count

synth: $(SYNTH_NETLIST)
scan: $(SCAN_DB)
constraints: $(FLOW_DIR)/constraints.ok
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB) $(FLOW_DIR)/place.png

# A stage depends on its stamp, which lists the content hash of every input
# file and the stage's settings. The stamp is rewritten only when that list
# changes, so file dates alone never rerun a stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out flow-always,$^); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth: flow/synth.tcl flow/synth_common.tcl $(RTL_FILES) flow-always
	$(call stamp,EQ_TAPS=$(EQ_TAPS) SYNTH_VT=$(SYNTH_VT) SYNTH_ABC=$(SYNTH_ABC) SYNTH_BOOTH=$(SYNTH_BOOTH) SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) DONT_USE_CELLS=$(DONT_USE_CELLS))

$(STAMPS)/scan: flow/scan.tcl flow/common.tcl $(SYNTH_NETLIST) flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS))

$(STAMPS)/constraints: flow/sdc_check.tcl flow/common.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SCAN_DB) flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT))

$(STAMPS)/floorplan: flow/floorplan.tcl flow/common.tcl $(SCAN_DB) flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) STAGING_GAP=$(STAGING_GAP) STAGING_PAIR_GAP=$(STAGING_PAIR_GAP) TABLE_CHANNEL=$(TABLE_CHANNEL) MACRO_HALO=$(MACRO_HALO))

$(STAMPS)/pdn: flow/pdn.tcl flow/common.tcl $(FLOORPLAN_DB) flow-always
	$(call stamp,PDN_M6_M7_CUT_PITCH=$(PDN_M6_M7_CUT_PITCH))

$(STAMPS)/global_place: flow/global_place.tcl flow/common.tcl $(FUNC_SDC) $(PDN_DB) $(FLOW_DIR)/constraints.ok flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

$(STAMPS)/place: flow/place.tcl flow/common.tcl $(FUNC_SDC) $(GLOBAL_PLACE_DB) flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS))

$(STAMPS)/image: flow/image.py $(PLACE_DB) flow-always
	$(call stamp,FLOW_VT=$(FLOW_VT))

# stages
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(FLOW_LOGS)
	@rm -f $(FLOW_LOGS)/synth.time
	OUT_DIR=$(abspath $(@D)) RTL_FILES="$(abspath $(RTL_FILES))" \
	  $(TIMED) $(FLOW_LOGS)/synth.time yosys -q -l $(FLOW_LOGS)/synth.log -c flow/synth.tcl

$(SCAN_DB): $(STAMPS)/scan
	@rm -f $(FLOW_LOGS)/scan.time
	OUT_DIR=$(abspath $(FLOW_DIR)) NETLIST=$(SYNTH_NETLIST) \
	  $(TIMED) $(FLOW_LOGS)/scan.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/scan.log flow/scan.tcl

$(FLOW_DIR)/constraints.ok: $(STAMPS)/constraints
	@rm -f $@ $(FLOW_LOGS)/constraints.time
	OUT_DIR=$(abspath $(FLOW_DIR)) SDC=$(FUNC_SDC) \
	  $(TIMED) $(FLOW_LOGS)/constraints.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/constraints_func.log flow/sdc_check.tcl
	OUT_DIR=$(abspath $(FLOW_DIR)) SDC=$(SHIFT_SDC) \
	  $(TIMED) $(FLOW_LOGS)/constraints.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/constraints_shift.log flow/sdc_check.tcl
	cp $(STAMPS)/constraints $@

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@rm -f $(FLOW_LOGS)/floorplan.time
	OUT_DIR=$(abspath $(FLOW_DIR)) \
	  $(TIMED) $(FLOW_LOGS)/floorplan.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/floorplan.log flow/floorplan.tcl

$(PDN_DB): $(STAMPS)/pdn
	@rm -f $(FLOW_LOGS)/pdn.time
	OUT_DIR=$(abspath $(FLOW_DIR)) \
	  $(TIMED) $(FLOW_LOGS)/pdn.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/pdn.log flow/pdn.tcl

$(GLOBAL_PLACE_DB): $(STAMPS)/global_place
	@rm -f $(FLOW_LOGS)/global_place.time
	OUT_DIR=$(abspath $(FLOW_DIR)) \
	  $(TIMED) $(FLOW_LOGS)/global_place.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/global_place.log flow/global_place.tcl

$(PLACE_DB): $(STAMPS)/place
	@rm -f $(FLOW_LOGS)/place.time
	OUT_DIR=$(abspath $(FLOW_DIR)) \
	  $(TIMED) $(FLOW_LOGS)/place.time $(OPENROAD_RUN) -log $(FLOW_LOGS)/place.log flow/place.tcl

$(FLOW_DIR)/place.png: $(STAMPS)/image
	IMAGE_DEF=$(FLOW_DIR)/place.def IMAGE_PNG=$(FLOW_DIR)/place.png \
	  $(PYTHON_EXE) flow/image.py > $(FLOW_LOGS)/image.log 2>&1

# checks on a placed database, the detailed one unless CHECKED_DB says
floorplan-check: $(CHECKED_DB)
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DB) --placed $(CHECKED_DB) \
	  --utilization $(CORE_UTILIZATION) --placed-growth $(PLACED_GROWTH) \
	  --halo $(MACRO_HALO) --gap $(STAGING_GAP) --channel $(TABLE_CHANNEL) --stage $(CHECKED_STAGE)

early: $(CHECKED_DB)
	signoff run signoff/ubr.toml $(SIGNOFF_HANDOFF) --early $(CHECKED_DB)

# ci: from an empty build folder through global placement and its checks
flow-ci:
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(FLOW_LOGS)/flow-ci.time
	$(TIMED) $(FLOW_LOGS)/flow-ci.time $(MAKE) --no-print-directory floorplan-check early CHECKED_DB=$(GLOBAL_PLACE_DB) CHECKED_STAGE=global
	@cat $(FLOW_LOGS)/flow-ci.time

# cells by unit, each unit mapped on its own; not part of the flow or ci
cell-count:
	@mkdir -p $(COUNT_DIR)
	OUT_DIR=$(abspath $(COUNT_DIR)) RTL_FILES="$(abspath $(RTL_FILES))" \
	  yosys -q -l $(COUNT_DIR)/count.log -c flow/count_cells.tcl
	@cat $(COUNT_DIR)/cells_by_module.rpt

flow-always:
