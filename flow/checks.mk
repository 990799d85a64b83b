STITCH_DB := $(FLOW_DIR)/stitched.odb
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
CHECK_DIR ?= build/checks
# placed database now, the routed one once it exists
CHECK_DB ?= $(PLACE_DB)
SCAN_CHECK_DB ?= $(STITCH_DB)
CHECK_CASE ?= tests/cases/workload
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v
# the design whose RTL the reset and latency checks simulate
DESIGN_JSON ?= design.json
RTL_BENCH_ARGS = --design $(DESIGN_JSON) --icg scripts/icg_model.v --models $(MACRO_MODELS) --case $(CHECK_CASE)
ODB_PYTHON := openroad -exit -no_init -no_splash -python

.PHONY: scan-stitch checks check-scan check-reset-x check-utilization check-slvt check-latency check-floorplan
.PHONY: check-fails check-scan-fails check-reset-x-fails check-utilization-fails check-slvt-fails
.PHONY: check-latency-fails check-floorplan-fails

# scan chains by location and clock leaf, on the database with the clock
# tree: the rule is in backend.mk, after the tree's
scan-stitch: $(STITCH_DB)

checks: check-scan check-reset-x check-utilization check-slvt check-latency check-floorplan

check-scan: $(SCAN_CHECK_DB) $(SCAN_CHAINS)
	$(PYTHON) scripts/check_scan.py --db $(SCAN_CHECK_DB) --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/scan \
	  --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS)

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --bench scripts/reset_x_tb.sv $(RTL_BENCH_ARGS) --work $(CHECK_DIR)/reset_x

check-utilization: $(FLOORPLAN_DB) $(CHECK_DB)
	CORE_UTILIZATION=$(CORE_UTILIZATION) PLACED_GROWTH=$(PLACED_GROWTH) \
	  $(ODB_PYTHON) scripts/check_utilization.py --floorplan $(FLOORPLAN_DB) --placed $(CHECK_DB)

check-slvt: $(CHECK_DB)
	$(ODB_PYTHON) scripts/check_slvt.py --db $(CHECK_DB)

check-latency:
	$(PYTHON) scripts/check_latency.py --bench scripts/latency_tb.sv $(RTL_BENCH_ARGS) --work $(CHECK_DIR)/latency

FLOORPLAN_CHECK_ARGS = --floorplan $(FLOORPLAN_DB) --utilization $(CORE_UTILIZATION) \
  --placed-growth $(PLACED_GROWTH) --halo $(MACRO_HALO) --gap $(STAGING_GAP) --channel $(TABLE_CHANNEL)

check-floorplan: $(FLOORPLAN_DB) $(PLACE_DB) $(STITCH_DB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --placed $(PLACE_DB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --placed $(STITCH_DB)

# each check once on a bad input: it must fail, and for the planted reason
# $(call expect_failure,log,reason,command)
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(3) > $(1) 2>&1; then cat $(1); echo "$@: the check passed a bad input"; exit 1; fi
	@grep -q -E '$(2)' $(1) || { cat $(1); echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: failed as it should: $$(grep -m1 -E '$(2)' $(1))"
endef

# $(call bad_db,script,output)
define bad_db
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$(STITCH_DB) BAD_DB=$(2) openroad -exit -no_init -no_splash -threads 1 \
	  -log $(2:.odb=.log) $(1) > /dev/null
endef

check-fails: check-scan-fails check-reset-x-fails check-utilization-fails check-slvt-fails check-latency-fails
check-fails: check-floorplan-fails

check-scan-fails: $(STITCH_DB) $(SCAN_CHAINS)
	$(call bad_db,tests/checks/scan_swap.tcl,$(CHECK_DIR)/scan_swap.odb)
	$(call expect_failure,$(CHECK_DIR)/scan_swap.out,chain 3 position 30[02].*expected, \
	  $(PYTHON) scripts/check_scan.py --db $(CHECK_DIR)/scan_swap.odb --chains $(SCAN_CHAINS) \
	  --work $(CHECK_DIR)/scan_swap --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS))
	$(call bad_db,tests/checks/scan_cut.tcl,$(CHECK_DIR)/scan_cut.odb)
	$(call expect_failure,$(CHECK_DIR)/scan_cut.out,chain 5 position 4[0-9][0-9] .*expected, \
	  $(PYTHON) scripts/check_scan.py --db $(CHECK_DIR)/scan_cut.odb --chains $(SCAN_CHAINS) \
	  --work $(CHECK_DIR)/scan_cut --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS))

check-reset-x-fails:
	$(call expect_failure,$(CHECK_DIR)/reset_x_bad.out,e_sym_valid x, \
	  $(PYTHON) scripts/check_reset_x.py --bench scripts/reset_x_tb.sv $(RTL_BENCH_ARGS) \
	  --work $(CHECK_DIR)/reset_x_bad --patch tests/checks/reset_x_symbol_valid_unreset.patch)

check-latency-fails:
	$(call expect_failure,$(CHECK_DIR)/latency_carrier.out,carrier loop takes up to 9 cycles, \
	  $(PYTHON) scripts/check_latency.py --bench scripts/latency_tb.sv $(RTL_BENCH_ARGS) \
	  --work $(CHECK_DIR)/latency_carrier --patch tests/checks/latency_carrier_stage.patch)
	$(call expect_failure,$(CHECK_DIR)/latency_egress.out,east port takes up to 21 cycles, \
	  $(PYTHON) scripts/check_latency.py --bench scripts/latency_tb.sv $(RTL_BENCH_ARGS) \
	  --work $(CHECK_DIR)/latency_egress --patch tests/checks/latency_egress_stages.patch)

check-utilization-fails: $(FLOORPLAN_DB) $(STITCH_DB)
	$(call bad_db,tests/checks/utilization_grown.tcl,$(CHECK_DIR)/utilization_grown.odb)
	$(call expect_failure,$(CHECK_DIR)/utilization_grown.out,over the placed limit, \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) PLACED_GROWTH=$(PLACED_GROWTH) \
	  $(ODB_PYTHON) scripts/check_utilization.py --floorplan $(FLOORPLAN_DB) \
	  --placed $(CHECK_DIR)/utilization_grown.odb)

check-slvt-fails: $(STITCH_DB)
	$(call bad_db,tests/checks/slvt_swapped.tcl,$(CHECK_DIR)/slvt_swapped.odb)
	$(call expect_failure,$(CHECK_DIR)/slvt_swapped.out,SLVT share .* is over, \
	  $(ODB_PYTHON) scripts/check_slvt.py --db $(CHECK_DIR)/slvt_swapped.odb)

check-floorplan-fails: $(FLOORPLAN_DB) $(STITCH_DB)
	$(call bad_db,tests/checks/floorplan_flipped.tcl,$(CHECK_DIR)/floorplan_flipped.odb)
	$(call expect_failure,$(CHECK_DIR)/floorplan_flipped.out,table orientations, \
	  $(ODB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) \
	  --placed $(CHECK_DIR)/floorplan_flipped.odb)
