# A1 stepping: synthesis of the patched RTL, the metal-only ECO on A0's final database, A1's final
# views, the A0-to-A1 layer comparison and the spare-cell map of each revision

A1_DIR ?= $(BUILD)_a1
A1_SOURCES = $(addprefix $(A1_DIR)/,$(RTL_FILES))
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

# The ECO may take at most A1_GATE_LIMIT spare gates.
A1_GATE_LIMIT := 30
A1_ECO_VARS := A1_GATE_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2
export A1_GATE_LIMIT

.PHONY: a1-synth a1-eco a1-final a1-signoff layer-compare layer-compare-case spare-map spare-map-a0 spare-map-a1 spare-map-case \
  a1-idle-power a1-scan-shift a1-shift-clocks

a1-synth: $(A1_DIR)/synth/fre_synth.v
a1-eco: $(A1_DIR)/eco/fre_a1_route.odb
a1-final: $(A1_DIR)/final/fre_final.gds $(foreach mode,func shift,$(foreach corner,SS FF,$(A1_DIR)/final/timing_$(mode)_$(corner).txt))

# synthesis of the A1 RTL, which equivalence holds the ECO's netlist to
$(A1_DIR)/synth/inputs.sha: $(A1_DIR)/rtl.patched FORCE
	$(call stamp,$(A1_SOURCES) flow/synth.tcl flow/abc.script,$(filter-out RTL_FILES,$(SYNTH_VARS)))

$(A1_DIR)/synth/fre_synth.v: $(A1_DIR)/synth/inputs.sha
	$(call run,STAGE_DIR=$(@D) RTL_FILES="$(A1_SOURCES)" yosys -c flow/synth.tcl,synth)

# spare mapping on A0's final database, then the route of the changed nets
$(A1_DIR)/eco/inputs.sha: $(BUILD)/final/fre_final.odb FORCE
	$(call stamp,$< flow/load.tcl flow/a1_eco.tcl flow/a1_eco_route.tcl flow/a1_via_slide.py,$(A1_ECO_VARS))

$(A1_DIR)/eco/fre_a1_route.odb: $(A1_DIR)/eco/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/final/fre_final.odb $(OPENROAD) flow/a1_eco.tcl,a1_eco)
	@head -1 $(@D)/a1_eco.txt
	$(call run,$(ROUTE_TURN) STAGE_DIR=$(@D) INPUT=$(@D)/fre_a1_eco.odb CHANGED_NETS=$(@D)/a1_changed_nets.txt \
	  PIN_VIAS=$(@D)/a1_pin_vias.txt $(OPENROAD) flow/a1_eco_route.tcl,a1_eco_route)
	@grep -E '^a1 route:|Number of violations' $(@D)/a1_eco_route.log | tail -6
	$(call run,INPUT=$(@D)/fre_a1_routed.odb OUTPUT=$@ OUTSIDE=$(@D)/a1_pin_layer.txt \
	  openroad -python -exit -no_init flow/a1_via_slide.py,a1_via_slide)
	@grep -E '^a1 via slide: [0-9]' $(@D)/a1_via_slide.log

# A1's final database, netlist, DEF, SPEF and GDS, made as A0's are
$(A1_DIR)/final/inputs.sha: $(A1_DIR)/eco/fre_a1_route.odb FORCE
	$(call stamp,$< flow/load.tcl flow/final.tcl,$(FINAL_VARS))

$(A1_DIR)/final/fre_final.odb: $(A1_DIR)/final/inputs.sha
	$(call run,STAGE_DIR=$(@D) INPUT=$(A1_DIR)/eco/fre_a1_route.odb $(OPENROAD) flow/final.tcl,final)

$(A1_DIR)/final/fre_final.gds: $(A1_DIR)/final/fre_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(@D)
	$(call run,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/fre_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,gds)
	@test -s $@

$(A1_DIR)/final/timing_%.txt: $(A1_DIR)/final/fre_final.odb flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$< SPEF=$(A1_DIR)/final/fre_final.spef MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/corner_timing.tcl,timing_$*)
	@cat $@

# A0 against A1, layer by layer: only V1 and the layers above it may differ
layer-compare: $(BUILD)/final/fre_final.gds $(A1_DIR)/final/fre_final.gds layer-compare-case
	$(PYTHON_EXE) flow/layer_compare.py $(BUILD)/final/fre_final.gds $(A1_DIR)/final/fre_final.gds \
	  --layers $(LAYER_PROPERTIES) --threads $(THREADS) --report $(A1_DIR)/final/layer_compare.txt

# The case must end with status 1 (a layer below V1 differs, not a read error) and name that failure.
layer-compare-case: $(BUILD)/final/fre_final.gds $(A1_DIR)/final/fre_final.gds
	@mkdir -p $(A1_DIR)/check
	$(PYTHON_EXE) tests/cases/make_layer_cases.py $(A1_DIR)/final/fre_final.gds $(A1_DIR)/check/moved_cell.gds \
	  --lef $(firstword $(CELL_LEFS))
	@status=0; $(PYTHON_EXE) flow/layer_compare.py $(BUILD)/final/fre_final.gds $(A1_DIR)/check/moved_cell.gds \
	  --layers $(LAYER_PROPERTIES) --threads $(THREADS) > $(A1_DIR)/check/moved_cell.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(A1_DIR)/check/moved_cell.log; \
	    echo "layer_compare.py ended with status $$status on a moved cell, expected 1"; exit 1; fi
	@grep -qx 'FAIL below_v1' $(A1_DIR)/check/moved_cell.log || { cat $(A1_DIR)/check/moved_cell.log; exit 1; }
	@echo "layer_compare.py rejects an A1 GDS with one cell moved by one site: $$(grep -A1 '^FAIL' $(A1_DIR)/check/moved_cell.log | tail -1)"

# spare-cell maps: A0 uses no spare, A1 at most A1_GATE_LIMIT gates and flops that keep their chains
spare-map: spare-map-a0 spare-map-a1

spare-map-a0: $(BUILD)/final/fre_final.odb
	python3 flow/spare_map.py $< --revision A0 --map $(BUILD)/final/fre_spare_map.txt --gate-limit 0

spare-map-a1: $(A1_DIR)/final/fre_final.odb spare-map-case
	python3 flow/spare_map.py $< --revision A1 --map $(A1_DIR)/final/fre_spare_map.txt --gate-limit $(A1_GATE_LIMIT)

spare-map-case: $(A1_DIR)/final/fre_final.odb
	@mkdir -p $(A1_DIR)/check
	@if python3 flow/spare_map.py $< --gate-limit $(A1_GATE_LIMIT) --also-used tests/cases/spare_a1_extra_gates.txt \
	  > $(A1_DIR)/check/spare_extra_gates.log 2>&1; then \
	  echo "spare_map.py passed an A1 with more than $(A1_GATE_LIMIT) spare gates"; exit 1; fi
	@grep -qx 'FAIL gates' $(A1_DIR)/check/spare_extra_gates.log || { cat $(A1_DIR)/check/spare_extra_gates.log; exit 1; }
	@echo "spare_map.py rejects A1 with the gates of tests/cases/spare_a1_extra_gates.txt: $$(grep -A1 '^FAIL gates' $(A1_DIR)/check/spare_extra_gates.log | tail -1)"

# A1's idle power against full load, with A1's RTL for the activity (the case with the root gates
# held open is A0's, since the script is the same)
a1-idle-power: IDLE_POWER_DB = $(A1_DIR)/final/fre_final.odb
a1-idle-power: IDLE_POWER_SPEF = $(A1_DIR)/final/fre_final.spef
a1-idle-power: POWER_DIR = $(A1_DIR)/power
a1-idle-power: POWER_BENCH_DIR = $(A1_DIR)/power_bench
a1-idle-power: POWER_DESIGN = eco/design_a1.json
a1-idle-power: POWER_TB = $(A1_DIR)/tb/fre_power_tb.sv
a1-idle-power: $(A1_DIR)/final/fre_final.odb $(A1_DIR)/rtl.patched $(A1_DIR)/tb.patched
	$(idle_power_check)

# scan shift through A0's chains on A1's netlist: A1's flop is a spare that A0 placed on a chain
a1-scan-shift: $(A1_DIR)/final/fre_final.odb
	python3 flow/scan_shift.py $(A1_DIR)/final/fre_final.v $(SCAN_MAP) --work $(A1_DIR)/scan_shift

a1-shift-clocks: $(A1_DIR)/final/fre_final.odb
	$(MAKE) --no-print-directory shift-clocks SHIFT_CLOCKS_DB=$< SHIFT_CLOCKS_DIR=$(A1_DIR)/shift_clocks

# A1's own sign-off, after its own checks (the whole of both revisions: make signoff)
a1-signoff: a1-final a1-synth a1-sources layer-compare spare-map-a1
	signoff run signoff/fre_a1.toml --out build/signoff/fre_a1
