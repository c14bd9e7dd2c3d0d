include flow/config.mk

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG_DIR = $(BUILD_DIR)/logs

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.PHONY: synth floorplan place groute check-floorplan check-floorplan-fails clean FORCE
.PHONY: ci test model signoff-function signoff-early signoff

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pins.odb
place: $(BUILD_DIR)/placed.odb
groute: $(BUILD_DIR)/groute.odb

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its inputs or settings changes, and the
# stage depends on that file, so dates alone never rerun a stage.
define hash
	@mkdir -p $(BUILD_DIR) $(LOG_DIR)
	@( sha256sum $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/synth.hash: FORCE
	$(call hash,$(RTL_FILES) flow/synth.tcl $(SYNTH_ABC_SCRIPT),$(RTL_FILES) $(SYNTH_MAP_LIBS) $(SYNTH_DFF_LIB) $(SYNTH_BLACKBOX_LIBS) $(SYNTH_LATCH_MAP) $(SYNTH_CLOCK_PS) $(DONT_USE_CELLS) $(TIE_HIGH) $(TIE_LOW) $(SYNTH_BUFFER) $(SCAN_SYNC_MODULES))
$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call hash,$< flow/floorplan.tcl,$(UTILIZATION) $(ASPECT_RATIO) $(MACRO_HALO_UM) $(CORE_MARGIN_UM) $(TAP_CELL) $(TAP_DISTANCE_UM) $(SCAN_FLOP))
$(BUILD_DIR)/scan_replace.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call hash,$< flow/scan.tcl,$(SCAN_FLOP))
$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/scan_replace.odb FORCE
	$(call hash,$< flow/pdn.tcl,$(PDN_RAIL_PITCH_UM) $(PDN_M5_WIDTH_UM) $(PDN_M5_PITCH_UM) $(PDN_MACRO_M5_PITCH_UM) $(PDN_M8_WIDTH_UM) $(PDN_M8_PITCH_UM) $(PDN_M9_WIDTH_UM) $(PDN_M9_PITCH_UM))
$(BUILD_DIR)/pins.hash: $(BUILD_DIR)/pdn.odb FORCE
	$(call hash,$< flow/pins.tcl $(PIN_ORDER),$(PIN_KEEPOUT_UM))
$(BUILD_DIR)/place.hash: $(BUILD_DIR)/pins.odb FORCE
	$(call hash,$< flow/place.tcl flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(PLACE_DENSITY) $(PLACE_DONT_USE) $(TIE_HIGH) $(TIE_LOW) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(MAX_FANOUT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))
$(BUILD_DIR)/placed.hash: $(BUILD_DIR)/place.odb FORCE
	$(call hash,$< flow/scan.tcl $(BUILD_DIR)/synchronisers.txt,$(SCAN_CHAINS) $(SCAN_LOCKUP) $(SCAN_BUFFER) $(SCAN_FLOP))
$(BUILD_DIR)/groute.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call hash,$< flow/groute.tcl flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYER_ADJUSTMENT))

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; exit 1)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl > $(LOG_DIR)/floorplan.out

$(BUILD_DIR)/scan_replace.odb: $(BUILD_DIR)/scan_replace.hash
	SCAN_STEP=replace $(OPENROAD) -log $(LOG_DIR)/scan_replace.log flow/scan.tcl > $(LOG_DIR)/scan_replace.out

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash
	$(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl > $(LOG_DIR)/pdn.out

$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/pins.hash
	$(OPENROAD) -log $(LOG_DIR)/pins.log flow/pins.tcl > $(LOG_DIR)/pins.out

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash
	$(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl > $(LOG_DIR)/place.out

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.hash
	SCAN_STEP=stitch $(OPENROAD) -log $(LOG_DIR)/scan_stitch.log flow/scan.tcl > $(LOG_DIR)/scan_stitch.out

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_settings -log $(LOG_DIR)/groute.log flow/groute.tcl > $(LOG_DIR)/groute.out

# PIN ORDER
flow/pin_order.txt: flow/pin_order.tcl
	tclsh flow/pin_order.tcl > $@

# CHECKS
check-floorplan: $(BUILD_DIR)/placed.odb
	CHECK_DB=$< $(OPENROAD) checks/floorplan.tcl

# A macro turned to MY must fail the check.
check-floorplan-fails: $(BUILD_DIR)/placed.odb
	@mkdir -p $(BUILD_DIR)/tests
	CHECK_DB=$< CASE_DB=$(BUILD_DIR)/tests/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl
	@if CHECK_DB=$(BUILD_DIR)/tests/rotated_macro.odb $(OPENROAD) checks/floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a rotated macro"; exit 1; \
	else echo "check-floorplan-fails: the check failed as it must"; fi

clean:
	rm -rf $(BUILD_DIR)

include flow/backend.mk

# SIGN-OFF AND CI
# The function checks and the flow to placement are independent, so CI runs them side by side.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/test

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/function

signoff-early: $(BUILD_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j 4 --out build/signoff/early

ci:
	@mkdir -p build
	python3 model/turn_bound.py
	$(MAKE) signoff-function > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) place check-floorplan check-floorplan-fails signoff-early > build/ci-flow.log 2>&1; flow=$$?; \
	wait $$function; function_status=$$?; \
	tail -n 30 build/ci-function.log; tail -n 40 build/ci-flow.log; \
	echo "ci: function checks exit $$function_status, flow through placement exit $$flow"; \
	test $$function_status -eq 0 -a $$flow -eq 0

model:
	$(MAKE) -C model model model-faults
	python3 model/turn_bound.py
	! python3 model/turn_bound.py --rule equal > /dev/null
