# Sorell-FRE build: the flow through the clock tree, its checks and the early sign-off

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth scan floorplan pdn place cts groute route eco final targets targets-cases xcheck xcheck-cases idle-power idle-power-case spares spare-cases spares-final scan-shift scan-shift-cases scan-shift-final shift-clocks shift-clocks-final shift-clocks-case check check-cases early model-test ci signoff function ir-estimate hold-classes picture sram-gates edge-fill clean FORCE

export FLOW_DIR := flow
export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SRAM SRAM_LEF SRAM_LIB SLOW_LIBS SS_LIBS FF_LIBS SEQ_LIB
export DONT_USE RTL_FILES CLOCK_PS TIEHI TIELO SCAN_FLOP SCAN_TWIN SCAN_CORE_CHAINS SCAN_MAX_CHAIN
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN WEST_STRIP EAST_STRIP MACRO_HALO ROW_MIN_WIDTH TAP_CELL TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_SIDES PIN_LAYER_ENDS POWER_LAYERS POWER_M6_PITCH ROOT_GATES PLACE_DENSITY CHANNEL_DENSITY
export WEST_END_PORTS PORT_REGISTERS CLOSE_EDGE_GAPS SDC_DIR
export SLEW_MARGIN CAP_MARGIN ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 FILL_CELLS RCX_RULES GDS_ALLOW_EMPTY ECO_ROUNDS ECO_MARGIN ECO_HOLD_MARGIN
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_TRUNK_BUFFER CTS_PORT_BUFFER CTS_DELAY_STEP SRAM_LEAF_BUFFER SRAM_GATE_CELL SRAM_GATE_DRIVER SRAM_ADVANCE PORT_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF_CONFIG := signoff/fre.toml

all: place

synth: $(BUILD)/synth/fre_synth.v
scan: $(BUILD)/scan/fre_scan.odb
floorplan: $(BUILD)/floorplan/fre_floorplan.odb
pdn: $(BUILD)/pdn/fre_pdn.odb
place: $(BUILD)/place/fre_place.odb $(BUILD)/place/fre_place.png
cts: $(BUILD)/cts/fre_cts.odb $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/cts/timing_$(mode)_$(corner).txt))
groute: $(BUILD)/groute/fre_global_route.odb
route: $(BUILD)/route/fre_route.odb
eco: $(BUILD)/eco/fre_eco.odb
final: $(BUILD)/final/fre_final.gds $(BUILD)/final/fre_final.png $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/final/timing_$(mode)_$(corner).txt))

# Each stage has a stamp holding the hash of its scripts, its settings and its input's content. The
# stamp is rewritten only when that hash changes, so a stage reruns on a change of content, never on
# a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Runs a stage's tool and records its wall time beside the log.
define run
	@mkdir -p $(@D)
	@start=$$(date +%s); $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(@D)/$(2).runtime
endef

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script,$(SYNTH_VARS))

$(BUILD)/synth/fre_synth.v: $(BUILD)/synth/inputs.sha
	$(call run,STAGE_DIR=$(@D) yosys -c flow/synth.tcl,synth)
	@cat $(@D)/cells_by_unit.txt
	@grep -E '^ +[0-9]+ +\S+ +cells$$' $(@D)/cells.txt | awk '{print "flat netlist: " $$1 " cells"}'

# scan flops
$(BUILD)/scan/inputs.sha: $(BUILD)/synth/fre_synth.v FORCE
	$(call stamp,$< flow/load.tcl flow/scan.tcl,$(SCAN_VARS))

$(BUILD)/scan/fre_scan.odb: $(BUILD)/scan/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/synth/fre_synth.v $(OPENROAD) flow/scan.tcl,scan)

# floorplan
$(BUILD)/floorplan/inputs.sha: $(BUILD)/scan/fre_scan.odb FORCE
	$(call stamp,$< flow/load.tcl flow/floorplan.tcl flow/summary.tcl doc/interface.rst,$(FLOORPLAN_VARS))

$(BUILD)/floorplan/fre_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/scan/fre_scan.odb $(OPENROAD) flow/floorplan.tcl,floorplan)

# power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/fre_floorplan.odb FORCE
	$(call stamp,$< flow/load.tcl flow/pdn.tcl,$(POWER_VARS))

$(BUILD)/pdn/fre_pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/floorplan/fre_floorplan.odb $(OPENROAD) flow/pdn.tcl,pdn)

# placement
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/fre_pdn.odb FORCE
	$(call stamp,$< flow/load.tcl flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/reports.tcl flow/summary.tcl $(SDC_DIR)/fre_func.sdc,$(PLACE_VARS))

$(BUILD)/place/fre_place.odb: $(BUILD)/place/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/pdn/fre_pdn.odb $(OPENROAD) flow/place.tcl,place)
	@cat $(@D)/timing_summary.txt

# clock tree and timing repair
$(BUILD)/cts/inputs.sha: $(BUILD)/place/fre_place.odb FORCE
	$(call stamp,$< flow/load.tcl flow/cts.tcl flow/clock_procs.tcl flow/sram_branch.tcl flow/reports.tcl $(SDC_DIR)/fre_func.sdc,$(CTS_VARS))

$(BUILD)/cts/fre_cts.odb: $(BUILD)/cts/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/place/fre_place.odb $(OPENROAD) flow/cts.tcl,cts)
	@cat $(@D)/clock_tree.txt

# Each mode and corner is timed in a session of its own, as sign-off times it.
$(BUILD)/cts/timing_%.txt: $(BUILD)/cts/fre_cts.odb flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$< MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/corner_timing.tcl,timing_$*)
	@cat $@

# global route and repair
$(BUILD)/groute/inputs.sha: $(BUILD)/cts/fre_cts.odb FORCE
	$(call stamp,$< flow/load.tcl flow/global_route.tcl $(SDC_DIR)/fre_func.sdc,$(ROUTE_VARS) $(GROUTE_VARS))

$(BUILD)/groute/fre_global_route.odb: $(BUILD)/groute/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/cts/fre_cts.odb $(OPENROAD) flow/global_route.tcl,global_route)
	@cat $(@D)/timing_global_route.txt

# detailed route
$(BUILD)/route/inputs.sha: $(BUILD)/groute/fre_global_route.odb FORCE
	$(call stamp,$< flow/load.tcl flow/route.tcl,FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

# A detailed route takes about 25 GB, so the routes of revisions built side by side take turns.
ROUTE_TURN := flock build/detailed_route.lock env

$(BUILD)/route/fre_route.odb: $(BUILD)/route/inputs.sha
	$(call run,$(ROUTE_TURN) STAGE_DIR=$(@D) INPUT=$(BUILD)/groute/fre_global_route.odb $(OPENROAD) flow/route.tcl,route)
	@grep -E 'Number of violations|Total wire length' $(@D)/route.log | tail -2

# timing ECO on the routed database
$(BUILD)/eco/inputs.sha: $(BUILD)/route/fre_route.odb FORCE
	$(call stamp,$< flow/load.tcl flow/eco.tcl flow/eco_apply.tcl $(SDC_DIR)/fre_func.sdc,$(ECO_VARS))

$(BUILD)/eco/fre_eco.odb: $(BUILD)/eco/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/route/fre_route.odb $(OPENROAD) flow/eco.tcl,eco)
	@grep -E '^(before|after|(hold )?round [0-9]+: [0-9])' $(@D)/eco.txt
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/route/fre_route.odb SWAPS=$(@D)/eco_swaps.txt $(OPENROAD) flow/eco_apply.tcl,eco_apply)

# final database, netlist, DEF and SPEF, from the post-route slew repair (mk/eco_repair.mk)
$(BUILD)/final/inputs.sha: $(BUILD)/hold/fre_hold.odb FORCE
	$(call stamp,$< flow/load.tcl flow/final.tcl,$(FINAL_VARS))

$(BUILD)/final/fre_final.odb: $(BUILD)/final/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/hold/fre_hold.odb $(OPENROAD) flow/final.tcl,final)

# The layer map and LEF paths of the kit's KLayout technology are written beside the DEF, since the
# technology finds its LEFs relative to the DEF's folder.
$(BUILD)/final/fre_final.gds: $(BUILD)/final/fre_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(@D)
	$(call run,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/fre_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,gds)
	@test -s $@

$(BUILD)/final/timing_%.txt: $(BUILD)/final/fre_final.odb flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$< SPEF=$(BUILD)/final/fre_final.spef MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/corner_timing.tcl,timing_$*)
	@cat $@

# pictures from a headless GUI session
$(BUILD)/final/fre_final.png: $(BUILD)/final/fre_final.odb flow/images.tcl
	$(call run,QT_QPA_PLATFORM=offscreen STAGE_DIR=$(@D) INPUT=$< IMAGE_STAGE=final openroad -no_init -no_splash -gui -exit flow/images.tcl,images)
	@test -s $@

# the small picture that the README and the run records show (copied to runs/img/)
picture: flow/images.tcl
	$(call picture_database,$(PICTURE_DB))
	@mkdir -p $(BUILD)/final/small
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(BUILD)/final/small INPUT=$(PICTURE_DB) IMAGE_STAGE=final IMAGE_WIDTH=700 \
	  openroad -no_init -no_splash -gui -exit flow/images.tcl > $(BUILD)/final/small/images.log 2>&1

$(BUILD)/place/fre_place.png: $(BUILD)/place/fre_place.odb flow/images.tcl
	$(call run,QT_QPA_PLATFORM=offscreen STAGE_DIR=$(@D) INPUT=$< IMAGE_STAGE=place openroad -no_init -no_splash -gui -exit flow/images.tcl,images)
	@test -s $@

# floorplan and scan targets on the placed design, and the check seen to fail on a bad case
FLOORPLAN_CHECK_ARGS :=
check: $(BUILD)/place/fre_place.odb check-cases
	python3 flow/check_floorplan.py $(BUILD)/place/fre_place.json $(FLOORPLAN_CHECK_ARGS)

check-cases:
	@mkdir -p $(BUILD)/check
	@if python3 flow/check_floorplan.py tests/cases/floorplan_wrong_orientation.json > $(BUILD)/check/wrong_orientation.log 2>&1; then \
	  echo "check_floorplan.py passed a case with a wrong macro orientation"; exit 1; fi
	@grep -qx 'FAIL orientation' $(BUILD)/check/wrong_orientation.log || { cat $(BUILD)/check/wrong_orientation.log; exit 1; }
	@echo "check_floorplan.py rejects tests/cases/floorplan_wrong_orientation.json"
	@if python3 flow/check_floorplan.py tests/cases/floorplan_mixed_clocks.json > $(BUILD)/check/mixed_clocks.log 2>&1; then \
	  echo "check_floorplan.py passed a case with a chain on two clocks"; exit 1; fi
	@grep -qx 'FAIL chains' $(BUILD)/check/mixed_clocks.log || { cat $(BUILD)/check/mixed_clocks.log; exit 1; }
	@echo "check_floorplan.py rejects tests/cases/floorplan_mixed_clocks.json"
	@if python3 flow/check_floorplan.py tests/cases/floorplan_half_track.json > $(BUILD)/check/half_track.log 2>&1; then \
	  echo "check_floorplan.py passed a case with an SRAM column half an M4 track up"; exit 1; fi
	@grep -qx 'FAIL macros' $(BUILD)/check/half_track.log && grep -q 'off the 0.048 um M4 track step' $(BUILD)/check/half_track.log \
	  || { cat $(BUILD)/check/half_track.log; exit 1; }
	@echo "check_floorplan.py rejects tests/cases/floorplan_half_track.json: $$(grep -m1 'track step' $(BUILD)/check/half_track.log)"

# targets that sign-off does not measure, on a database's summary and the clock tree report
TARGETS_DB ?= $(BUILD)/final/fre_final.odb
TARGETS_ARGS :=

targets: $(TARGETS_DB) $(BUILD)/cts/fre_cts.odb $(foreach corner,SS FF,$(BUILD)/final/sram_advance_$(corner).txt) targets-cases
	@mkdir -p $(BUILD)/targets
	INPUT=$(TARGETS_DB) OUT=$(BUILD)/targets/summary.json $(OPENROAD) flow/target_summary.tcl > $(BUILD)/targets/summary.log 2>&1 \
	  || { tail -20 $(BUILD)/targets/summary.log; exit 1; }
	python3 flow/targets.py $(BUILD)/targets/summary.json --floorplan $(BUILD)/floorplan/fre_floorplan.json \
	  --clock-tree $(BUILD)/cts/clock_tree.txt \
	  $(foreach corner,SS FF,--routed-advance $(BUILD)/final/sram_advance_$(corner).txt) $(TARGETS_ARGS)

# The clock tree stage's advance rests on placement parasitics, and the routed tree can lie later.
$(BUILD)/final/sram_advance_%.txt: $(BUILD)/final/fre_final.odb flow/sram_advance.tcl flow/clock_procs.tcl $(SDC_DIR)/fre_func.sdc
	$(call run,INPUT=$< SPEF=$(BUILD)/final/fre_final.spef CORNER=$* OUT=$@ $(OPENROAD) flow/sram_advance.tcl,sram_advance_$*)
	@grep '^advance at' $@

# SRAM port gates after the clock tree, after the global route and on the final database: clock pin
# slew at TT, advance at SS and FF
# sram_gates_rule(stage, database, parasitics)
define sram_gates_rule
$(BUILD)/sram_gates/$(1)_%.txt: $(BUILD)/$(2) flow/sram_gates.tcl flow/clock_procs.tcl $(SDC_DIR)/fre_func.sdc
	$$(call run,INPUT=$$< PARASITICS=$(3) SPEF=$(BUILD)/final/fre_final.spef CORNER=$$* TT_LIBS="$$(TT_LIBS)" OUT=$$@ \
	  $$(OPENROAD) flow/sram_gates.tcl,sram_gates_$(1)_$$*)
	@tail -1 $$@
endef
$(eval $(call sram_gates_rule,cts,cts/fre_cts.odb,placement))
$(eval $(call sram_gates_rule,groute,groute/fre_global_route.odb,global_routing))
$(eval $(call sram_gates_rule,final,final/fre_final.odb,spef))

sram-gates: $(foreach stage,cts groute final,$(foreach corner,TT SS FF,$(BUILD)/sram_gates/$(stage)_$(corner).txt))

# One-site fillers between two logic cells in the rows with a bare edge, on the final database;
# judged where the global route stage closes such gaps (CLOSE_EDGE_GAPS)
edge-fill: $(BUILD)/final/fre_final.odb flow/edge_fill.tcl
	@mkdir -p $(BUILD)/edge_fill
	@INPUT=$< OUT=$(BUILD)/edge_fill/final.txt CLOSE_EDGE_GAPS=$(CLOSE_EDGE_GAPS) $(OPENROAD) flow/edge_fill.tcl \
	  > $(BUILD)/edge_fill/final.log 2>&1 || { tail -n 3 $(BUILD)/edge_fill/final.log; exit 1; }
	@tail -n 1 $(BUILD)/edge_fill/final.txt

# A good case must pass, and each bad case must fail on its own check alone.
ROUTED_CASES := --routed-advance tests/cases/targets_routed_SS.txt --routed-advance tests/cases/targets_routed_FF.txt
define targets_case
	@if python3 flow/targets.py $(2) --clock-tree $(3) $(5) > $(BUILD)/targets/$(1).log 2>&1; then \
	  echo "targets.py passed $(1)"; exit 1; fi
	@grep -q '^FAIL $(4) ' $(BUILD)/targets/$(1).log && test $$(grep -c '^FAIL' $(BUILD)/targets/$(1).log) -eq 1 \
	  || { cat $(BUILD)/targets/$(1).log; exit 1; }
	@echo "targets.py rejects $(1): $$(grep '^FAIL' $(BUILD)/targets/$(1).log)"
endef

targets-cases:
	@mkdir -p $(BUILD)/targets
	@python3 flow/targets.py tests/cases/targets_summary.json --clock-tree tests/cases/targets_clock_tree.txt \
	  $(ROUTED_CASES) > $(BUILD)/targets/good.log 2>&1 || { cat $(BUILD)/targets/good.log; exit 1; }
	@echo "targets.py passes tests/cases/targets_summary.json"
	$(call targets_case,slvt_40,tests/cases/targets_slvt_40.json,tests/cases/targets_clock_tree.txt,slvt)
	$(call targets_case,cells_over,tests/cases/targets_cells_over.json,tests/cases/targets_clock_tree.txt,cells)
	$(call targets_case,outline_moved,tests/cases/targets_outline_moved.json,tests/cases/targets_clock_tree.txt,outline)
	$(call targets_case,aspect_1_2,tests/cases/targets_aspect_1_2.json,tests/cases/targets_clock_tree.txt,aspect)
	$(call targets_case,sram_advance_30,tests/cases/targets_summary.json,tests/cases/targets_sram_advance_30.txt,sram_advance_SS)
	$(call targets_case,no_ff_latency,tests/cases/targets_summary.json,tests/cases/targets_no_ff_latency.txt,sram_advance_FF)
	$(call targets_case,routed_ff_37,tests/cases/targets_summary.json,tests/cases/targets_clock_tree.txt,sram_advance_routed_FF,\
	  --routed-advance tests/cases/targets_routed_SS.txt --routed-advance tests/cases/targets_routed_FF_37.txt)
	$(call targets_case,routed_ss_only,tests/cases/targets_summary.json,tests/cases/targets_clock_tree.txt,sram_advance_routed_FF,\
	  --routed-advance tests/cases/targets_routed_SS.txt)
	@python3 flow/targets.py tests/cases/targets_c0_summary.json --clock-tree tests/cases/targets_clock_tree.txt $(ROUTED_CASES) \
	  --core 194.400x129.600 --limits signoff/fre_c0.limits.toml > $(BUILD)/targets/c0_good.log 2>&1 \
	  || { cat $(BUILD)/targets/c0_good.log; exit 1; }
	@grep -q '^report utilisation .*over the requirements. 52%, which is not met' $(BUILD)/targets/c0_good.log \
	  || { cat $(BUILD)/targets/c0_good.log; exit 1; }
	@echo "targets.py passes tests/cases/targets_c0_summary.json for C0's outline"
	$(call targets_case,c0_outline_moved,tests/cases/targets_c0_outline_moved.json,tests/cases/targets_clock_tree.txt,outline,\
	  --core 194.400x129.600 --limits signoff/fre_c0.limits.toml)

# four-state run of the RTL in Icarus, and the run without a core reset that it must reject
# Icarus says sorry for the specify blocks of the kit's set/reset flop model, which the design does not use.
XCHECK_FILES := tb/fre_xcheck.sv tb/fre_sram_pkg.sv sim/fakeregfile_128x64.sv $(RTL_FILES)
XCHECK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/xcheck/fre_xcheck.vvp: $(XCHECK_FILES)
	@mkdir -p $(@D)
	iverilog -g2012 -s fre_xcheck -o $@ $(XCHECK_FILES) -l $(XCHECK_CELLS) > $(@D)/compile.log 2>&1 \
	  || { cat $(@D)/compile.log; exit 1; }

xcheck: $(BUILD)/xcheck/fre_xcheck.vvp xcheck-cases
	vvp -n $< | tee $(BUILD)/xcheck/xcheck.log
	@grep -qx 'XCHECK PASS' $(BUILD)/xcheck/xcheck.log

xcheck-cases: $(BUILD)/xcheck/fre_xcheck.vvp
	@if vvp -n $< $$(cat tests/cases/xcheck_no_core_reset.args) > $(BUILD)/xcheck/no_core_reset.log 2>&1; then \
	  echo "fre_xcheck passed a run without a core reset"; exit 1; fi
	@grep -q '^FAIL rec_valid unknown' $(BUILD)/xcheck/no_core_reset.log || { cat $(BUILD)/xcheck/no_core_reset.log; exit 1; }
	@echo "fre_xcheck rejects tests/cases/xcheck_no_core_reset.args: $$(grep -m1 '^FAIL rec_valid' $(BUILD)/xcheck/no_core_reset.log)"

# idle standard-cell power against full load, and the check seen to fail with the root gates held open
IDLE_POWER_DB ?= $(BUILD)/final/fre_final.odb
IDLE_POWER_SPEF ?= $(BUILD)/final/fre_final.spef
POWER_DIR ?= $(BUILD)/power
POWER_BENCH_DIR ?= $(BUILD)/power_bench
POWER_DESIGN ?= $(DESIGN_JSON)
POWER_TB ?= tb/fre_power_tb.sv
power_activity = python3 flow/idle_power.py --design $(POWER_DESIGN) --power-bench $(POWER_TB) --bench-dir $(POWER_BENCH_DIR)
IDLE_LIMIT_PCT := 15
TT_LIBS := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))
idle_power = STAGE_DIR=$(1) INPUT=$(IDLE_POWER_DB) SPEF=$(IDLE_POWER_SPEF) TT_LIBS="$(TT_LIBS)" \
  IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) LOAD_ACTIVITY=$(1)/load.activity IDLE_ACTIVITY=$(1)/idle.activity \
  $(OPENROAD) flow/idle_power.tcl > $(1)/idle_power.log 2>&1

define idle_power_check
	$(power_activity) --out $(POWER_DIR)
	@$(call idle_power,$(POWER_DIR)) || { grep -v STA-1212 $(POWER_DIR)/idle_power.log | tail -30; exit 1; }
	@grep -E '^(clocks|parasitics|register|gate|macro|port|load|idle|not in|PASS)' $(POWER_DIR)/idle_power.log
endef

idle-power: $(IDLE_POWER_DB) idle-power-case
	$(idle_power_check)

# hold buffers by the class of path that they serve, on the clock tree's database
hold-classes: $(BUILD)/cts/fre_cts.odb
	INPUT=$< OUT=$(BUILD)/cts/hold_classes.txt $(OPENROAD) flow/hold_classes.tcl > $(BUILD)/cts/hold_classes.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/hold_classes.log; exit 1; }
	@cat $(BUILD)/cts/hold_classes.txt

# drop estimate on the grid before routing, at full load, with the per-instance power of the load
# window; the clock tree's database is the first that holds every clock buffer
IR_ESTIMATE_DB ?= $(BUILD)/cts/fre_cts.odb
SRAM_MW := $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/fre.limits.toml','rb'))['power']['macro_mw']['$(SRAM)'])")
ir-estimate: $(IR_ESTIMATE_DB)
	$(power_activity) --out $(BUILD)/ir_estimate
	@STAGE_DIR=$(BUILD)/ir_estimate INPUT=$(IR_ESTIMATE_DB) TT_LIBS="$(TT_LIBS)" IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
	  LOAD_ACTIVITY=$(BUILD)/ir_estimate/load.activity IDLE_ACTIVITY=$(BUILD)/ir_estimate/idle.activity \
	  INSTANCE_POWER=$(BUILD)/ir_estimate/instance_power.tsv $(OPENROAD) flow/idle_power.tcl \
	  > $(BUILD)/ir_estimate/idle_power.log 2>&1 || { grep -v STA-1212 $(BUILD)/ir_estimate/idle_power.log | tail -30; exit 1; }
	@grep -E '^(parasitics|load|idle)' $(BUILD)/ir_estimate/idle_power.log
	STAGE_DIR=$(BUILD)/ir_estimate INPUT=$(IR_ESTIMATE_DB) INSTANCE_POWER=$(BUILD)/ir_estimate/instance_power.tsv \
	  SRAM_MW=$(SRAM_MW) $(OPENROAD) flow/ir_estimate.tcl > $(BUILD)/ir_estimate/ir_estimate.log 2>&1 \
	  || { tail -20 $(BUILD)/ir_estimate/ir_estimate.log; exit 1; }
	@cat $(BUILD)/ir_estimate/ir_estimate.txt

idle-power-case: $(IDLE_POWER_DB)
	$(power_activity) --out $(POWER_DIR)_case --idle-plusargs tests/cases/idle_power_gates_open.plusargs
	@if $(call idle_power,$(POWER_DIR)_case); then \
	  echo "idle_power.tcl passed a case with the root clock gates held open"; exit 1; fi
	@grep -q '^FAIL gated clocks toggle in idle' $(POWER_DIR)_case/idle_power.log || \
	  { grep -v STA-1212 $(POWER_DIR)_case/idle_power.log | tail -30; exit 1; }
	@grep -E '^(idle [0-9]|FAIL)' $(POWER_DIR)_case/idle_power.log
	@echo "idle_power.tcl rejects tests/cases/idle_power_gates_open.plusargs"

# spare cells: area and reach on the placed design, and the check seen to fail without one cluster
spares: $(BUILD)/place/fre_place.odb spare-cases
	python3 flow/spare_map.py $<

spare-cases: $(BUILD)/place/fre_place.odb
	@mkdir -p $(BUILD)/check
	@if python3 flow/spare_map.py $< --drop tests/cases/spare_drop_cluster.txt > $(BUILD)/check/spare_drop.log 2>&1; then \
	  echo "spare_map.py passed a placement with a cluster left out"; exit 1; fi
	@grep -qx 'FAIL reach' $(BUILD)/check/spare_drop.log || { cat $(BUILD)/check/spare_drop.log; exit 1; }
	@echo "spare_map.py rejects the placement without the cluster in tests/cases/spare_drop_cluster.txt"

spares-final: $(BUILD)/final/fre_final.odb
	python3 flow/spare_map.py $<

# scan shift through every chain, on the placed netlist unless SCAN_NETLIST is given
SCAN_NETLIST ?= $(BUILD)/place/fre_place.v
SCAN_MAP := $(BUILD)/place/fre_scan_chains.txt

scan-shift: $(BUILD)/place/fre_place.odb scan-shift-cases
	python3 flow/scan_shift.py $(SCAN_NETLIST) $(SCAN_MAP) --work $(BUILD)/scan_shift/$(notdir $(basename $(SCAN_NETLIST)))

scan-shift-final: $(BUILD)/final/fre_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/final/fre_final.v

# The case must end with status 1 (a chain failed, not a build error) and fail chain 3 alone, one flop short.
scan-shift-cases: $(BUILD)/place/fre_place.odb
	@mkdir -p $(BUILD)/scan_shift
	@status=0; python3 flow/scan_shift.py $(BUILD)/place/fre_place.v $(SCAN_MAP) \
	  --work $(BUILD)/scan_shift/skip_flop --break tests/cases/scan_shift_skip_flop.txt \
	  > $(BUILD)/scan_shift/skip_flop.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(BUILD)/scan_shift/skip_flop.log; \
	    echo "scan_shift.py ended with status $$status on tests/cases/scan_shift_skip_flop.txt, expected 1"; exit 1; fi
	@awk '$$1 == "FAIL" { fails++ } $$1 == "FAIL" && $$3 == 3 && $$8 == $$6 - 1 { found++ } \
	  END { exit !(fails == 1 && found == 1) }' $(BUILD)/scan_shift/skip_flop.log \
	  || { cat $(BUILD)/scan_shift/skip_flop.log; exit 1; }
	@echo "scan_shift.py rejects tests/cases/scan_shift_skip_flop.txt: $$(grep -m1 '^FAIL' $(BUILD)/scan_shift/skip_flop.log)"

# Scan shift timing as the shift constraints give it, on the placed design unless SHIFT_CLOCKS_DB is
# given: every flop clocked and every flop behind a clock gate timed. The case holds the scan enable
# at the port, where it stops the clock at every gate.
SHIFT_CLOCKS_DB ?= $(BUILD)/place/fre_place.odb
SHIFT_CLOCKS_DIR ?= $(BUILD)/shift_clocks

shift-clocks: $(SHIFT_CLOCKS_DB) shift-clocks-case
	@mkdir -p $(SHIFT_CLOCKS_DIR)
	INPUT=$(SHIFT_CLOCKS_DB) SHIFT_SDC=$(SDC_DIR)/fre_shift.sdc OUT=$(SHIFT_CLOCKS_DIR)/shift_clocks.txt \
	  $(OPENROAD) flow/shift_clocks.tcl > $(SHIFT_CLOCKS_DIR)/shift_clocks.log 2>&1 \
	  || { tail -5 $(SHIFT_CLOCKS_DIR)/shift_clocks.log; exit 1; }
	@grep -E '^(hold paths|shift|PASS)' $(SHIFT_CLOCKS_DIR)/shift_clocks.log

shift-clocks-final: $(BUILD)/final/fre_final.odb
	$(MAKE) --no-print-directory shift-clocks SHIFT_CLOCKS_DB=$< SHIFT_CLOCKS_DIR=$(BUILD)/shift_clocks/final

shift-clocks-case: $(SHIFT_CLOCKS_DB)
	@mkdir -p $(SHIFT_CLOCKS_DIR)/case
	@cp $(SDC_DIR)/fre_shift.sdc $(SHIFT_CLOCKS_DIR)/case/fre_shift.sdc
	@patch -s --fuzz=0 --no-backup-if-mismatch $(SHIFT_CLOCKS_DIR)/case/fre_shift.sdc tests/cases/shift_scan_enable_at_port.patch
	@if INPUT=$(SHIFT_CLOCKS_DB) SHIFT_SDC=$(SHIFT_CLOCKS_DIR)/case/fre_shift.sdc OUT=$(SHIFT_CLOCKS_DIR)/case/shift_clocks.txt \
	    $(OPENROAD) flow/shift_clocks.tcl > $(SHIFT_CLOCKS_DIR)/case/shift_clocks.log 2>&1; then \
	  echo "shift_clocks.tcl passed the scan enable held at the port"; exit 1; fi
	@grep -q '^no hold path into the salt words' $(SHIFT_CLOCKS_DIR)/case/shift_clocks.log || \
	  { tail -5 $(SHIFT_CLOCKS_DIR)/case/shift_clocks.log; exit 1; }
	@echo "shift_clocks.tcl rejects tests/cases/shift_scan_enable_at_port.patch: $$(grep -m1 '^FAIL' $(SHIFT_CLOCKS_DIR)/case/shift_clocks.log)"

early: $(BUILD)/place/fre_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Sign-off of the three revisions: A0 from the flow, A1 by the metal-only ECO on A0's final database,
# and B0 from the flow on its own sources. A0 and B0 are built side by side, each at its own thread
# count, and the routes take turns (ROUTE_TURN). Each revision gets the command's whole run, the
# project's own scripts and the hand-off views. Each step runs even when another fails, and make
# fails at the end if any did. The command exits 0 when every failure is listed in signoff/pending.
OWN_CHECKS := repair check spares-final scan-shift-final shift-clocks-final targets xcheck idle-power formal
A1_OWN_CHECKS := a1-edge a1-edge-cases layer-compare spare-map a1-idle-power a1-scan-shift a1-shift-clocks
B0_OWN_CHECKS := b0-repair b0-check b0-spares-final b0-scan-shift-final b0-shift-clocks-final b0-targets b0-xcheck b0-idle-power b0-gates \
  b0-gates-cases b0-formal
# The pictures of a clean run go to runs/img/ under the name signoff_*.png.
SIGNOFF_PICTURES := floorplan-picture floorplan-picture-a1 b0-floorplan-picture
SIGNOFF_A1_CONFIG := signoff/fre_a1.toml
SIGNOFF_B0_CONFIG := signoff/fre_b0.toml

.PHONY: revisions revisions-a revisions-b0 b0-function
revisions: revisions-a revisions-b0
revisions-a: final a1-final a1-synth a1-sources
revisions-b0: b0-final b0-synth

signoff:
	@mkdir -p build; rm -f build/signoff_failed.txt
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse revisions || echo "revisions" >> build/signoff_failed.txt
	-$(MAKE) --no-print-directory -j 4 --output-sync=recurse signoff-checks $(addprefix signoff-run-,$(SIGNOFF_DESIGNS))
	-$(MAKE) --no-print-directory $(addprefix signoff-handoff-,$(SIGNOFF_DESIGNS))
	@if [ -s build/signoff_failed.txt ]; then echo "failed: $$(tr '\n' ' ' < build/signoff_failed.txt)"; exit 1; fi

# The own checks and the command's runs read only the final databases, so they run side by side: the
# three runs at SIGNOFF_CORES each, beside the own checks in series. The own checks and the hand-off
# views stay in series, because two makes on one build folder race on its stage stamps (run p17 lost
# A1's hand-off to that).
SIGNOFF_DESIGNS := fre fre_a1 fre_b0
SIGNOFF_CORES := 4
SIGNOFF_CONFIG_fre = $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_fre_a1 = $(SIGNOFF_A1_CONFIG)
SIGNOFF_CONFIG_fre_b0 = $(SIGNOFF_B0_CONFIG)
.PHONY: signoff-checks signoff-runs $(addprefix signoff-run-,$(SIGNOFF_DESIGNS)) \
  $(addprefix signoff-handoff-,$(SIGNOFF_DESIGNS))
signoff-checks:
	@for target in $(OWN_CHECKS) $(A1_OWN_CHECKS) $(B0_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || echo "$$target" >> build/signoff_failed.txt; \
	  done
	@for target in $(SIGNOFF_PICTURES); do \
	    $(MAKE) --no-print-directory $$target PICTURE_RUN=signoff || echo "$$target" >> build/signoff_failed.txt; \
	  done

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_DESIGNS))
$(addprefix signoff-run-,$(SIGNOFF_DESIGNS)): signoff-run-%:
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_CONFIG_$*) --out build/signoff/$* || echo "signoff-$*" >> build/signoff_failed.txt

$(addprefix signoff-handoff-,$(SIGNOFF_DESIGNS)): signoff-handoff-%:
	@$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=$* || echo "handoff-$*" >> build/signoff_failed.txt

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# The function checks need no layout, so CI runs them beside the flow (make -j).
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# B0's bench runs on its synthesized netlist too, so CI synthesizes B0.
b0-function: b0-synth
	signoff run $(SIGNOFF_B0_CONFIG) --only lock,design,bench --out build/signoff/ci_b0

ci: model-test check spares shift-clocks early function formal b0-function c0-ci d0-ci d0-lockstep-ci

clean:
	rm -rf $(BUILD)

# A1 stepping, its bench, the hand-off views of each revision, and the pictures
include mk/a1.mk mk/a1_bench.mk mk/a1_eco.mk mk/handoff.mk mk/formal.mk mk/eco_repair.mk mk/pictures.mk mk/b0.mk \
  mk/b0_bench.mk mk/b0_formal.mk mk/c0.mk mk/d0.mk mk/d0_lockstep.mk mk/d0_formal.mk mk/d0_bench.mk
