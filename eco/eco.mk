# Release 1.4: the functional change on release 1.3's final database.
# Included after backend.mk. rtl/, tb/ and the flow are release 1.3's, so
# that the final stage rebuilds release 1.3's layout; the RTL and bench
# changes are eco/rtl.patch and eco/tb.patch, applied to copies under
# build/eco/source, and the change to the layout is eco/edit.tcl.
ECO_DIR = build/eco
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(RTL_FILES))
ECO_BENCH = $(ECO_SOURCE_DIR)/tb/ubr_tb.sv
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_LOGS = $(ECO_DIR)/logs
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/ubr.v
ECO_START_DB = $(FINAL_DIR)/ubr.odb
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_DB = $(ECO_FINAL_DIR)/ubr.odb
ECO_CONFIG = signoff/ubr_eco.toml
# the release whose layout is the start, and the record that lists its
# hand-off checksums
ECO_START_RECORD = runs/release_1.3.rst
# cells that the function may add, fillers aside, the length in um of a
# new connection above which it gets a repeater halfway, and routing
# sessions, one more after each stop on DRT-1231
ECO_CELL_LIMIT ?= 8
ECO_REPEATER_SPAN_UM ?= 100
ECO_SESSIONS ?= 3

# the hand-off of release 1.4 goes through the base rules with these
# folders in place of the final stage's
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_DIR)/views VIEW_CHECK_DIR=$(ECO_DIR)/views_check \
  MARGIN_DIR=$(ECO_DIR)/margins BACKEND_LOGS=$(ECO_LOGS) CHECK_DIR=$(ECO_DIR)/checks \
  MARGIN_REPORT=build/signoff/ubr_eco/report.json MARGIN_START=$(ECO_START_DB) DESIGN_JSON=eco/design.json

# the start's hand-off files, named without HANDOFF_DIR and VIEWS_DIR, which
# the hand-off of the change overrides
START_VIEWS_DIR = $(BACKEND_DIR)/views
ECO_START_FILES = $(FINAL_DIR)/ubr.gds $(FINAL_DIR)/ubr.def $(START_VIEWS_DIR)/ubr.lef $(START_VIEWS_DIR)/ubr.v \
  $(START_VIEWS_DIR)/ubr_SS.spef $(START_VIEWS_DIR)/ubr_FF.spef $(START_VIEWS_DIR)/ubr_SS.lib $(START_VIEWS_DIR)/ubr_FF.lib \
  $(foreach mode,func shift,$(START_VIEWS_DIR)/ubr_$(mode)_SS.sdc $(START_VIEWS_DIR)/ubr_$(mode)_FF.sdc)

# one openroad session of the change: its log, and wall time and peak
# memory beside it
eco_run = $(BACKEND_ENV) /usr/bin/time -v -o $(ECO_LOGS)/$(1).time \
  $(OPENROAD_RUN) -log $(ECO_LOGS)/$(1).log $(2) > $(ECO_LOGS)/$(1).out 2>&1 || { tail -5 $(ECO_LOGS)/$(1).out; exit 1; }

.PHONY: eco-sources eco-synth eco-start eco-layout eco-handoff eco-gate eco-gate-fails eco-port-paths eco-rerouted eco-bench eco-function

# patched copies: a file is rewritten only when its content changes
eco-sources:
	@rm -rf $(ECO_DIR)/source.new && mkdir -p $(ECO_DIR)/source.new $(ECO_SOURCE_DIR)
	@cp -r rtl tb $(ECO_DIR)/source.new/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_DIR)/source.new < eco/rtl.patch
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_DIR)/source.new < eco/tb.patch
	@cd $(ECO_DIR)/source.new && for file in $$(find . -type f); do \
	  cmp -s $$file ../source/$$file || { mkdir -p ../source/$$(dirname $$file) && cp $$file ../source/$$file; } || exit 1; \
	done
	@rm -rf $(ECO_DIR)/source.new

$(ECO_RTL_FILES) $(ECO_BENCH): eco-sources ;

# function checks of the change's configuration: bench alone, or with
# coverage, mutants and the planted faults
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-sources
	signoff run $(ECO_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/eco_function

# the patched RTL, synthesized as the base is
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_STAMPS)/synth: flow/synth.tcl flow/synth_common.tcl $(ECO_RTL_FILES) flow-always
	$(call stamp,EQ_TAPS=$(EQ_TAPS) SYNTH_VT=$(SYNTH_VT) SYNTH_ABC=$(SYNTH_ABC) SYNTH_BOOTH=$(SYNTH_BOOTH) SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) DONT_USE_CELLS=$(DONT_USE_CELLS))

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(@D) $(ECO_LOGS)
	OUT_DIR=$(abspath $(@D)) RTL_FILES="$(abspath $(ECO_RTL_FILES))" \
	  $(TIMED) $(ECO_LOGS)/synth.time yosys -q -l $(ECO_LOGS)/synth.log -c flow/synth.tcl

# the start: release 1.3's final database as make rebuilds it, whose
# hand-off files must have the checksums that release 1.3's record lists.
# start.ok holds the record's list, so that a SPEF written at another time
# does not change the stamp of the edit
eco-start: $(ECO_DIR)/start.ok
$(ECO_DIR)/start.ok: $(ECO_START_FILES) $(ECO_START_RECORD) scripts/handoff_checksums.py scripts/release_checksums.py
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	$(PYTHON) scripts/handoff_checksums.py --out $(FINAL_DIR)/sha256.txt $(ECO_START_FILES)
	$(PYTHON) scripts/release_checksums.py --record $(ECO_START_RECORD) --out $(ECO_DIR)/start_reference.txt
	$(PYTHON) scripts/handoff_checksums.py --compare $(ECO_DIR)/start_reference.txt $(FINAL_DIR)/sha256.txt
	cp $(ECO_DIR)/start_reference.txt $@

# the edit and its routing: one session edits, places and gives the
# changed nets a global route, and fresh sessions route them in detail;
# after a stop on DRT-1231 (status 3) another session starts from the
# edited database
eco-layout: $(ECO_DB) $(ECO_FINAL_DIR)/ubr.def $(ECO_FINAL_DIR)/ubr.gds
$(ECO_STAMPS)/layout: eco/edit.tcl eco/route.tcl $(BACKEND_SCRIPTS) $(ECO_START_DB) $(ECO_DIR)/start.ok backend-always
	$(call backend_stamp,FLOW_VT=$(FLOW_VT) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_REPEATER_SPAN_UM=$(ECO_REPEATER_SPAN_UM) ECO_SESSIONS=$(ECO_SESSIONS) NUM_THREADS=$(NUM_THREADS))

ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_FINAL=$(ECO_FINAL_DIR) ECO_EDIT=$(ECO_DIR)/edit.odb ECO_RETRY=$(ECO_DIR)/retry_pins.txt \
  ECO_NETS=$(ECO_DIR)/nets.tsv ECO_FILLERS=$(ECO_DIR)/removed_fillers.txt ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
  ECO_REPEATER_SPAN_UM=$(ECO_REPEATER_SPAN_UM)

$(ECO_DB) $(ECO_FINAL_DIR)/ubr.def &: $(ECO_STAMPS)/layout
	@mkdir -p $(ECO_LOGS) $(ECO_FINAL_DIR)
	@rm -f $(ECO_DB) $(ECO_FINAL_DIR)/ubr.def $(ECO_DIR)/edit.odb $(ECO_DIR)/retry_pins.txt $(ECO_LOGS)/route_*
	$(ECO_ENV) ECO_START=$(ECO_START_DB) $(call eco_run,edit,eco/edit.tcl)
	@grep -h '^ECO_FUNCTION' $(ECO_LOGS)/edit.log
	@for session in $$(seq 1 $(ECO_SESSIONS)); do \
	  $(ECO_ENV) ECO_SESSION=$$session $(BACKEND_ENV) \
	    /usr/bin/time -v -o $(ECO_LOGS)/route_$$session.time \
	    $(OPENROAD_RUN) -log $(ECO_LOGS)/route_$$session.log eco/route.tcl \
	    > $(ECO_LOGS)/route_$$session.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then grep -h '^STAGE eco_function' $(ECO_LOGS)/route_$$session.log; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -5 $(ECO_LOGS)/route_$$session.out; exit 1; fi; \
	  echo "eco-layout: routing session $$session stopped on DRT-1231; a new session starts"; \
	done; \
	echo "eco-layout: every one of $(ECO_SESSIONS) routing sessions stopped on DRT-1231"; exit 1

$(ECO_FINAL_DIR)/ubr.gds: $(ECO_FINAL_DIR)/ubr.def flow/stream.py
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_FINAL_DIR)/klayout.lyt \
	  --lef-files $(FINAL_LEF_FILES) --reference-dir $(ECO_FINAL_DIR)
	/usr/bin/time -v -o $(ECO_LOGS)/gds.time $(call stream,$(ECO_FINAL_DIR)) \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

eco-handoff: eco-layout $(ECO_SYNTH_NETLIST)

# worst setup at SS and hold at FF of the paths through each new gate, on
# the views' extraction of the hand-off database, one corner a session
eco-port-paths: $(ECO_DB) eco/port_paths.tcl $(ECO_DIR)/views/ubr_SS.spef $(ECO_DIR)/views/ubr_FF.spef $(VIEW_LIBS)
	@mkdir -p $(ECO_LOGS)
	for corner in SS FF; do \
	  PORT_DB=$(ECO_DB) PORT_SPEF=$(ECO_DIR)/views/ubr_$$corner.spef PORT_CORNER=$$corner VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
	    $(BACKEND_ENV) $(OPENROAD_RUN) -log $(ECO_LOGS)/port_paths_$$corner.log eco/port_paths.tcl \
	    > $(ECO_LOGS)/port_paths_$$corner.out 2>&1 || { tail -5 $(ECO_LOGS)/port_paths_$$corner.out; exit 1; }; \
	done
	@grep -h '^ECO_PORT_PATH' $(ECO_LOGS)/port_paths_SS.log $(ECO_LOGS)/port_paths_FF.log | tee $(ECO_DIR)/port_paths.txt

# every net whose routing differs from the start's, the change's own and
# any other that the router took up
eco-rerouted: $(ECO_FINAL_DIR)/ubr.def $(FINAL_DIR)/ubr.def scripts/rerouted_nets.py
	$(PYTHON) scripts/rerouted_nets.py --before $(FINAL_DIR)/ubr.def --after $(ECO_FINAL_DIR)/ubr.def \
	  --changed $(ECO_DIR)/nets.tsv --out $(ECO_DIR)/rerouted_nets.tsv

# Gate of the change, run in a working build before any record or release
# run: the start and the hand-off database each extracted, timed in both
# modes at SS and FF and their clocks reported at SS, TT and FF, one
# session each; then compared endpoint by endpoint against the margins
# that release 1.3 keeps. No clock net changes, so no sink is followed
ECO_GATE_DIR = $(ECO_DIR)/gate
$(ECO_GATE_DIR)/start/done $(ECO_GATE_DIR)/eco/done: GATE_DIR = $(ECO_GATE_DIR)
$(ECO_GATE_DIR)/start/done $(ECO_GATE_DIR)/eco/done: GATE_SINK_NETS =

$(ECO_GATE_DIR)/start/done: $(ECO_START_DB) $(GATE_INPUTS)
	$(call gate_side,start,$(ECO_START_DB))

$(ECO_GATE_DIR)/eco/done: $(ECO_DB) $(GATE_INPUTS)
	$(call gate_side,eco,$(ECO_DB))

eco-gate: $(ECO_GATE_DIR)/start/done $(ECO_GATE_DIR)/eco/done scripts/metal_eco_gate.py
	$(PYTHON) scripts/metal_eco_gate.py --before $(ECO_GATE_DIR)/start --after $(ECO_GATE_DIR)/eco --no-sinks \
	  --nets $(ECO_DIR)/nets.tsv --out $(ECO_GATE_DIR)/gate.rst --moved $(ECO_GATE_DIR)/moved.tsv

# the gate on a bad input: the change's side with one func hold endpoint
# at FF put 2 ps under the margin must fail on that margin
eco-gate-fails: $(ECO_GATE_DIR)/start/done $(ECO_GATE_DIR)/eco/done scripts/metal_eco_gate.py
	@rm -rf $(CHECK_DIR)/eco_gate_bad && mkdir -p $(CHECK_DIR)/eco_gate_bad
	cp $(ECO_GATE_DIR)/eco/*.end $(ECO_GATE_DIR)/eco/*.log $(CHECK_DIR)/eco_gate_bad/
	awk '$$1 == "hold" && !done {$$3 = "3.000"; done = 1} {print}' $(ECO_GATE_DIR)/eco/func_FF.end > $(CHECK_DIR)/eco_gate_bad/func_FF.end
	$(call expect_failure,$(CHECK_DIR)/eco_gate_bad.out,GATE_FAIL func_hold_FF_ps 3.00, \
	  $(PYTHON) scripts/metal_eco_gate.py --before $(ECO_GATE_DIR)/start --after $(CHECK_DIR)/eco_gate_bad --no-sinks \
	  --nets $(ECO_DIR)/nets.tsv --out $(CHECK_DIR)/eco_gate_bad.rst --moved $(CHECK_DIR)/eco_gate_bad.tsv)

# the start check on a bad input: a record whose netlist checksum differs
# from the rebuilt start's must stop the build
check-fails: eco-start-fails
.PHONY: eco-start-fails
eco-start-fails: $(ECO_DIR)/start.ok scripts/release_checksums.py
	@mkdir -p $(CHECK_DIR)
	sed 's/b4a8d862ae1955b141a1c0dcac785d4409d55981c5d7cd7824f6564887d08e85/c4a8d862ae1955b141a1c0dcac785d4409d55981c5d7cd7824f6564887d08e85/' $(ECO_START_RECORD) > $(CHECK_DIR)/release_changed.rst
	$(PYTHON) scripts/release_checksums.py --record $(CHECK_DIR)/release_changed.rst --out $(CHECK_DIR)/start_changed.txt
	$(call expect_failure,$(CHECK_DIR)/eco_start_changed.out,^ubr.v: differs, \
	  $(PYTHON) scripts/handoff_checksums.py --compare $(CHECK_DIR)/start_changed.txt $(FINAL_DIR)/sha256.txt)
