include flow/config.mk

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG_DIR = $(BUILD_DIR)/logs

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.PHONY: synth floorplan place groute check-floorplan check-floorplan-fails clean pictures drop-maps marker-map FORCE
.PHONY: ci test model signoff-function signoff-early signoff
.PHONY: fourstate fourstate-fails vt-share vt-share-fails scan-shift scan-shift-fails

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
	$(call hash,$< flow/floorplan.tcl,$(UTILIZATION) $(ASPECT_RATIO) $(OUTLINE_UM) $(MACRO_HALO_UM) $(CORE_MARGIN_UM) $(TAP_CELL) $(TAP_DISTANCE_UM) $(SCAN_FLOP))
$(BUILD_DIR)/scan_replace.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call hash,$< flow/scan.tcl,$(SCAN_FLOP))
$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/scan_replace.odb FORCE
	$(call hash,$< flow/pdn.tcl,$(PDN_RAIL_PITCH_UM) $(PDN_M5_WIDTH_UM) $(PDN_M5_PITCH_UM) $(PDN_MACRO_M5_PITCH_UM) $(PDN_M8_WIDTH_UM) $(PDN_M8_PITCH_UM) $(PDN_M9_WIDTH_UM) $(PDN_M9_PITCH_UM) $(PDN_MACRO_SOUTH_HALO_UM))
$(BUILD_DIR)/pins.hash: $(BUILD_DIR)/pdn.odb FORCE
	$(call hash,$< flow/pins.tcl $(PIN_ORDER),$(PIN_KEEPOUT_UM))
$(BUILD_DIR)/place.hash: $(BUILD_DIR)/pins.odb FORCE
	$(call hash,$< flow/place.tcl flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(PLACE_DENSITY) $(PORT_BAND_UM) $(PORT_BAND_DENSITY_PCT) $(PLACE_DONT_USE) $(TIE_HIGH) $(TIE_LOW) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(MAX_FANOUT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))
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
FLOORPLAN_DB ?= $(BUILD_DIR)/placed.odb

check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$< $(OPENROAD) checks/floorplan.tcl

# A macro turned to MY must fail the check.
check-floorplan-fails: $(BUILD_DIR)/placed.odb
	@mkdir -p $(BUILD_DIR)/tests
	CHECK_DB=$< CASE_DB=$(BUILD_DIR)/tests/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl
	@if CHECK_DB=$(BUILD_DIR)/tests/rotated_macro.odb $(OPENROAD) checks/floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a rotated macro"; exit 1; \
	else echo "check-floorplan-fails: the check failed as it must"; fi

# FOUR-STATE RESET AND THRESHOLD SHARE
FOURSTATE_DIR = build/fourstate
FOURSTATE_FILES = tb/ICGx1_ASAP7_75t_R.sv tb/fakeregfile_128x64.sv
FOURSTATE_TB = tests/fourstate/smem_fourstate_tb.sv
VT_DIR = build/vt
VT_OPENROAD = openroad -no_init -no_splash -exit -threads 1

define fourstate_build
	@mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -gsupported-assertions -s smem_fourstate_tb -o $(FOURSTATE_DIR)/$(1).vvp \
	  $(FOURSTATE_FILES) $(2) $(FOURSTATE_TB)
endef

fourstate:
	$(call fourstate_build,smem,$(RTL_FILES))
	vvp -n $(FOURSTATE_DIR)/smem.vvp > $(FOURSTATE_DIR)/smem.log 2>&1; status=$$?; \
	cat $(FOURSTATE_DIR)/smem.log; \
	test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/smem.log

# Each case removes one reset from a copy of a unit and must fail the check at the named output:
# the store port's ready flop at st_ready, and the ring stage's skid flag at ring_out_valid, which
# stays unknown through the reset only because the next hop holds ring_out_ready low until then.
FOURSTATE_FAIL_CASES = store_ready ring_skid
fourstate_unit_store_ready = smem_store_port
fourstate_patch_store_ready = /ready_q <= 1'b0;/d
fourstate_output_store_ready = st_ready
fourstate_unit_ring_skid = smem_ring_slave
fourstate_patch_ring_skid = /main_valid <= 1'b0;/{n;/skid_valid <= 1'b0;/d}
fourstate_output_ring_skid = ring_out_valid

fourstate-fails: $(foreach case,$(FOURSTATE_FAIL_CASES),fourstate-fails-$(case))
	@echo "fourstate-fails: the check failed as it must in every case"

define fourstate_fail_rule
fourstate-fails-$(1):
	@mkdir -p $(FOURSTATE_DIR)/$(1)
	sed "$(fourstate_patch_$(1))" rtl/$(fourstate_unit_$(1)).sv > $(FOURSTATE_DIR)/$(1)/$(fourstate_unit_$(1)).sv
	@lines=$$$$(diff rtl/$(fourstate_unit_$(1)).sv $(FOURSTATE_DIR)/$(1)/$(fourstate_unit_$(1)).sv | grep -c '^<'); \
	  if [ "$$$$lines" != 1 ]; then echo "fourstate-fails-$(1): the patch removed $$$$lines lines, not 1"; exit 1; fi
	$$(call fourstate_build,$(1)/unreset,$$(subst rtl/$(fourstate_unit_$(1)).sv,$(FOURSTATE_DIR)/$(1)/$(fourstate_unit_$(1)).sv,$$(RTL_FILES)))
	@if vvp -n $(FOURSTATE_DIR)/$(1)/unreset.vvp > $(FOURSTATE_DIR)/$(1)/unreset.log 2>&1; then \
	  cat $(FOURSTATE_DIR)/$(1)/unreset.log; echo "fourstate-fails-$(1): the check passed a flop without reset"; exit 1; fi
	@cat $(FOURSTATE_DIR)/$(1)/unreset.log
	@grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/$(1)/unreset.log && grep -q '^unknown $(fourstate_output_$(1)) ' $(FOURSTATE_DIR)/$(1)/unreset.log \
	  || { echo "fourstate-fails-$(1): the bench failed, but not at $(fourstate_output_$(1))"; exit 1; }
	@echo "fourstate-fails-$(1): the check failed at $(fourstate_output_$(1)) as it must"
endef
$(foreach case,$(FOURSTATE_FAIL_CASES),$(eval $(call fourstate_fail_rule,$(case))))

vt-share:
	@mkdir -p $(VT_DIR)
	$(VT_OPENROAD) -log $(VT_DIR)/vt_share.log checks/vt_share.tcl

# A limit of 0.1% must fail on the same database.
vt-share-fails:
	@mkdir -p $(VT_DIR)
	@if VT_SLVT_LIMIT_PCT=0.1 $(VT_OPENROAD) -log $(VT_DIR)/vt_share_fails.log checks/vt_share.tcl; then \
	  echo "vt-share-fails: the check passed at a limit of 0.1%"; exit 1; \
	fi
	@grep -q '^VT FAIL SLVT share' $(VT_DIR)/vt_share_fails.log \
	  || { echo "vt-share-fails: the check failed, but not on the share"; exit 1; }
	@echo "vt-share-fails: the check failed as it must"

# SCAN SHIFT
SCAN_DIR = build/scan
SCAN_DB ?= $(BUILD_DIR)/placed.odb
SCAN_REPORT = $(BUILD_DIR)/reports/scan_chains.txt
SCAN_TB = tests/scan/smem_scan_tb.sv
SCAN_KIT_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MODELS = $(foreach vt,R L SL,$(SCAN_DIR)/cells_$(vt).v) tb/fakeregfile_128x64.sv
SCAN_OPENROAD = openroad -no_init -no_splash -exit -threads 1

# The kit's models are copied once for each threshold suffix. Their sequential outputs get a 20 ps
# delay, because with zero delay a flop behind a deeper clock path would see its neighbour's new
# value at the same edge. The gates that only feed timing-check conditions are dropped, which
# cuts the run time by more than half, since Icarus ignores the checks.
define scan_build
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DB) || { echo "SCAN SHIFT FAIL: $(SCAN_DB) does not exist"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "SCAN SHIFT FAIL: $(SCAN_REPORT) does not exist"; exit 1; }
	SCAN_NETLIST=$(SCAN_DIR)/smem.v $(SCAN_OPENROAD) -log $(SCAN_DIR)/netlist.log checks/scan_netlist.tcl
	for vt in R L SL; do \
	  cat $(SCAN_KIT_MODELS) | sed -E -e 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.02 (\2, int_fwire_\3);/' \
	    -e '/\/\/ Additional timing gates/,/specify/{/specify/!d}' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(SCAN_DIR)/cells_$$vt.v || exit 1; \
	done
	@test $$(grep -c 'buf #0.02' $(SCAN_DIR)/cells_L.v) -eq 23 || { echo "SCAN SHIFT FAIL: the kit's flop outputs changed"; exit 1; }
	$(2)
	iverilog -g2012 -s smem_scan_tb -o $(SCAN_DIR)/$(1).vvp $(SCAN_MODELS) $(SCAN_DIR)/$(1).v $(SCAN_TB) \
	  > $(SCAN_DIR)/$(1)_compile.log 2>&1 || { grep -v '^.*: sorry: ifnone' $(SCAN_DIR)/$(1)_compile.log; exit 1; }
endef

scan-shift:
	$(call scan_build,smem)
	vvp -n $(SCAN_DIR)/smem.vvp +chains=$(SCAN_REPORT) > $(SCAN_DIR)/smem.log 2>&1; status=$$?; \
	cat $(SCAN_DIR)/smem.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/smem.log

# Chain 6 with the SI pin behind its first lockup latch left open must fail on that chain. The comma
# of sed's address range would end the argument of call, so it comes from a variable.
comma := ,
scan-shift-fails:
	$(call scan_build,broken,sed '0$(comma)/\.SI(scan_lockup_6_[0-9]*_q)/s//.SI()/' $(SCAN_DIR)/smem.v > $(SCAN_DIR)/broken.v)
	@test $$(diff $(SCAN_DIR)/smem.v $(SCAN_DIR)/broken.v | grep -c '^<') -eq 1 \
	  || { echo "scan-shift-fails: the patch did not open exactly one SI pin"; exit 1; }
	@if vvp -n $(SCAN_DIR)/broken.vvp +chains=$(SCAN_REPORT) > $(SCAN_DIR)/broken.log 2>&1; then \
	  cat $(SCAN_DIR)/broken.log; echo "scan-shift-fails: the check passed an open SI pin"; exit 1; fi
	@cat $(SCAN_DIR)/broken.log
	@grep -q '^SCAN SHIFT FAIL: 1 of' $(SCAN_DIR)/broken.log && grep -q '^chain  6 FAIL' $(SCAN_DIR)/broken.log \
	  || { echo "scan-shift-fails: the bench failed, but not on chain 6 alone"; exit 1; }
	@echo "scan-shift-fails: the check failed as it must"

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
	$(MAKE) fourstate fourstate-fails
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

# The whole sign-off from a clean checkout: the flow to GDS and the hand-off views, every check of
# the command, and the project's own checks.
# The own checks run on the final database even when the command fails, and the target fails
# when either does.
signoff: finish views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record > build/signoff.log 2>&1; echo $$? > build/signoff.status
	tail -n 80 build/signoff.log
	$(MAKE) -k check-floorplan check-floorplan-fails fourstate fourstate-fails vt-share vt-share-fails \
	  scan-shift scan-shift-fails check-views check-views-fails \
	  FLOORPLAN_DB=$(BUILD_DIR)/final.odb SCAN_DB=$(BUILD_DIR)/final.odb \
	  VT_DB=$(BUILD_DIR)/final.odb; echo $$? > build/checks.status
	@echo "signoff exit $$(cat build/signoff.status), own checks exit $$(cat build/checks.status)"
	test $$(cat build/signoff.status) -eq 0 -a $$(cat build/checks.status) -eq 0

# PICTURES
# The final placement coloured by unit, its clock nets and the global route's congestion, drawn
# offscreen.
PICTURE_WIDTH = 1200
PICTURE_OPENROAD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_settings

pictures: $(BUILD_DIR)/final.odb $(BUILD_DIR)/route_global.odb
	@mkdir -p $(BUILD_DIR)/pictures
	PICTURE_DB=$(BUILD_DIR)/final.odb PICTURE_KIND=layout PICTURE_DIR=$(BUILD_DIR)/pictures \
	  $(PICTURE_OPENROAD) -log $(LOG_DIR)/pictures.log flow/pictures.tcl > $(LOG_DIR)/pictures.out
	PICTURE_DB=$(BUILD_DIR)/route_global.odb PICTURE_KIND=congestion PICTURE_DIR=$(BUILD_DIR)/pictures \
	  $(PICTURE_OPENROAD) -log $(LOG_DIR)/pictures_congestion.log flow/pictures.tcl > $(LOG_DIR)/pictures_congestion.out

# IR drop maps from the last sign-off run's voltage files, red at the 3% limit.
SIGNOFF_IR = build/signoff/$(DESIGN)/ir

drop-maps:
	@mkdir -p $(BUILD_DIR)/pictures
	python3 flow/drop_map.py $(SIGNOFF_IR)/VDD.voltage.csv $(BUILD_DIR)/pictures/drop_VDD.png --supply 0.7 \
	  --width-um $(word 1,$(OUTLINE_UM)) --height-um $(word 2,$(OUTLINE_UM))
	python3 flow/drop_map.py $(SIGNOFF_IR)/VSS.voltage.csv $(BUILD_DIR)/pictures/drop_VSS.png --supply 0 \
	  --width-um $(word 1,$(OUTLINE_UM)) --height-um $(word 2,$(OUTLINE_UM))

# The detailed router's markers by location, from its report (the closing one by default).
MARKER_REPORT ?= $(BUILD_DIR)/reports/route_drc.rpt
marker-map:
	@mkdir -p $(BUILD_DIR)/pictures
	python3 flow/marker_map.py $(MARKER_REPORT) $(BUILD_DIR)/pictures/markers.png \
	  --width-um $(word 1,$(OUTLINE_UM)) --height-um $(word 2,$(OUTLINE_UM))

# VIEW CHECK
# The views as the parent reads them: the GDS in KLayout, the LEF and both netlists in OpenROAD, and
# the Liberty and the standalone SDC in OpenSTA, held against the flat block at SS and FF. The
# sessions are independent, so make -j4 runs them side by side.
.PHONY: check-views check-views-fails
VIEW_CHECK_DIR = $(BUILD_DIR)/views_check
VIEW_TOLERANCE_PS = 3.0
VIEW_CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1
VIEW_STA = sta -no_init -no_splash -exit
VIEW_CHECKS = gds abstract netlist netlist_pwr $(foreach corner,SS FF,model_$(corner) sdc_func_$(corner) sdc_shift_$(corner))

define view_check
	@mkdir -p $(VIEW_CHECK_DIR)
	$(1) > $@ 2>&1; status=$$?; grep '^VIEWS' $@; test $$status -eq 0 || { tail -n 5 $@ | grep -v '^VIEWS'; exit 1; }
endef

check-views: $(foreach check,$(VIEW_CHECKS),$(VIEW_CHECK_DIR)/$(check).log)

$(VIEW_CHECK_DIR)/gds.log: FORCE
	$(call view_check,$(PYTHON_EXE) checks/views_gds.py)

$(VIEW_CHECK_DIR)/abstract.log: FORCE
	$(call view_check,VIEW_CHECK=abstract $(VIEW_CHECK_OPENROAD) checks/views.tcl)

$(VIEW_CHECK_DIR)/netlist.log: FORCE
	$(call view_check,VIEW_CHECK=netlist VIEW_NETLIST=$(DESIGN).v $(VIEW_CHECK_OPENROAD) checks/views.tcl)

$(VIEW_CHECK_DIR)/netlist_pwr.log: FORCE
	$(call view_check,VIEW_CHECK=netlist VIEW_NETLIST=$(DESIGN)_pwr.v $(VIEW_CHECK_OPENROAD) checks/views.tcl)

$(VIEW_CHECK_DIR)/flat_%.log: FORCE
	$(call view_check,VIEW_SIDE=flat VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" $(VIEW_STA) checks/views_timing.tcl)

$(VIEW_CHECK_DIR)/model_%.log: $(VIEW_CHECK_DIR)/flat_%.log $(VIEW_CHECK_DIR)/abstract.log FORCE
	$(call view_check,VIEW_SIDE=model VIEW_CORNER=$* VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_$*.lib \
	  VIEW_LIB_MIN=$(VIEW_DIR)/$(DESIGN)_$*_min.lib $(VIEW_STA) checks/views_timing.tcl)

$(VIEW_CHECK_DIR)/sdc_%.log: FORCE
	$(call view_check,VIEW_SIDE=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_LIBS="$(view_libs_$(word 2,$(subst _, ,$*)))" VIEW_SLACK=$(BUILD_DIR)/reports/views_$(word 1,$(subst _, ,$*))_slack.txt \
	  $(VIEW_STA) checks/views_timing.tcl)

# The fast corner's models read at the slow corner must fail on their arcs, and one setup arc moved
# by 4 ps must fail on that arc alone.
check-views-fails: $(VIEW_CHECK_DIR)/flat_SS.log $(VIEW_CHECK_DIR)/abstract.log
	@if VIEW_SIDE=model VIEW_CORNER=SS VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_FF.lib VIEW_LIB_MIN=$(VIEW_DIR)/$(DESIGN)_FF_min.lib \
	  $(VIEW_STA) checks/views_timing.tcl > $(VIEW_CHECK_DIR)/wrong_corner.log 2>&1; then \
	  echo "check-views-fails: the check passed the fast models at SS"; exit 1; fi
	@grep '^VIEWS FAIL' $(VIEW_CHECK_DIR)/wrong_corner.log | sed -n '1,3p;$$p'
	@grep -q '^VIEWS FAIL SS .*: model .* ps, flat .* ps$$' $(VIEW_CHECK_DIR)/wrong_corner.log \
	  || { echo "check-views-fails: the check failed the fast models, but not on their arcs"; exit 1; }
	VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_SS.lib CASE_LIB=$(VIEW_CHECK_DIR)/perturbed_SS.lib tclsh tests/cases/perturbed_arc.tcl
	@if VIEW_SIDE=model VIEW_CORNER=SS VIEW_LIB=$(VIEW_CHECK_DIR)/perturbed_SS.lib VIEW_LIB_MIN=$(VIEW_DIR)/$(DESIGN)_SS_min.lib \
	  $(VIEW_STA) checks/views_timing.tcl > $(VIEW_CHECK_DIR)/perturbed_arc.log 2>&1; then \
	  echo "check-views-fails: the check passed a setup arc moved by 4 ps"; exit 1; fi
	@grep '^VIEWS FAIL' $(VIEW_CHECK_DIR)/perturbed_arc.log
	@test "$$(grep -c '^VIEWS FAIL SS ' $(VIEW_CHECK_DIR)/perturbed_arc.log)" = 1 \
	  && grep -q '^VIEWS FAIL SS st_valid setup rise: ' $(VIEW_CHECK_DIR)/perturbed_arc.log \
	  || { echo "check-views-fails: the check failed, but not on the moved arc alone"; exit 1; }
	@echo "check-views-fails: the check failed as it must"

# INTEGRATION FIGURES
# Every figure of the integration notes: clock insertion and the asynchronous paths from the final
# database and the views' parasitics, the port figures of the view check's flat timing, the scan
# chains, the supply pins of the LEF, and power and IR drop of the last sign-off run.
.PHONY: integration-figures
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
integration-figures: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/reports/integration_$(corner).txt) \
  $(VIEW_CHECK_DIR)/flat_SS.log $(VIEW_CHECK_DIR)/flat_FF.log
	tclsh flow/integration_table.tcl

$(BUILD_DIR)/reports/integration_%.txt: FORCE
	@mkdir -p $(BUILD_DIR)/reports $(LOG_DIR)
	VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" $(OPENROAD) -log $(LOG_DIR)/integration_$*.log flow/integration_figures.tcl \
	  > $(LOG_DIR)/integration_$*.out
