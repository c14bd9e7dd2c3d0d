.PHONY: cts route finish views eco

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.gds

# The ECO round repairs the routed database on its own extraction, and the finish stage fills it.
eco: $(BUILD_DIR)/eco.odb

# CLOCK TREE
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx12_ASAP7_75t_L
CTS_GATE_FANOUT = 96
CTS_REGISTER_GROUP = 48
CTS_REGISTER_SPAN_UM = 40
# Gates whose enable has less setup slack than this right after the tree move to the leaves of
# their branch, as a gate of this cell on each leaf (run pass-5). In run pass-4, 79 gates were under
# 50 ps there, and the next one had 123 ps.
CTS_LEAF_GATE = ICGx5_ASAP7_75t_L
CTS_LEAF_GATE_SLACK_PS = 100
SETUP_MARGIN_PS = 0
# Run pass-1 lost 28 ps of a 5 ps hold margin at the fast corner between placement parasitics and
# extraction, on scan hops between clock leaves. A margin of 20 ps after the tree took 20,416 hold
# buffers, one on nearly every scan hop, so the tree stage keeps 5 ps and global routing repairs
# again on its own parasitics with 10 ps.
HOLD_MARGIN_PS = 5
ROUTE_HOLD_MARGIN_PS = 10
# Repair at global route aims below the slew limit and beyond the setup target by what extraction
# added: slews up to 1.5 times in run pass-3, and setup 35 ps in run pass-4 and 42 ps in run pass-5.
ROUTE_SLEW_MARGIN_PCT = 40
ROUTE_SETUP_MARGIN_PS = 40
# The ECO swaps thresholds in at most this many rounds for each of setup and hold, and slows a cell
# for hold only where its setup slack keeps this much.
ECO_SWAP_ROUNDS = 16
# Setup swaps take every path under this slack, so that a path just met at the ECO's extraction keeps
# a little margin in the finished layout.
ECO_SETUP_MARGIN_PS = 5
# Hold swaps take every path under this slack. On one layout, fast-corner hold read +3.3 ps in the
# ECO's session, +0.2 ps in the finish stage's and +1.4 ps at sign-off (run pass-4).
ECO_HOLD_MARGIN_PS = 3
ECO_HOLD_SETUP_RESERVE_PS = 30
# The ECO's detailed route runs again at most this many times after stopping on a pin without access
# point (DRT-1231), each time without that pin's net's wires.
ECO_ROUTE_ATTEMPTS = 4
# A hold endpoint that the swaps leave under ECO_HOLD_MARGIN_PS gets this delay cell in front of its
# pin, in the ECO route stage (run pass-6: a scan input's path, -1.3 ps at FF, through RVT buffers).
ECO_HOLD_CELL = HB1xp67_ASAP7_75t_L
RING_CLOCK_MATCH_PS = 10
INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_L
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
HOLD_BUFFER_PCT = 40
MAX_UTILIZATION_PCT = 80

# ROUTING
ROUTE_THREADS = $(THREADS)
# Fill goes in after detailed routing, so it holds no decap, whose metal can break spacing to the wires.
FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# FINISH AND VIEWS
FINISH_INPUT = $(BUILD_DIR)/eco.odb
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The macro is a black box with no layout, so its cell stays empty in the GDS.
GDS_ALLOW_EMPTY = fakeregfile.*
TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),TT)) $(MACRO_LIBS)
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = SS TT FF
view_libs_SS = $(SLOW_LIBS)
view_libs_TT = $(TYPICAL_LIBS)
view_libs_FF = $(FAST_LIBS)
view_sdc_func = $(SDC_FUNC)
view_sdc_shift = $(SDC_SHIFT)
VIEW_FILES = $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner)_min.lib) \
  $(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
views: $(VIEW_FILES)

# HASHES
$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call hash,$< flow/cts.tcl flow/scan_reorder.tcl flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_GATE_FANOUT) $(CTS_REGISTER_GROUP) $(CTS_REGISTER_SPAN_UM) $(CTS_LEAF_GATE) $(CTS_LEAF_GATE_SLACK_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(RING_CLOCK_MATCH_PS) $(INPUT_DELAY_CELL) $(HOLD_CELLS) $(HOLD_BUFFER_PCT) $(MAX_UTILIZATION_PCT) $(SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))
$(BUILD_DIR)/route_global.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call hash,$< flow/route.tcl flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYER_ADJUSTMENT) $(ROUTE_SLEW_MARGIN_PCT) $(CAP_MARGIN_PCT) $(ROUTE_SETUP_MARGIN_PS) $(ROUTE_HOLD_MARGIN_PS) $(MAX_UTILIZATION_PCT) $(HOLD_BUFFER_PCT) $(PLACE_DONT_USE) $(HOLD_CELLS))
$(BUILD_DIR)/route.hash: $(BUILD_DIR)/route_global.odb FORCE
	$(call hash,$< flow/detail_route.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_THREADS))
$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/route.odb FORCE
	$(call hash,$< flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/load.tcl $(SDC_FUNC) constraints/common.tcl,$(ECO_SWAP_ROUNDS) $(ECO_ROUTE_ATTEMPTS) $(ECO_HOLD_CELL) $(PLACE_DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYER_ADJUSTMENT) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_HOLD_SETUP_RESERVE_PS) $(RCX_RULES) $(ROUTE_THREADS))
$(BUILD_DIR)/finish.hash: $(FINISH_INPUT) FORCE
	$(call hash,$< flow/finish.tcl,$(FILL_CELLS) $(GDS_FILES) $(GDS_ALLOW_EMPTY))
$(BUILD_DIR)/views.hash: $(BUILD_DIR)/final.odb FORCE
	$(call hash,$< flow/views.tcl flow/views_sdc.tcl flow/views_abstract.tcl flow/pin_positions.tcl flow/load.tcl $(SDC_FUNC) $(SDC_SHIFT) constraints/common.tcl $(PIN_ORDER),$(VIEW_CORNERS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(RCX_RULES) $(FILL_CELLS) $(TAP_CELL))

# STAGES
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash
	$(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl > $(LOG_DIR)/cts.out

# Overflow stops the first, so that detailed routing starts only from a clean global route.
$(BUILD_DIR)/route_global.odb: $(BUILD_DIR)/route_global.hash
	$(OPENROAD) -log $(LOG_DIR)/route_global.log flow/route.tcl > $(LOG_DIR)/route_global.out

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash
	$(OPENROAD) -log $(LOG_DIR)/route.log flow/detail_route.tcl > $(LOG_DIR)/route.out

# The ECO: threshold swaps on the routed layout's extraction; then the drivers of nets still over the
# slew limit take a larger size, hold endpoints still under the margin get a delay cell, and only
# the changed nets are routed again (in as many sessions as the
# router needs, flow/eco_route.sh); then a second extraction and a second pass of swaps on it.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash
	EXTRACT_DB=$(BUILD_DIR)/route.odb EXTRACT_SPEF=$(BUILD_DIR)/eco.spef \
	  $(OPENROAD) -log $(LOG_DIR)/eco_extract.log flow/extract.tcl > $(LOG_DIR)/eco_extract.out
	ECO_INPUT=$(BUILD_DIR)/route.odb ECO_SPEF=$(BUILD_DIR)/eco.spef ECO_OUTPUT=$(BUILD_DIR)/eco_swap.odb ECO_REPORT=eco \
	  $(OPENROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl > $(LOG_DIR)/eco.out
	ECO_INPUT=$(BUILD_DIR)/eco_swap.odb ECO_SPEF=$(BUILD_DIR)/eco.spef ECO_OUTPUT=$(BUILD_DIR)/eco_route.odb \
	  sh flow/eco_route.sh
	EXTRACT_DB=$(BUILD_DIR)/eco_route.odb EXTRACT_SPEF=$(BUILD_DIR)/eco_route.spef \
	  $(OPENROAD) -log $(LOG_DIR)/eco2_extract.log flow/extract.tcl > $(LOG_DIR)/eco2_extract.out
	ECO_INPUT=$(BUILD_DIR)/eco_route.odb ECO_SPEF=$(BUILD_DIR)/eco_route.spef ECO_OUTPUT=$@ ECO_REPORT=eco2 \
	  $(OPENROAD) -log $(LOG_DIR)/eco2.log flow/eco.tcl > $(LOG_DIR)/eco2.out

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.hash
	$(OPENROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl > $(LOG_DIR)/finish.out

# The technology file is written with absolute LEF paths, so that the DEF's vias are found wherever
# the DEF lies.
$(BUILD_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rm $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1)

# VIEWS
# Each corner and each mode is a session of its own, so that make -j can run them side by side.
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%_min.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/views.hash
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl > $(LOG_DIR)/views_$*.out

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/views.hash $(VIEW_DIR)/$(DESIGN)_SS.spef
	@mkdir -p $(BUILD_DIR)/reports
	VIEW_MODE=$* VIEW_SDC=$(view_sdc_$*) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_SS.spef \
	  $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views_sdc.tcl > $(LOG_DIR)/views_$*.out

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_pwr.v &: $(BUILD_DIR)/views.hash
	@mkdir -p $(VIEW_DIR)
	$(OPENROAD) -log $(LOG_DIR)/views_abstract.log flow/views_abstract.tcl > $(LOG_DIR)/views_abstract.out

$(VIEW_DIR)/$(DESIGN)_pins.txt: $(BUILD_DIR)/views.hash
	@mkdir -p $(VIEW_DIR)
	$(OPENROAD) -log $(LOG_DIR)/pin_positions.log flow/pin_positions.tcl > $(LOG_DIR)/pin_positions.out

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@
