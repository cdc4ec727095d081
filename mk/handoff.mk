# Hand-off views of a revision, written from its final database and each read back by its check
#
#   make handoff                           A0, from build/fre/final into build/fre/handoff
#   make handoff HANDOFF_DESIGN=fre_a1     A1, from build/fre_a1/final into build/fre_a1/handoff
#   make handoff HANDOFF_DESIGN=fre_b0     B0, from build/fre_b0/final into build/fre_b0/handoff

.PHONY: handoff handoff-views

HANDOFF_DESIGN ?= $(DESIGN)
HANDOFF_FINAL ?= build/$(HANDOFF_DESIGN)/final
HANDOFF_DIR ?= build/$(HANDOFF_DESIGN)/handoff
# The final stage names its files after the block in either revision.
HANDOFF_ODB ?= $(HANDOFF_FINAL)/$(DESIGN)_final.odb
HANDOFF_GDS ?= $(HANDOFF_FINAL)/$(DESIGN)_final.gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TT_LIBS := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))
HANDOFF_STA := sta -no_init -no_splash -exit

# The model is compared with the block on one input and one output of the given clock, at the port
# budgets' load. Ports that the block does not read in functional mode have no arcs: the scan enable,
# held low, and in A0 the descriptor flags, of which A1 and B0 read flag 0.
HANDOFF_COMPARE := desc_valid rec_valid core_clk
HANDOFF_LOAD_FF := 10
HANDOFF_TOLERANCE_PS := 1
HANDOFF_UNTIMED_fre := desc_flags* scan_en
HANDOFF_UNTIMED_fre_a1 := desc_flags[1] desc_flags[2] desc_flags[3] scan_en
HANDOFF_UNTIMED_fre_b0 := $(HANDOFF_UNTIMED_fre_a1)
HANDOFF_UNTIMED_fre_c0 := $(HANDOFF_UNTIMED_fre_a1)
HANDOFF_UNTIMED_fre_d0 := $(HANDOFF_UNTIMED_fre_a1)
HANDOFF_UNTIMED ?= $(HANDOFF_UNTIMED_$(HANDOFF_DESIGN))

# D0's constraints are the released ones at its own period, made in its build folder.
ifeq ($(HANDOFF_DESIGN),fre_d0)
SDC_DIR := build/fre_d0/constraints
endif

# Each check is first given a view with one fault and must reject it. Where the view has ports, the
# fault is a missing port.
HANDOFF_BROKEN_PORT := rec_ready

handoff_name := $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
handoff_checks := $(HANDOFF_DIR)/checks
handoff_views := $(handoff_name).gds $(handoff_name).lef $(handoff_name).v $(handoff_name)_physical.v \
  $(handoff_name)_nominal.spef $(foreach mode,$(HANDOFF_MODES),$(handoff_name)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).lib)
handoff_passes := $(addprefix $(handoff_checks)/,gds.pass lef.pass netlist.pass \
  $(foreach corner,$(HANDOFF_CORNERS),lib_$(corner).pass) $(foreach mode,$(HANDOFF_MODES),timing_$(mode).pass))
handoff_env = FLOW_DIR=flow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(HANDOFF_DESIGN) TT_LIBS="$(HANDOFF_TT_LIBS)" \
  FACTS=$(handoff_checks)/facts.txt INTERFACE=doc/interface.rst HANDOFF_COMPARE="$(HANDOFF_COMPARE)" \
  HANDOFF_LOAD_FF=$(HANDOFF_LOAD_FF) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) HANDOFF_UNTIMED='$(HANDOFF_UNTIMED)'

# Runs a tool into a log under checks/ and records its wall time beside it.
define handoff_run
	@mkdir -p $(handoff_checks)
	@start=$$(date +%s); $(handoff_env) $(1) > $(handoff_checks)/$(strip $(2)).log 2>&1 \
	  || { grep -v -e STA-1212 -e STA-1111 $(handoff_checks)/$(strip $(2)).log | tail -30; exit 1; }; \
	  echo "$(strip $(2)): $$(( $$(date +%s) - start )) s" | tee $(handoff_checks)/$(strip $(2)).runtime
endef

# A check given a broken view must end with a FAIL line naming the fault.
define handoff_reject
	@mkdir -p $(handoff_checks)
	@if $(handoff_env) $(1) > $(handoff_checks)/$(strip $(2)).log 2>&1; then \
	  echo "$(strip $(2)): the check passed a broken view"; exit 1; fi
	@grep -q '^FAIL $(strip $(3))' $(handoff_checks)/$(strip $(2)).log \
	  || { grep -v -e STA-1212 -e STA-1111 $(handoff_checks)/$(strip $(2)).log | tail -30; exit 1; }
	@echo "$(strip $(2)): rejected, $$(grep -m1 '^FAIL $(strip $(3))' $(handoff_checks)/$(strip $(2)).log)"
endef

# The checks read these side files of the views, so make must keep them.
.SECONDARY: $(handoff_checks)/facts.txt $(foreach mode,$(HANDOFF_MODES),$(handoff_checks)/sdc_$(mode)_setup.txt \
  $(handoff_checks)/sdc_$(mode)_timing.txt) $(foreach corner,$(HANDOFF_CORNERS),$(handoff_checks)/block_$(corner).txt \
  $(handoff_checks)/model_$(corner).sdc)

handoff: $(handoff_views) $(handoff_passes)

handoff-views: $(handoff_views)

# views
$(handoff_name).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(handoff_name)_nominal.spef $(handoff_name).lef $(handoff_name).v $(handoff_name)_physical.v $(handoff_checks)/facts.txt &: \
  $(HANDOFF_ODB) flow/load.tcl flow/handoff.tcl
	$(call handoff_run,INPUT=$(HANDOFF_ODB) $(OPENROAD) flow/handoff.tcl,views)

$(handoff_name)_%.sdc $(handoff_checks)/sdc_%_setup.txt $(handoff_checks)/sdc_%_timing.txt &: $(handoff_name)_nominal.spef \
  flow/load.tcl flow/handoff_sdc.tcl $(SDC_DIR)/fre_%.sdc
	$(call handoff_run,INPUT=$(HANDOFF_ODB) SPEF=$< MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) flow/handoff_sdc.tcl,sdc_$*)

# One corner a session, so that no corner's delays reach another's model.
$(handoff_name)_%.lib $(handoff_checks)/block_%.txt $(handoff_checks)/model_%.sdc &: $(handoff_name)_func.sdc \
  $(handoff_name)_nominal.spef flow/load.tcl flow/handoff_model.tcl
	$(call handoff_run,INPUT=$(HANDOFF_ODB) SPEF=$(handoff_name)_nominal.spef MODE_SDC=$< CORNER=$* \
	  $(OPENROAD) flow/handoff_model.tcl,model_$*)

# checks
$(handoff_checks)/gds.pass: $(handoff_name).gds $(handoff_checks)/facts.txt flow/handoff_check_gds.py flow/handoff_break.py \
  doc/interface.rst
	$(PYTHON_EXE) flow/handoff_break.py gds-label $< $(handoff_checks)/broken.gds $(HANDOFF_BROKEN_PORT)
	$(call handoff_reject,$(PYTHON_EXE) flow/handoff_check_gds.py $(handoff_checks)/broken.gds --top $(TOP) \
	  --facts $(handoff_checks)/facts.txt --interface doc/interface.rst,gds_broken,no label for $(HANDOFF_BROKEN_PORT))
	@rm -f $(handoff_checks)/broken.gds
	$(call handoff_run,$(PYTHON_EXE) flow/handoff_check_gds.py $< --top $(TOP) --facts $(handoff_checks)/facts.txt \
	  --interface doc/interface.rst,gds)
	@grep -v '^gds:' $(handoff_checks)/gds.log > $@

$(handoff_checks)/lef.pass: $(handoff_name).lef $(handoff_checks)/facts.txt flow/handoff_check_lef.tcl flow/handoff_ports.tcl \
  flow/handoff_break.py doc/interface.rst
	python3 flow/handoff_break.py lef-pin $< $(handoff_checks)/broken.lef $(HANDOFF_BROKEN_PORT)
	$(call handoff_reject,LEF=$(handoff_checks)/broken.lef $(OPENROAD) flow/handoff_check_lef.tcl,lef_broken,pin $(HANDOFF_BROKEN_PORT) missing)
	@rm -f $(handoff_checks)/broken.lef
	$(call handoff_run,LEF=$< $(OPENROAD) flow/handoff_check_lef.tcl,lef)
	@grep -E '^(outline|pins|supply|obstruction|PASS)' $(handoff_checks)/lef.log > $@

# The logical check must reject the netlist that still holds taps, fill and decap.
$(handoff_checks)/netlist.pass: $(handoff_name).v $(handoff_name)_physical.v $(handoff_checks)/facts.txt \
  flow/handoff_check_netlist.tcl flow/handoff_ports.tcl doc/interface.rst
	$(call handoff_reject,INPUT=$(handoff_name)_physical.v NETLIST_KIND=logical $(OPENROAD) flow/handoff_check_netlist.tcl,\
	  netlist_broken,physical_instances)
	$(call handoff_run,INPUT=$< NETLIST_KIND=logical $(OPENROAD) flow/handoff_check_netlist.tcl,netlist_logical)
	$(call handoff_run,INPUT=$(handoff_name)_physical.v NETLIST_KIND=physical $(OPENROAD) flow/handoff_check_netlist.tcl,\
	  netlist_physical)
	@grep -hE '^(note|logical|physical|PASS)' $(handoff_checks)/netlist_logical.log $(handoff_checks)/netlist_physical.log > $@

$(handoff_checks)/lib_%.pass: $(handoff_name)_%.lib $(handoff_checks)/block_%.txt flow/handoff_check_lib.tcl \
  flow/handoff_ports.tcl flow/handoff_break.py doc/interface.rst
	python3 flow/handoff_break.py lib-pin $< $(handoff_checks)/broken_$*.lib $(HANDOFF_BROKEN_PORT)
	$(call handoff_reject,LIB=$(handoff_checks)/broken_$*.lib CORNER=$* $(HANDOFF_STA) flow/handoff_check_lib.tcl,\
	  lib_$*_broken,port $(HANDOFF_BROKEN_PORT) missing)
	@rm -f $(handoff_checks)/broken_$*.lib
	$(call handoff_run,LIB=$< CORNER=$* $(HANDOFF_STA) flow/handoff_check_lib.tcl,lib_$*)
	@grep -E '^(ports|$* figure|setup|hold|clock_to_output|PASS)' $(handoff_checks)/lib_$*.log > $@

# The parasitics and the constraints are read back with the logical netlist at the setup corner.
# Their broken views are checked once, in functional mode.
handoff_timing = NETLIST=$(handoff_name).v CORNER=SS MODE=$(1) SPEF=$(2) SDC=$(3) CHECK_TAG=$(4) \
  $(HANDOFF_STA) flow/handoff_check_timing.tcl

$(handoff_checks)/timing_func.pass: $(handoff_name).v $(handoff_name)_nominal.spef $(handoff_name)_func.sdc \
  $(handoff_checks)/sdc_func_setup.txt flow/handoff_check_timing.tcl flow/handoff_break.py
	python3 flow/handoff_break.py spef-net $(handoff_name)_nominal.spef $(handoff_checks)/broken.spef
	$(call handoff_reject,$(call handoff_timing,func,$(handoff_checks)/broken.spef,$(handoff_name)_func.sdc,spef_broken),\
	  spef_broken,parasitics: .* drives a load)
	@rm -f $(handoff_checks)/broken.spef
	python3 flow/handoff_break.py sdc-commands $(handoff_name)_func.sdc $(handoff_checks)/broken.sdc \
	  '^set_input_delay .*\{$(HANDOFF_BROKEN_PORT)\}'
	$(call handoff_reject,$(call handoff_timing,func,$(handoff_name)_nominal.spef,$(handoff_checks)/broken.sdc,sdc_broken),\
	  sdc_broken,constraints: check_setup differs)
	@rm -f $(handoff_checks)/broken.sdc
	$(call handoff_run,$(call handoff_timing,func,$(handoff_name)_nominal.spef,$(handoff_name)_func.sdc,func_SS),timing_func)
	@grep -E '^(parasitics|func|PASS)' $(handoff_checks)/timing_func.log > $@

$(handoff_checks)/timing_shift.pass: $(handoff_name).v $(handoff_name)_nominal.spef $(handoff_name)_shift.sdc \
  $(handoff_checks)/sdc_shift_setup.txt flow/handoff_check_timing.tcl
	$(call handoff_run,$(call handoff_timing,shift,$(handoff_name)_nominal.spef,$(handoff_name)_shift.sdc,shift_SS),timing_shift)
	@grep -E '^(parasitics|shift|PASS)' $(handoff_checks)/timing_shift.log > $@
