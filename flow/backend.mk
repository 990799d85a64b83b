# Included after flow.mk, whose settings and stage outputs it uses.

# the tree is built on the placed database; the scan chains are stitched
# on the tree, leaf by leaf, and repair starts from the stitched database
BACKEND_INPUT ?= $(PLACE_DB)
BACKEND_DIR ?= $(FLOW_DIR)
BACKEND_LOGS ?= build/backend/logs
BACKEND_STAMPS ?= $(BACKEND_DIR)/stamps
FINAL_DIR = $(BACKEND_DIR)/final
VIEWS_DIR = $(BACKEND_DIR)/views
# the hand-off folder: the final stage's, or the metal-only change's when
# the change list has a row. The views, the path, hold and power reports,
# the project's checks and every sign-off run read it through HANDOFF_DIR
METAL_ECO_DIR = $(BACKEND_DIR)/metal_eco
METAL_ECO_CHANGES ?= flow/metal_eco_changes.tsv
METAL_ECO_ROWS := $(shell grep -c -v -E '^[[:space:]]*(\#|$$)' $(METAL_ECO_CHANGES))
ifeq ($(METAL_ECO_ROWS),0)
HANDOFF_DIR = $(FINAL_DIR)
else
HANDOFF_DIR = $(METAL_ECO_DIR)
endif
HANDOFF_DB = $(HANDOFF_DIR)/ubr.odb
SIGNOFF_HANDOFF = -D handoff=$(HANDOFF_DIR)

# clock tree
CTS_CLUSTER_SIZE ?= 16
CTS_CLUSTER_DIAMETER ?= 20
# below a clock gate: registers a leaf buffer, and the half perimeter in
# um of their box
CTS_GATE_LEAF_SIZE ?= 48
CTS_GATE_LEAF_SPAN ?= 70
CTS_MACRO_TOLERANCE ?= 8
# a hung sink fed from farther than this, in um, takes repeaters this far
# apart at most
CTS_HANG_SEGMENT_UM ?= 60
# port registers further than this from the mean at the slow corner are
# hung again, unless more than the branch limit share one gated branch;
# the specification allows 5% of the period
CTS_PORT_TOLERANCE ?= 25
CTS_PORT_BRANCH_LIMIT ?= 4
# leaf nets split above this clock pin slew at the slow corner on placed
# wires. The typical corner's limit is 60 ps: on the record run of 2a77980
# the extracted slew at TT reached up to 1.43 times the tree stage's
# placed estimate at SS over its 682 leaf nets (61.3 ps from 46.2), and
# 40 x 1.43 is 57 ps
CTS_SINK_SLEW_PS ?= 40
# each sram's clock advance on the register mean at the slow corner, in
# ps, as derived in the specification's clocking section
CTS_SRAM_ADVANCE_PS ?= \
  u_staging.u_sram.g_sram[0].u_sram 50 u_staging.u_sram.g_sram[1].u_sram 60 \
  u_staging.u_sram.g_sram[2].u_sram 60 u_staging.u_sram.g_sram[3].u_sram 75 \
  u_modem_table.u_sram.g_sram[0].u_sram 40 u_modem_table.u_sram.g_sram[1].u_sram 20 \
  u_modem_table.u_sram.g_sram[2].u_sram 25 u_modem_table.u_sram.g_sram[3].u_sram 25
# gated branches are aligned on this quantile of their register means at
# the slow corner, to within half a delay buffer or this tolerance in ps
CTS_GATE_QUANTILE ?= 0.95
CTS_GATE_TOLERANCE ?= 4
# a late gate moves one net up the tree only where that net has a pin
# within this many um of it and fewer loads than this
CTS_GATE_MOVE_SPAN ?= 40
CTS_GATE_MOVE_LOADS ?= 8

# repair margins in ps, and a bound on setup repair, which otherwise
# keeps working on paths that it cannot mend
SETUP_MARGIN_PS ?= 0
HOLD_MARGIN_PS ?= 10
REPAIR_SETUP_ITERATIONS ?= 3000

# power recovery after the tree's repair: the share of paths with slack
# that it works on, and the setup slack in ps that it leaves on them
POWER_RECOVERY_PCT ?= 100
POWER_RECOVERY_MARGIN_PS ?= 20

# global route: capacity held back on m2 to m7, and the worst setup slack
# in ps from which detailed routing is still worth starting
GROUTE_ADJUSTMENT ?= 0.25
GROUTE_MIN_SETUP_PS ?= -60


# repair margins in ps of the ECO on the routed database, whose
# parasitics are extracted
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS ?= 10
# a round repairs when a func slack is under this, the release margin of make check-margins
ECO_REPAIR_BELOW_PS ?= 5
ECO_SLEW_MARGIN_PCT ?= 10
ECO_SPEF = $(BACKEND_DIR)/eco.spef
# routing sessions of an ECO round, one more after each stop on DRT-1231.
# ECO_FORCE_STOP=1 or 2 makes the first routing session of that round stop
# as on DRT-1231 at ECO_FORCE_STOP_PIN without routing, to run the path
# through a new session
ECO_ROUTE_SESSIONS ?= 3
ECO_FORCE_STOP ?=
ECO_FORCE_STOP_PIN ?= u_staging.g_skid\[3\].skid_entry_q\[44\]$$_DFF_P_/D

# routing sessions of the metal-only change, one more after each stop on
# DRT-1231
METAL_ECO_SESSIONS ?= 3

KLAYOUT ?= klayout
FINAL_GDS_FILES = $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
FINAL_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

export BACKEND_INPUT BACKEND_DIR STITCH_DB CTS_GATE_LEAF_SIZE CTS_GATE_LEAF_SPAN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_TOLERANCE CTS_PORT_TOLERANCE CTS_PORT_BRANCH_LIMIT CTS_SINK_SLEW_PS CTS_GATE_QUANTILE CTS_GATE_TOLERANCE CTS_GATE_MOVE_SPAN CTS_GATE_MOVE_LOADS CTS_SRAM_ADVANCE_PS CTS_HANG_SEGMENT_UM
export SETUP_MARGIN_PS HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_REPAIR_BELOW_PS ECO_SLEW_MARGIN_PCT ECO_SPEF REPAIR_SETUP_ITERATIONS GROUTE_ADJUSTMENT GROUTE_MIN_SETUP_PS SHIFT_SDC
export POWER_RECOVERY_PCT POWER_RECOVERY_MARGIN_PS HANDOFF_DB VIEWS_DIR

# save_image renders without a display
BACKEND_ENV = OUT_DIR=$(abspath $(BACKEND_DIR)) QT_QPA_PLATFORM=offscreen

# one openroad session: its log, and wall time and peak memory beside it
backend_run = $(BACKEND_ENV) /usr/bin/time -v -o $(BACKEND_LOGS)/$(1).time \
  $(OPENROAD_RUN) -log $(BACKEND_LOGS)/$(1).log $(2) > $(BACKEND_LOGS)/$(1).out 2>&1 || { tail -5 $(BACKEND_LOGS)/$(1).out; exit 1; }

# clock figures at one corner a session
clock_reports = for corner in SS TT FF; do \
  $(BACKEND_ENV) CLOCK_DB=$(1) CLOCK_CORNER=$$corner CLOCK_SPEF=$(2) \
  $(OPENROAD_RUN) -log $(BACKEND_LOGS)/clock_$(3)_$$corner.log flow/clock_report.tcl > /dev/null || exit 1; \
  done

define backend_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out backend-always,$^); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

BACKEND_SCRIPTS = flow/backend.tcl flow/common.tcl

.PHONY: backend-always cts recovery groute droute eco final metal-eco views views-lef views-netlist views-liberty views-spef views-sdc backend-summary

cts: $(BACKEND_DIR)/cts.odb
recovery: $(BACKEND_DIR)/recovered.odb
groute: $(BACKEND_DIR)/groute.ok
droute: $(BACKEND_DIR)/droute.odb
eco: $(BACKEND_DIR)/eco.odb
final: $(FINAL_DIR)/ubr.odb $(FINAL_DIR)/ubr.def $(FINAL_DIR)/ubr.gds
views: views-lef views-netlist views-liberty views-spef views-sdc
views-lef: $(VIEWS_DIR)/ubr.lef
views-netlist: $(VIEWS_DIR)/ubr.v
views-liberty: $(VIEWS_DIR)/ubr_SS.lib $(VIEWS_DIR)/ubr_FF.lib
views-spef: $(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr_FF.spef
VIEW_SDC_FILES = $(foreach mode,func shift,$(VIEWS_DIR)/ubr_$(mode)_SS.sdc $(VIEWS_DIR)/ubr_$(mode)_FF.sdc)
views-sdc: $(VIEW_SDC_FILES)

# stamps: content hashes of each stage's inputs and settings
$(BACKEND_STAMPS)/cts_tree: flow/cts.tcl flow/clock_loads.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(BACKEND_INPUT) backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS) CTS_GATE_LEAF_SIZE=$(CTS_GATE_LEAF_SIZE) CTS_GATE_LEAF_SPAN=$(CTS_GATE_LEAF_SPAN) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_MACRO_TOLERANCE=$(CTS_MACRO_TOLERANCE) CTS_PORT_TOLERANCE=$(CTS_PORT_TOLERANCE) CTS_PORT_BRANCH_LIMIT=$(CTS_PORT_BRANCH_LIMIT) CTS_SINK_SLEW_PS=$(CTS_SINK_SLEW_PS) CTS_GATE_QUANTILE=$(CTS_GATE_QUANTILE) CTS_GATE_TOLERANCE=$(CTS_GATE_TOLERANCE) CTS_GATE_MOVE_SPAN=$(CTS_GATE_MOVE_SPAN) CTS_GATE_MOVE_LOADS=$(CTS_GATE_MOVE_LOADS) CTS_SRAM_ADVANCE_PS=$(CTS_SRAM_ADVANCE_PS) CTS_HANG_SEGMENT_UM=$(CTS_HANG_SEGMENT_UM))

$(BACKEND_STAMPS)/stitch: flow/scan_stitch.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(BACKEND_DIR)/cts_tree.odb backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS))

$(BACKEND_STAMPS)/cts: flow/cts_repair.tcl flow/clock_report.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(STITCH_DB) backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS) SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) REPAIR_SETUP_ITERATIONS=$(REPAIR_SETUP_ITERATIONS))

$(BACKEND_STAMPS)/recovery: flow/power_recovery.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(BACKEND_DIR)/cts.odb backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS) POWER_RECOVERY_PCT=$(POWER_RECOVERY_PCT) POWER_RECOVERY_MARGIN_PS=$(POWER_RECOVERY_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS))

$(BACKEND_STAMPS)/groute: flow/groute.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(BACKEND_DIR)/recovered.odb backend-always
	$(call backend_stamp,GROUTE_ADJUSTMENT=$(GROUTE_ADJUSTMENT) GROUTE_MIN_SETUP_PS=$(GROUTE_MIN_SETUP_PS) SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) REPAIR_SETUP_ITERATIONS=$(REPAIR_SETUP_ITERATIONS))

$(BACKEND_STAMPS)/droute: flow/droute.tcl $(BACKEND_SCRIPTS) $(BACKEND_DIR)/groute.ok backend-always
	$(call backend_stamp,NUM_THREADS=$(NUM_THREADS))

$(BACKEND_STAMPS)/eco: flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl $(BACKEND_SCRIPTS) $(FUNC_SDC) $(BACKEND_DIR)/droute.odb backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) DONT_USE_CELLS=$(DONT_USE_CELLS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_REPAIR_BELOW_PS=$(ECO_REPAIR_BELOW_PS) ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) REPAIR_SETUP_ITERATIONS=$(REPAIR_SETUP_ITERATIONS) NUM_THREADS=$(NUM_THREADS) ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS)$(if $(ECO_FORCE_STOP), ECO_FORCE_STOP=$(ECO_FORCE_STOP) ECO_FORCE_STOP_PIN=$(ECO_FORCE_STOP_PIN)))

# flow/final_timing.tcl is no longer run: flow/handoff_timing.tcl times the
# hand-off database. It stays among the final stage's inputs so that they
# are as at release 1.1 (4da1e39), whose base layers release 1.2 keeps
$(BACKEND_STAMPS)/final: flow/finish.tcl flow/final_timing.tcl $(BACKEND_SCRIPTS) $(BACKEND_DIR)/eco.odb backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT))

$(BACKEND_STAMPS)/metal_eco: flow/metal_eco_edit.tcl flow/metal_eco_route.tcl flow/clock_loads.tcl $(METAL_ECO_CHANGES) $(BACKEND_SCRIPTS) $(FINAL_DIR)/ubr.odb backend-always
	$(call backend_stamp,METAL_ECO_SESSIONS=$(METAL_ECO_SESSIONS) NUM_THREADS=$(NUM_THREADS))

# stages
$(BACKEND_DIR)/cts_tree.odb: $(BACKEND_STAMPS)/cts_tree
	@mkdir -p $(BACKEND_LOGS)
	$(call backend_run,cts_tree,flow/cts.tcl)

$(STITCH_DB) $(SCAN_CHAINS) &: $(BACKEND_STAMPS)/stitch
	@mkdir -p $(BACKEND_LOGS)
	$(BACKEND_ENV) STITCH_INPUT=$(BACKEND_DIR)/cts_tree.odb STITCH_DB=$(STITCH_DB) SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD_RUN) -log $(BACKEND_LOGS)/scan_stitch.log flow/scan_stitch.tcl > $(BACKEND_LOGS)/scan_stitch.out 2>&1 || \
	  { tail -5 $(BACKEND_LOGS)/scan_stitch.out; exit 1; }

$(BACKEND_DIR)/cts.odb: $(BACKEND_STAMPS)/cts
	@mkdir -p $(BACKEND_LOGS)
	$(call backend_run,cts_repair,flow/cts_repair.tcl)
	$(call clock_reports,$@,,cts)

$(BACKEND_DIR)/recovered.odb: $(BACKEND_STAMPS)/recovery
	@mkdir -p $(BACKEND_LOGS)
	$(call backend_run,power_recovery,flow/power_recovery.tcl)

# groute.ok stands only for a global route that detailed routing may start
# from; groute.odb and the pictures are written either way
$(BACKEND_DIR)/groute.ok: $(BACKEND_STAMPS)/groute
	@mkdir -p $(BACKEND_LOGS)
	@rm -f $@
	$(call backend_run,groute,flow/groute.tcl)
	$(call clock_reports,$(BACKEND_DIR)/groute.odb,,groute)
	@overflow=$$(grep -A12 'GRT-0096' $(BACKEND_LOGS)/groute.log | awk '$$1 == "Total" {value = $$NF} END {print value}'); \
	setup=$$(awk '$$1 == "STAGE" && $$2 == "groute" && $$3 == "slow" && $$4 == "setup_wns" {print $$5}' $(BACKEND_LOGS)/groute.log); \
	echo "global route: overflow $$overflow, setup wns $$setup ps at the slow corner"; \
	if [ -z "$$overflow" ] || [ -z "$$setup" ]; then echo "global route: figures missing from $(BACKEND_LOGS)/groute.log"; exit 1; fi; \
	if [ "$$overflow" -ne 0 ]; then echo "global route overflows: no detailed route"; exit 1; fi; \
	if ! awk -v slack=$$setup -v least=$(GROUTE_MIN_SETUP_PS) 'BEGIN {exit !(slack >= least)}'; then \
	  echo "setup wns below $(GROUTE_MIN_SETUP_PS) ps: no detailed route"; exit 1; fi
	cp $< $@

$(BACKEND_DIR)/droute.odb: $(BACKEND_STAMPS)/droute
	@mkdir -p $(BACKEND_LOGS)
	$(call backend_run,droute,flow/droute.tcl)

# One ECO round: a session repairs on the extraction, gives the changed
# nets a global route and writes the edited database, and fresh sessions
# route it in detail; after a stop on DRT-1231 (status 3) another session
# starts from the edited database. With nothing to repair the repair
# session writes the round's output itself.
# $(call eco_round,round,tag,input,spef,output)
eco_env = ECO_ROUND=$(1) ECO_TAG=$(2) ECO_OUTPUT=$(3) ECO_EDIT=$(BACKEND_DIR)/eco_$(1)_edit.odb \
  ECO_RETRY=$(BACKEND_DIR)/eco_$(1)_retry_pins.txt
define eco_round
	@rm -f $(5) $(BACKEND_DIR)/eco_$(1)_edit.odb $(BACKEND_DIR)/eco_$(1)_retry_pins.txt $(BACKEND_LOGS)/$(2)_route_*
	$(call eco_env,$(1),$(2),$(5)) ECO_INPUT=$(3) ECO_SPEF=$(4) \
	  $(call backend_run,$(2),flow/eco.tcl)
	@if [ ! -f $(BACKEND_DIR)/eco_$(1)_edit.odb ]; then \
	  test -f $(5) || { echo "$(2): the repair session wrote neither $(5) nor an edited database"; exit 1; }; exit 0; \
	fi; \
	for session in $$(seq 1 $(ECO_ROUTE_SESSIONS)); do \
	  $(call eco_env,$(1),$(2),$(5)) ECO_ROUTE_SESSION=$$session \
	    ECO_FORCE_STOP=$(ECO_FORCE_STOP) ECO_FORCE_STOP_PIN='$(ECO_FORCE_STOP_PIN)' $(BACKEND_ENV) \
	    /usr/bin/time -v -o $(BACKEND_LOGS)/$(2)_route_$$session.time \
	    $(OPENROAD_RUN) -log $(BACKEND_LOGS)/$(2)_route_$$session.log flow/eco_route.tcl \
	    > $(BACKEND_LOGS)/$(2)_route_$$session.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then grep -h '^STAGE $(2) drc_markers' $(BACKEND_LOGS)/$(2)_route_$$session.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -5 $(BACKEND_LOGS)/$(2)_route_$$session.out; exit 1; fi; \
	  echo "$(2): routing session $$session stopped on DRT-1231"; \
	done; \
	echo "$(2): every one of $(ECO_ROUTE_SESSIONS) routing sessions stopped on DRT-1231"; exit 1
endef

# timing repair on the routed database: a scripted ECO stage in two
# rounds, the second on the first round's result with its own extraction
$(BACKEND_DIR)/eco.odb: $(BACKEND_STAMPS)/eco
	@mkdir -p $(BACKEND_LOGS)
	@rm -f $@
	ECO_INPUT=$(BACKEND_DIR)/droute.odb ECO_SPEF=$(ECO_SPEF) \
	  $(call backend_run,eco_extract,flow/eco_extract.tcl)
	$(call eco_round,1,eco,$(BACKEND_DIR)/droute.odb,$(ECO_SPEF),$(BACKEND_DIR)/eco_1.odb)
	ECO_INPUT=$(BACKEND_DIR)/eco_1.odb ECO_SPEF=$(BACKEND_DIR)/eco_2.spef \
	  $(call backend_run,eco_extract_2,flow/eco_extract.tcl)
	$(call eco_round,2,eco_2,$(BACKEND_DIR)/eco_1.odb,$(BACKEND_DIR)/eco_2.spef,$@)

$(FINAL_DIR)/ubr.odb $(FINAL_DIR)/ubr.def &: $(BACKEND_STAMPS)/final
	@mkdir -p $(BACKEND_LOGS) $(FINAL_DIR)
	$(call backend_run,finish,flow/finish.tcl)

# the stream: cells as instances from the kit's gds, its layer map, and
# lef paths counted from the def's folder; the kit ships no fakeram gds,
# so the macros stay empty cells for sign-off to take as black boxes.
# flow/stream.py writes no time stamps, so the same def gives the same gds
# $(call stream,folder)
stream = $(KLAYOUT) -zz -rd top=ubr -rd def_file=$(1)/ubr.def -rd cells="$(FINAL_GDS_FILES)" \
  -rd tech=$(1)/klayout.lyt -rd allow_empty='fakeram.*' -rd out=$(1)/ubr.gds -r flow/stream.py
$(FINAL_DIR)/ubr.gds: $(FINAL_DIR)/ubr.def flow/stream.py
	@mkdir -p $(BACKEND_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL_DIR)/klayout.lyt \
	  --lef-files $(FINAL_LEF_FILES) --reference-dir $(FINAL_DIR)
	/usr/bin/time -v -o $(BACKEND_LOGS)/gds.time $(call stream,$(FINAL_DIR)) \
	  > $(BACKEND_LOGS)/gds.log 2>&1 || { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }

# With an empty change list there is no metal-only stage: the hand-off is
# the final stage's, and a metal_eco folder left by an earlier build goes,
# so that nothing reads its database
ifeq ($(METAL_ECO_ROWS),0)
metal-eco: $(FINAL_DIR)/ubr.odb $(FINAL_DIR)/ubr.def $(FINAL_DIR)/ubr.gds
	rm -rf $(METAL_ECO_DIR)
	@echo "metal-eco: $(METAL_ECO_CHANGES) lists no change, the hand-off is $(FINAL_DIR)"
else
metal-eco: $(HANDOFF_DB) $(HANDOFF_DIR)/ubr.def $(HANDOFF_DIR)/ubr.gds

# the metal-only change: one session edits the final database and gives
# the changed nets a global route, and a fresh session routes them in
# detail; after a stop on DRT-1231 (status 3) another session starts from
# the edited database
METAL_ECO_ENV = METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_ECO_EDIT=$(METAL_ECO_DIR)/edit.odb \
  METAL_ECO_RETRY=$(METAL_ECO_DIR)/retry_pins.txt METAL_ECO_NETS=$(METAL_ECO_DIR)/nets.tsv

$(HANDOFF_DB) $(HANDOFF_DIR)/ubr.def &: $(BACKEND_STAMPS)/metal_eco
	@mkdir -p $(BACKEND_LOGS) $(METAL_ECO_DIR)
	@rm -f $(HANDOFF_DB) $(HANDOFF_DIR)/ubr.def $(METAL_ECO_DIR)/retry_pins.txt $(BACKEND_LOGS)/metal_eco_route_*
	$(METAL_ECO_ENV) METAL_ECO_START=$(FINAL_DIR)/ubr.odb METAL_ECO_CHANGES=$(METAL_ECO_CHANGES) \
	  $(call backend_run,metal_eco_edit,flow/metal_eco_edit.tcl)
	@for session in $$(seq 1 $(METAL_ECO_SESSIONS)); do \
	  $(METAL_ECO_ENV) METAL_ECO_SESSION=$$session $(BACKEND_ENV) \
	    /usr/bin/time -v -o $(BACKEND_LOGS)/metal_eco_route_$$session.time \
	    $(OPENROAD_RUN) -log $(BACKEND_LOGS)/metal_eco_route_$$session.log flow/metal_eco_route.tcl \
	    > $(BACKEND_LOGS)/metal_eco_route_$$session.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then grep -h '^STAGE metal_eco' $(BACKEND_LOGS)/metal_eco_route_$$session.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -5 $(BACKEND_LOGS)/metal_eco_route_$$session.out; exit 1; fi; \
	  echo "metal_eco: routing session $$session stopped on DRT-1231; a new session starts"; \
	done; \
	echo "metal_eco: every one of $(METAL_ECO_SESSIONS) routing sessions stopped on DRT-1231"; exit 1

$(HANDOFF_DIR)/ubr.gds: $(HANDOFF_DIR)/ubr.def flow/stream.py
	@mkdir -p $(BACKEND_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(HANDOFF_DIR)/klayout.lyt \
	  --lef-files $(FINAL_LEF_FILES) --reference-dir $(HANDOFF_DIR)
	/usr/bin/time -v -o $(BACKEND_LOGS)/gds_handoff.time $(call stream,$(HANDOFF_DIR)) \
	  > $(BACKEND_LOGS)/gds_handoff.log 2>&1 || { tail -20 $(BACKEND_LOGS)/gds_handoff.log; exit 1; }
endif

# extraction and timing of the hand-off database at each corner, one
# corner a session: the metal-only stage's own timing
$(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr_FF.spef &: $(HANDOFF_DB) flow/view_spef.tcl flow/handoff_timing.tcl
	@mkdir -p $(BACKEND_LOGS) $(VIEWS_DIR)
	$(call backend_run,view_spef,flow/view_spef.tcl)
	for corner in SS FF; do \
	  $(BACKEND_ENV) TIMING_CORNER=$$corner /usr/bin/time -v -o $(BACKEND_LOGS)/handoff_timing_$$corner.time \
	  $(OPENROAD_RUN) -log $(BACKEND_LOGS)/handoff_timing_$$corner.log flow/handoff_timing.tcl > /dev/null || exit 1; \
	done
	$(call clock_reports,$(HANDOFF_DB),$(VIEWS_DIR)/ubr_SS.spef,handoff)

$(VIEWS_DIR)/ubr.lef $(VIEWS_DIR)/ubr.v &: $(HANDOFF_DB) flow/view_abstract.tcl
	@mkdir -p $(BACKEND_LOGS) $(VIEWS_DIR)
	$(call backend_run,view_abstract,flow/view_abstract.tcl)

# the timing views come from the functional constraints without the input
# driving cell, which would otherwise count into every arc
$(BACKEND_DIR)/views_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	{ echo "# generated by flow/backend.mk from $(FUNC_SDC), without set_driving_cell"; \
	  grep -v '^set_driving_cell' $(FUNC_SDC); } > $@

$(VIEWS_DIR)/ubr_%.lib: $(HANDOFF_DB) $(VIEWS_DIR)/ubr_%.spef $(BACKEND_DIR)/views_func.sdc flow/view_liberty.tcl
	@mkdir -p $(BACKEND_LOGS) $(VIEWS_DIR)
	$(BACKEND_ENV) VIEW_CORNER=$* VIEW_SDC=$(BACKEND_DIR)/views_func.sdc /usr/bin/time -v -o $(BACKEND_LOGS)/view_liberty_$*.time \
	  $(OPENROAD_RUN) -log $(BACKEND_LOGS)/view_liberty_$*.log flow/view_liberty.tcl > /dev/null

# the kit's sequential liberty with the clock gates mended, read by every
# session of the sdc views and their check
VIEW_LIB_DIR = $(BACKEND_DIR)/views_sdc/lib
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VIEW_LIBS = $(foreach vt,$(FLOW_VT),$(foreach corner,SS FF,$(patsubst $(KIT_LIB_DIR)/%,$(VIEW_LIB_DIR)/%, \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib))))

$(VIEW_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib flow/icg_liberty.awk
	@mkdir -p $(@D)
	awk -f flow/icg_liberty.awk $< > $@.new
	mv $@.new $@

# the constraints of each mode with every port delay resolved to a number
# against the mean clock arrival of the hand-off layout, one mode and corner a
# session
VIEW_SDC_INPUTS = $(HANDOFF_DB) $(VIEW_LIBS) flow/view_sdc.tcl $(BACKEND_SCRIPTS)

$(VIEWS_DIR)/ubr_func_%.sdc: $(VIEWS_DIR)/ubr_%.spef $(FUNC_SDC) $(VIEW_SDC_INPUTS)
	@mkdir -p $(BACKEND_LOGS) $(VIEWS_DIR)
	VIEW_MODE=func VIEW_CORNER=$* VIEW_CONSTRAINTS=$(FUNC_SDC) VIEW_SDC_FILE=$@ VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	  $(call backend_run,view_sdc_func_$*,flow/view_sdc.tcl)

$(VIEWS_DIR)/ubr_shift_%.sdc: $(VIEWS_DIR)/ubr_%.spef $(SHIFT_SDC) $(VIEW_SDC_INPUTS)
	@mkdir -p $(BACKEND_LOGS) $(VIEWS_DIR)
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_CONSTRAINTS=$(SHIFT_SDC) VIEW_SDC_FILE=$@ VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	  $(call backend_run,view_sdc_shift_$*,flow/view_sdc.tcl)

# each sdc view in a plain sta session against the signed-off constraints
# in openroad: the worst setup and hold slack of every port path, at the
# corner's spef, must agree to 0.01 ps, and only a port that case analysis
# holds may have no timed path
VIEW_CHECK_DIR = $(BACKEND_DIR)/views_check
VIEW_CHECK_SLACKS = $(foreach mode,func shift,$(VIEW_CHECK_DIR)/ubr_$(mode)_SS.slacks $(VIEW_CHECK_DIR)/ubr_$(mode)_FF.slacks)
VIEW_CHECK_INPUTS = $(HANDOFF_DB) $(VIEW_LIBS) flow/view_sdc_check.tcl $(BACKEND_SCRIPTS)
.PHONY: check-views-sdc check-views-sdc-fails check-views-sdc-late-fails check-views-sdc-untimed-fails

$(VIEW_CHECK_DIR)/ubr_func_%.slacks: $(VIEWS_DIR)/ubr_%.spef $(FUNC_SDC) $(VIEW_CHECK_INPUTS)
	@mkdir -p $(BACKEND_LOGS) $(@D)
	CHECK_SIDE=constraints CHECK_MODE=func CHECK_CORNER=$* CHECK_CONSTRAINTS=$(FUNC_SDC) CHECK_SLACKS=$@ VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	  $(call backend_run,view_sdc_check_func_$*,flow/view_sdc_check.tcl)

$(VIEW_CHECK_DIR)/ubr_shift_%.slacks: $(VIEWS_DIR)/ubr_%.spef $(SHIFT_SDC) $(VIEW_CHECK_INPUTS)
	@mkdir -p $(BACKEND_LOGS) $(@D)
	CHECK_SIDE=constraints CHECK_MODE=shift CHECK_CORNER=$* CHECK_CONSTRAINTS=$(SHIFT_SDC) CHECK_SLACKS=$@ VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	  $(call backend_run,view_sdc_check_shift_$*,flow/view_sdc_check.tcl)

# $(call view_check,mode,corner,view,slacks,liberty folder)
view_check = $(BACKEND_ENV) CHECK_SIDE=view CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_VIEW=$(3) CHECK_SLACKS=$(4) \
  VIEW_LIB_DIR=$(5) sta -no_init -no_splash -exit -threads $(NUM_THREADS) flow/view_sdc_check.tcl

check-views-sdc: $(VIEW_SDC_FILES) $(VIEWS_DIR)/ubr.v $(VIEW_CHECK_SLACKS) $(VIEW_LIBS) flow/view_sdc_check.tcl
	@mkdir -p $(BACKEND_LOGS)
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(BACKEND_LOGS)/view_sdc_check_$${mode}_$${corner}_view.log; \
	  $(call view_check,$${mode},$${corner},$(VIEWS_DIR)/ubr_$${mode}_$${corner}.sdc,$(VIEW_CHECK_DIR)/ubr_$${mode}_$${corner}.slacks,$(VIEW_LIB_DIR)) \
	    > $$log 2>&1 || status=1; \
	  grep -h '^VIEW_SDC_CHECK' $$log || tail -5 $$log; \
	  grep -q "^VIEW_SDC_CHECK $$mode $$corner: .*: PASS$$" $$log || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "check-views-sdc: FAIL"; exit 1; fi; \
	echo "check-views-sdc: PASS"

check-fails: check-views-sdc-fails
check-views-sdc-fails: check-views-sdc-late-fails check-views-sdc-untimed-fails

# the functional view at SS with the e_ready input delay 1 ps later must
# fail on that port's setup slack
check-views-sdc-late-fails: $(VIEWS_DIR)/ubr_func_SS.sdc $(VIEWS_DIR)/ubr.v $(VIEW_CHECK_DIR)/ubr_func_SS.slacks $(VIEW_LIBS) flow/view_sdc_check.tcl
	@mkdir -p $(CHECK_DIR)
	awk '/^set_input_delay -clock clk -max / && / e_ready\]$$/ {$$5 = sprintf("%.4f", $$5 + 1); changed++} {print} \
	  END {exit changed != 1}' $< > $(CHECK_DIR)/view_sdc_late_ready.sdc || \
	  { echo "$@: no single -max input delay of e_ready in $<"; exit 1; }
	$(call expect_failure,$(CHECK_DIR)/view_sdc_late_ready.out,e_ready setup slack differs.*difference (0\.99|1\.00)[0-9]* ps, \
	  $(call view_check,func,SS,$(CHECK_DIR)/view_sdc_late_ready.sdc,$(VIEW_CHECK_DIR)/ubr_func_SS.slacks,$(VIEW_LIB_DIR)))

# shift mode at SS on the kit's own sequential liberty, view and both sides
# of the check: the clock stops at the clock gates, so the west data inputs
# lose every timed path and the check must fail on them
KIT_VIEW = $(CHECK_DIR)/view_sdc_kit_shift_SS
check-views-sdc-untimed-fails: $(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr.v $(SHIFT_SDC) flow/view_sdc.tcl $(VIEW_CHECK_INPUTS)
	@mkdir -p $(BACKEND_LOGS) $(CHECK_DIR)
	VIEW_MODE=shift VIEW_CORNER=SS VIEW_CONSTRAINTS=$(SHIFT_SDC) VIEW_SDC_FILE=$(KIT_VIEW).sdc VIEW_LIB_DIR=$(KIT_LIB_DIR) \
	  $(call backend_run,view_sdc_kit_shift_SS,flow/view_sdc.tcl)
	CHECK_SIDE=constraints CHECK_MODE=shift CHECK_CORNER=SS CHECK_CONSTRAINTS=$(SHIFT_SDC) CHECK_SLACKS=$(KIT_VIEW).slacks \
	  VIEW_LIB_DIR=$(KIT_LIB_DIR) $(call backend_run,view_sdc_check_kit_shift_SS,flow/view_sdc_check.tcl)
	$(call expect_failure,$(KIT_VIEW).out,w_data\[0\] has no timed path on either side and no case analysis holds it, \
	  $(call view_check,shift,SS,$(KIT_VIEW).sdc,$(KIT_VIEW).slacks,$(KIT_LIB_DIR)))

# per stage: time, memory and the figures that the scripts print
backend-summary:
	@for log in $(BACKEND_LOGS)/*.time; do \
	  printf '%-24s %s, %s KB\n' $$(basename $$log .time) \
	    "$$(grep -o 'Elapsed (wall clock) time (h:mm:ss or m:ss): .*' $$log | cut -d' ' -f8)" \
	    "$$(grep -o 'Maximum resident set size (kbytes): .*' $$log | cut -d' ' -f6)"; \
	done
	@for log in cts_repair power_recovery groute droute eco $$(seq -f eco_route_%g $(ECO_ROUTE_SESSIONS)) \
	  eco_2 $$(seq -f eco_2_route_%g $(ECO_ROUTE_SESSIONS)) metal_eco_route_1 metal_eco_route_2 metal_eco_route_3 \
	  handoff_timing_SS handoff_timing_FF; do \
	  test -f $(BACKEND_LOGS)/$$log.log && grep -h '^STAGE' $(BACKEND_LOGS)/$$log.log; \
	done; true
	@for log in $(BACKEND_LOGS)/clock_*.log; do \
	  grep -h '^CLOCK .* \(insertion\|register_spread\|branch_spread\|port_registers\|clock_pin_slew\)' $$log | \
	    sed "s/^CLOCK/$$(basename $$log .log)/"; \
	done; true

backend-always:

# IR feed points at the assumed chip M8 crossings of the M7 straps: the
# committed file is written from the power grid, and checked against it
# before sign-off
POWER_SOURCES = signoff/ubr.power.toml
.PHONY: power-sources check-power-sources
power-sources: $(PDN_DB) scripts/power_sources.py
	PYTHONPATH=scripts $(ODB_PYTHON) scripts/power_sources.py --db $(PDN_DB) --out $(POWER_SOURCES)

check-power-sources: $(PDN_DB) scripts/power_sources.py
	@mkdir -p $(CHECK_DIR)
	PYTHONPATH=scripts $(ODB_PYTHON) scripts/power_sources.py --db $(PDN_DB) --out $(CHECK_DIR)/ubr.power.toml
	@cmp -s $(CHECK_DIR)/ubr.power.toml $(POWER_SOURCES) || \
	  { echo "check-power-sources: FAIL, $(POWER_SOURCES) differs from the power grid; run make power-sources"; exit 1; }
	@echo "check-power-sources: PASS"

# picture of the routed block, from its gds
.PHONY: final-image
final-image: $(HANDOFF_DIR)/ubr.png
$(HANDOFF_DIR)/ubr.png: $(HANDOFF_DIR)/ubr.gds flow/final_image.py
	IMAGE_GDS=$(HANDOFF_DIR)/ubr.gds IMAGE_PNG=$@ $(PYTHON_EXE) flow/final_image.py > $(BACKEND_LOGS)/final_image.log 2>&1 || \
	  { tail -5 $(BACKEND_LOGS)/final_image.log; exit 1; }

# worst stall and carrier loop paths of the hand-off database on its
# extraction, one corner a session
.PHONY: path-reports
path-reports: $(HANDOFF_DB) $(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr_FF.spef flow/path_report.tcl
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_DIR)/reports
	for corner in SS FF; do \
	  REPORT_DB=$(HANDOFF_DB) REPORT_SPEF=$(VIEWS_DIR)/ubr_$$corner.spef REPORT_CORNER=$$corner \
	  REPORT_DIR=$(BACKEND_DIR)/reports $(call backend_run,path_report_$$corner,flow/path_report.tcl); \
	done
	@grep -h '^STALL .* gates unit\|^LOOP' $(BACKEND_LOGS)/path_report_SS.log $(BACKEND_LOGS)/path_report_FF.log

# workload power of a flow database at the typical corner, on its own
# parasitic estimate or on POWER_SPEF, with the activity of the last
# sign-off run
POWER_DB ?= $(BACKEND_DIR)/groute.odb
POWER_SPEF ?=
POWER_ACTIVITY ?= build/signoff/ubr/activity/activity.tcl
POWER_TAG ?= $(basename $(notdir $(POWER_DB)))
POWER_MIN_PCT ?= 99
.PHONY: power-report
power-report: flow/power_report.tcl $(BACKEND_SCRIPTS)
	@mkdir -p $(BACKEND_LOGS)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_TAG=$(POWER_TAG) \
	  POWER_MIN_PCT=$(POWER_MIN_PCT) POWER_LIMITS=signoff/ubr.limits.toml \
	  $(call backend_run,power_$(POWER_TAG),flow/power_report.tcl)
	@grep -h '^ANNOTATE\|^POWER' $(BACKEND_LOGS)/power_$(POWER_TAG).log

# rc of the estimates before routing, correlated with the extraction of a
# routed database: rc-layers writes flow/rc_layers.tcl, and rc-gap compares
# endpoint slacks on that extraction and on both estimates of the same
# netlist, with the flow's rc and with the correlated values
RC_DIR ?= build/rc
RC_SOURCE_DIR ?= $(BACKEND_DIR)
RC_DATA_NAME ?= $(RC_SOURCE_DIR)
RC_RUN = $(BACKEND_ENV) RC_DIR=$(abspath $(RC_DIR)) $(OPENROAD_RUN)
.PHONY: rc-layers rc-gap
rc-layers: scripts/rc_wires.py scripts/rc_lengths.tcl scripts/rc_layers.py
	@mkdir -p $(RC_DIR)
	PYTHONPATH=scripts $(ODB_PYTHON) scripts/rc_wires.py --db $(RC_SOURCE_DIR)/droute.odb --out $(RC_DIR)/routed.csv
	RC_DB=$(RC_SOURCE_DIR)/groute.odb $(RC_RUN) -log $(RC_DIR)/lengths.log scripts/rc_lengths.tcl > $(RC_DIR)/lengths.out
	$(PYTHON) scripts/rc_layers.py --routed $(RC_DIR)/routed.csv --extracted $(RC_SOURCE_DIR)/eco.spef \
	  --estimates $(RC_DIR) --platform $(PLATFORM_DIR)/setRC.tcl --data "$(RC_DATA_NAME)" --out flow/rc_layers.tcl

rc-gap: scripts/rc_timing.tcl scripts/rc_gap.py flow/rc_layers.tcl
	@mkdir -p $(RC_DIR)
	RC_DB=$(RC_SOURCE_DIR)/droute.odb RC_SPEF=$(RC_SOURCE_DIR)/eco.spef $(RC_RUN) \
	  -log $(RC_DIR)/timing_extracted.log scripts/rc_timing.tcl > $(RC_DIR)/timing_extracted.out
	for set in platform flow; do \
	  RC_DB=$(RC_SOURCE_DIR)/groute.odb RC_SET=$$set $(RC_RUN) \
	    -log $(RC_DIR)/timing_$$set.log scripts/rc_timing.tcl > $(RC_DIR)/timing_$$set.out || exit 1; \
	done
	$(PYTHON) scripts/rc_gap.py --dir $(RC_DIR) --hold-margin $(HOLD_MARGIN_PS)

# hold endpoints by class on the stitched database before repair, and the
# hand-off database's hold buffers by the endpoints they reach and by the
# stage that added them
.PHONY: hold-reports
hold-reports: $(STITCH_DB) $(SCAN_CHAINS) $(HANDOFF_DB) flow/hold_report.tcl scripts/hold_classes.py
	@mkdir -p $(BACKEND_LOGS)
	HOLD_DB=$(STITCH_DB) HOLD_CHAINS=$(SCAN_CHAINS) HOLD_TAG=stitched \
	  $(call backend_run,hold_report,flow/hold_report.tcl)
	PYTHONPATH=scripts $(ODB_PYTHON) scripts/hold_classes.py --db $(HANDOFF_DB) --chains $(SCAN_CHAINS) \
	  --earlier tree=$(BACKEND_DIR)/cts.odb recovery=$(BACKEND_DIR)/recovered.odb groute=$(BACKEND_DIR)/groute.odb \
	  eco_1=$(BACKEND_DIR)/eco_1.odb --tag final > $(BACKEND_LOGS)/hold_classes.log 2>&1 || \
	  { tail -5 $(BACKEND_LOGS)/hold_classes.log; exit 1; }
	@grep -h '^HOLD' $(BACKEND_LOGS)/hold_report.log $(BACKEND_LOGS)/hold_classes.log

# every cell of the clock network drives at least one load; the other
# cells whose outputs drive nothing are listed
CLOCK_LOADS_DB ?= $(HANDOFF_DB)
.PHONY: check-clock-loads check-clock-loads-fails
checks: check-clock-loads
check-fails: check-clock-loads-fails
check-clock-loads: $(CLOCK_LOADS_DB) scripts/check_clock_loads.tcl flow/clock_loads.tcl
	@mkdir -p $(CHECK_DIR)
	$(BACKEND_ENV) CLOCK_LOADS_DB=$(CLOCK_LOADS_DB) $(OPENROAD_RUN) -log $(CHECK_DIR)/clock_loads.log \
	  scripts/check_clock_loads.tcl > $(CHECK_DIR)/clock_loads.out 2>&1 || \
	  { grep -h '^CLOCK_LOADS\|^check-clock-loads' $(CHECK_DIR)/clock_loads.out || tail -5 $(CHECK_DIR)/clock_loads.out; exit 1; }
	@grep -h '^CLOCK_LOADS\|^check-clock-loads' $(CHECK_DIR)/clock_loads.out

# the bad input: the final database with one leaf buffer's loads taken
# off by a committed script
check-clock-loads-fails: $(FINAL_DIR)/ubr.odb scripts/check_clock_loads.tcl flow/clock_loads.tcl tests/checks/clock_load_cut.tcl
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$(FINAL_DIR)/ubr.odb BAD_DB=$(CHECK_DIR)/clock_load_cut.odb openroad -exit -no_init -no_splash -threads 1 \
	  -log $(CHECK_DIR)/clock_load_cut.log tests/checks/clock_load_cut.tcl > /dev/null
	$(call expect_failure,$(CHECK_DIR)/clock_load_cut.out,FAIL. 1 clock network cells drive no load: clkbuf_leaf_, \
	  $(BACKEND_ENV) CLOCK_LOADS_DB=$(CHECK_DIR)/clock_load_cut.odb $(OPENROAD_RUN) scripts/check_clock_loads.tcl)

# the metal-only stage on a change list that names a cell not in the final
# database must stop before any edit
check-fails: metal-eco-fails
.PHONY: metal-eco-fails
metal-eco-fails: $(FINAL_DIR)/ubr.odb flow/metal_eco_edit.tcl tests/checks/metal_eco_missing_cell.tsv
	$(call expect_failure,$(CHECK_DIR)/metal_eco_missing_cell.out,clkbuf_leaf_none_clk is not in the database, \
	  $(BACKEND_ENV) METAL_ECO_START=$(FINAL_DIR)/ubr.odb METAL_ECO_CHANGES=tests/checks/metal_eco_missing_cell.tsv \
	  METAL_ECO_EDIT=$(CHECK_DIR)/metal_eco_missing_cell.odb METAL_ECO_NETS=$(CHECK_DIR)/metal_eco_missing_cell.tsv \
	  $(OPENROAD_RUN) flow/metal_eco_edit.tcl)

# margins of the hand-off database, which a release keeps: endpoint slacks
# in both modes at SS and FF on the views' extraction, one session each,
# the clock reports of that extraction, hold buffers, SLVT cells, and the
# power of the last sign-off run, which must have judged this database
MARGIN_DIR = $(BACKEND_DIR)/margins
MARGIN_REPORT ?= build/signoff/ubr/report.json
MARGIN_INPUTS = $(HANDOFF_DB) $(SCAN_CHAINS) $(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr_FF.spef $(VIEW_LIBS) \
  flow/metal_eco_gate.tcl scripts/hold_classes.py scripts/check_slvt.py scripts/check_margins.py $(BACKEND_SCRIPTS)
# the report may name a frozen check's start besides the hand-off database
MARGIN_START ?=
margin_args = --clock-logs $(BACKEND_LOGS)/clock_handoff_ --hold-log $(MARGIN_DIR)/hold_classes.log \
  --slvt-log $(MARGIN_DIR)/slvt.log --report $(MARGIN_REPORT) --database $(HANDOFF_DB) $(if $(MARGIN_START),--start $(MARGIN_START))
.PHONY: check-margins check-margins-fails
checks: check-margins
check-fails: check-margins-fails

$(MARGIN_DIR)/done: $(MARGIN_INPUTS)
	@rm -rf $(MARGIN_DIR) && mkdir -p $(MARGIN_DIR)
	for mode in func shift; do for corner in SS FF; do \
	  GATE_DB=$(HANDOFF_DB) GATE_SPEF=$(VIEWS_DIR)/ubr_$$corner.spef GATE_MODE=$$mode GATE_CORNER=$$corner \
	    GATE_OUT=$(MARGIN_DIR)/$${mode}_$$corner.end GATE_SINK_NETS= VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	    $(BACKEND_ENV) $(OPENROAD_RUN) -log $(MARGIN_DIR)/$${mode}_$$corner.log flow/metal_eco_gate.tcl \
	    > $(MARGIN_DIR)/$${mode}_$$corner.out 2>&1 || { tail -5 $(MARGIN_DIR)/$${mode}_$$corner.out; exit 1; }; \
	done; done
	PYTHONPATH=scripts $(ODB_PYTHON) scripts/hold_classes.py --db $(HANDOFF_DB) --chains $(SCAN_CHAINS) --tag handoff \
	  > $(MARGIN_DIR)/hold_classes.log 2>&1 || { tail -5 $(MARGIN_DIR)/hold_classes.log; exit 1; }
	$(ODB_PYTHON) scripts/check_slvt.py --db $(HANDOFF_DB) > $(MARGIN_DIR)/slvt.log 2>&1 || { tail -5 $(MARGIN_DIR)/slvt.log; exit 1; }
	touch $@

check-margins: $(MARGIN_DIR)/done
	$(PYTHON) scripts/check_margins.py --timing $(MARGIN_DIR) $(margin_args)

# the bad input: one func hold endpoint at FF put 2 ps under the margin
check-margins-fails: $(MARGIN_DIR)/done
	@rm -rf $(CHECK_DIR)/margins_bad && mkdir -p $(CHECK_DIR)/margins_bad
	cp $(MARGIN_DIR)/*.end $(CHECK_DIR)/margins_bad/
	awk '$$1 == "hold" && !done {$$3 = "3.000"; done = 1} {print}' $(MARGIN_DIR)/func_FF.end > $(CHECK_DIR)/margins_bad/func_FF.end
	$(call expect_failure,$(CHECK_DIR)/margins_bad.out,FAIL.*func_hold_FF_ps 3.000, \
	  $(PYTHON) scripts/check_margins.py --timing $(CHECK_DIR)/margins_bad $(margin_args))

# The gate of a change to the final database, run in a working build
# before any record or release run: one database extracted, timed in both
# modes at SS and FF and its clocks reported at SS, TT and FF, one session
# each, into GATE_DIR/side, with the clock arrival at every sink of
# GATE_SINK_NETS
GATE_THREADS ?= 4
GATE_INPUTS = $(VIEW_LIBS) flow/gate_extract.tcl flow/metal_eco_gate.tcl flow/clock_report.tcl $(BACKEND_SCRIPTS)
# $(call gate_side,side,database)
gate_run = $(BACKEND_ENV) /usr/bin/time -v -o $(GATE_DIR)/$(1)/$(2).time \
  openroad -exit -no_init -no_splash -threads $(GATE_THREADS) -log $(GATE_DIR)/$(1)/$(2).log
define gate_side
	@rm -rf $(GATE_DIR)/$(1) && mkdir -p $(GATE_DIR)/$(1)
	GATE_DB=$(2) GATE_SPEF=$(GATE_DIR)/$(1)/ubr.spef NUM_THREADS=$(GATE_THREADS) \
	  $(call gate_run,$(1),extract) flow/gate_extract.tcl > $(GATE_DIR)/$(1)/extract.out 2>&1
	for mode in func shift; do for corner in SS FF; do \
	  GATE_DB=$(2) GATE_SPEF=$(GATE_DIR)/$(1)/ubr.spef GATE_MODE=$$mode GATE_CORNER=$$corner \
	    GATE_OUT=$(GATE_DIR)/$(1)/$${mode}_$$corner.end GATE_SINK_NETS="$(GATE_SINK_NETS)" \
	    VIEW_LIB_DIR=$(VIEW_LIB_DIR) NUM_THREADS=$(GATE_THREADS) \
	    $(call gate_run,$(1),$${mode}_$$corner) flow/metal_eco_gate.tcl > $(GATE_DIR)/$(1)/$${mode}_$$corner.out 2>&1 || \
	    { tail -5 $(GATE_DIR)/$(1)/$${mode}_$$corner.out; exit 1; }; \
	done; done
	for corner in SS TT FF; do \
	  CLOCK_DB=$(2) CLOCK_CORNER=$$corner CLOCK_SPEF=$(GATE_DIR)/$(1)/ubr.spef NUM_THREADS=$(GATE_THREADS) \
	    $(call gate_run,$(1),clock_$$corner) flow/clock_report.tcl > $(GATE_DIR)/$(1)/clock_$$corner.out 2>&1 || \
	    { tail -5 $(GATE_DIR)/$(1)/clock_$$corner.out; exit 1; }; \
	done
	touch $(GATE_DIR)/$(1)/done
endef


# mask layers of the hand-off gds that differ from the final stage's
.PHONY: mask-diff
mask-diff: $(FINAL_DIR)/ubr.gds $(HANDOFF_DIR)/ubr.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py --before $(FINAL_DIR)/ubr.gds --after $(HANDOFF_DIR)/ubr.gds \
	  --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(NUM_THREADS) | tee $(HANDOFF_DIR)/mask_diff.txt


ifneq ($(METAL_ECO_ROWS),0)
# Gate of the metal-only change: the final database (the start) and the
# hand-off database compared endpoint by endpoint, with the clock arrival
# at every sink of the clock nets that lost a load, against the margins
# that a metal-only release must keep
GATE_DIR = $(BACKEND_DIR)/gate
GATE_SINK_NETS ?= delaynet_62_clk clknet_leaf_44_clk
.PHONY: metal-eco-gate

$(GATE_DIR)/start/done: $(FINAL_DIR)/ubr.odb $(GATE_INPUTS)
	$(call gate_side,start,$(FINAL_DIR)/ubr.odb)

$(GATE_DIR)/handoff/done: $(HANDOFF_DB) $(GATE_INPUTS)
	$(call gate_side,handoff,$(HANDOFF_DB))

metal-eco-gate: $(GATE_DIR)/start/done $(GATE_DIR)/handoff/done scripts/metal_eco_gate.py
	$(PYTHON) scripts/metal_eco_gate.py --before $(GATE_DIR)/start --after $(GATE_DIR)/handoff \
	  --nets $(METAL_ECO_DIR)/nets.tsv --out $(GATE_DIR)/gate.rst --moved $(GATE_DIR)/moved.tsv

# the gate on a bad input: the hand-off side with one func hold endpoint
# at FF put 2 ps under the margin must fail on that margin
check-fails: metal-eco-gate-fails
.PHONY: metal-eco-gate-fails
metal-eco-gate-fails: $(GATE_DIR)/start/done $(GATE_DIR)/handoff/done scripts/metal_eco_gate.py
	@rm -rf $(CHECK_DIR)/gate_bad && mkdir -p $(CHECK_DIR)/gate_bad
	cp $(GATE_DIR)/handoff/*.end $(GATE_DIR)/handoff/*.log $(CHECK_DIR)/gate_bad/
	awk '$$1 == "hold" && !done {$$3 = "3.000"; done = 1} {print}' $(GATE_DIR)/handoff/func_FF.end > $(CHECK_DIR)/gate_bad/func_FF.end
	$(call expect_failure,$(CHECK_DIR)/gate_bad.out,GATE_FAIL func_hold_FF_ps 3.00, \
	  $(PYTHON) scripts/metal_eco_gate.py --before $(GATE_DIR)/start --after $(CHECK_DIR)/gate_bad \
	  --nets $(METAL_ECO_DIR)/nets.tsv --out $(CHECK_DIR)/gate_bad.rst --moved $(CHECK_DIR)/gate_bad.tsv)
endif

# checksums of the hand-off files for the release record. The list gives
# the SHA-256 of each file and, for the SPEF files, whose header must carry
# the date of writing, also the SHA-256 without the *DATE line. Two builds'
# lists compare with make handoff-compare HANDOFF_REFERENCE=list
HANDOFF_FILES = $(HANDOFF_DIR)/ubr.gds $(HANDOFF_DIR)/ubr.def $(VIEWS_DIR)/ubr.lef $(VIEWS_DIR)/ubr.v \
  $(VIEWS_DIR)/ubr_SS.spef $(VIEWS_DIR)/ubr_FF.spef $(VIEWS_DIR)/ubr_SS.lib $(VIEWS_DIR)/ubr_FF.lib $(VIEW_SDC_FILES)
HANDOFF_REFERENCE ?=
.PHONY: handoff-checksums handoff-compare
handoff-checksums: $(HANDOFF_FILES) scripts/handoff_checksums.py
	$(PYTHON) scripts/handoff_checksums.py --out $(HANDOFF_DIR)/sha256.txt $(HANDOFF_FILES)

handoff-compare: scripts/handoff_checksums.py
	@test -n "$(HANDOFF_REFERENCE)" || { echo "handoff-compare: give HANDOFF_REFERENCE, another build's list"; exit 1; }
	$(PYTHON) scripts/handoff_checksums.py --compare $(HANDOFF_REFERENCE) $(HANDOFF_DIR)/sha256.txt

# the list must fail on a SPEF without its *DATE line, and the comparison
# on a list whose netlist checksum is changed
check-fails: handoff-checksums-fails
.PHONY: handoff-checksums-fails
handoff-checksums-fails: $(HANDOFF_FILES) scripts/handoff_checksums.py
	@rm -rf $(CHECK_DIR)/handoff && mkdir -p $(CHECK_DIR)/handoff
	grep -v '^\*DATE ' $(VIEWS_DIR)/ubr_SS.spef > $(CHECK_DIR)/handoff/ubr_SS.spef
	$(call expect_failure,$(CHECK_DIR)/handoff_undated.out,ubr_SS.spef has no \*DATE line in its header, \
	  $(PYTHON) scripts/handoff_checksums.py --out $(CHECK_DIR)/handoff/undated.txt $(CHECK_DIR)/handoff/ubr_SS.spef)
	$(PYTHON) scripts/handoff_checksums.py --out $(CHECK_DIR)/handoff/good.txt $(HANDOFF_FILES) > /dev/null
	awk '$$1 == "ubr.v" {$$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2)} {print}' $(CHECK_DIR)/handoff/good.txt > $(CHECK_DIR)/handoff/changed.txt
	$(call expect_failure,$(CHECK_DIR)/handoff_changed.out,^ubr.v: differs, \
	  $(PYTHON) scripts/handoff_checksums.py --compare $(CHECK_DIR)/handoff/good.txt $(CHECK_DIR)/handoff/changed.txt)

