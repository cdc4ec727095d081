# Slew and capacitance repair on the routed database, between the timing ECO and the final stage

# Nets over a limit are repaired to REPAIR_MARGIN percent under it. Clock sinks over
# CLOCK_SLEW_TARGET ps at TT (sign-off's limit is 60 ps) move to a leaf of the same parent within
# SWAP_DISTANCE um, or have their leaf routed again (CLOCK_LONG_LEAF reroute) or get a leaf buffer
# of their own beside them (split).
REPAIR_MARGIN := 20
CLOCK_SLEW_LIMIT := 60
CLOCK_SLEW_TARGET := 58
SWAP_DISTANCE := 5
# A0 and A1 were released with their long leaves routed again, and keep that.
CLOCK_LONG_LEAF := reroute
# The repair route takes the clock nets' non-default rules off (off), or keeps them on with the
# layer's own spacing below the clock layers (on). The released revisions were routed with off.
CLOCK_RULE_ROUTE := off
# A split of SRAM port gate clocks aims inside this advance window (ps) at SS and FF where it is set,
# and keeps the arrival of the gates at SS where it is empty, as the released revisions do.
SRAM_SPLIT_WINDOW :=
REPAIR_VARS := REPAIR_MARGIN CLOCK_SLEW_TARGET SWAP_DISTANCE CLOCK_LONG_LEAF CTS_DELAY_STEP CTS_ROOT_BUFFER RCX_RULES DONT_USE FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 CLOCK_RULE_ROUTE \
  SRAM_SPLIT_WINDOW
REPAIR_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,timing_$(mode)_$(corner).txt))

.PHONY: repair clock-rules clock-rules-case

repair: $(BUILD)/repair/repair_summary.txt

$(BUILD)/repair/inputs.sha: $(BUILD)/eco/fre_eco.odb FORCE
	$(call stamp,$< $(BUILD)/eco/eco_swaps.txt flow/load.tcl flow/eco_repair.tcl flow/eco_repair_extract.tcl flow/eco_repair_clocks.tcl flow/clock_procs.tcl $(SDC_DIR)/fre_func.sdc,$(REPAIR_VARS))

# The routed database is extracted in a session of its own, and the repair reads the SPEF.
$(BUILD)/repair/before/fre_eco.spef: $(BUILD)/repair/inputs.sha
	$(call run,INPUT=$(BUILD)/eco/fre_eco.odb SPEF=$@ $(OPENROAD) flow/eco_repair_extract.tcl,extract)
	@sed 's/^/before: /' $(@D)/fre_eco.electrical.txt

# clock sinks over the target at TT, and what the repair does with each
$(BUILD)/repair/before/clock_actions.list: $(BUILD)/repair/before/fre_eco.spef
	$(call run,INPUT=$(BUILD)/eco/fre_eco.odb SPEF=$< TT_LIBS="$(TT_LIBS)" CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
	  SWAP_DISTANCE=$(SWAP_DISTANCE) CLOCK_LONG_LEAF=$(CLOCK_LONG_LEAF) CLOCK_ACTIONS=$@ $(OPENROAD) flow/eco_repair_clocks.tcl,clocks)
	@sed 's/^/before: /' $(@D)/clock_actions.txt

# The repair's incremental route takes as much memory as a whole route, so it takes its turn too.
$(BUILD)/repair/fre_repair.odb: $(BUILD)/repair/before/fre_eco.spef $(BUILD)/repair/before/clock_actions.list
	$(call run,$(ROUTE_TURN) STAGE_DIR=$(@D) INPUT=$(BUILD)/eco/fre_eco.odb SPEF=$< REPAIR_MARGIN=$(REPAIR_MARGIN) \
	  CLOCK_ACTIONS=$(BUILD)/repair/before/clock_actions.list ECO_SWAPS=$(BUILD)/eco/eco_swaps.txt \
	  CLOCK_RULE_ROUTE=$(CLOCK_RULE_ROUTE) SRAM_SPLIT_WINDOW="$(SRAM_SPLIT_WINDOW)" $(OPENROAD) flow/eco_repair.tcl,repair)
	@grep -E '^(before|changed|after)' $(@D)/repair.txt

# clock nets against their non-default rule, after the first route and after the repair route
clock-rules: $(BUILD)/route/fre_route.odb $(BUILD)/repair/fre_repair.odb
	@mkdir -p $(BUILD)/clock_rules
	@status=0; for stage in route repair; do \
	    rm -f $(BUILD)/clock_rules/$$stage.txt; \
	    INPUT=$(BUILD)/$$stage/fre_$$stage.odb OUT=$(BUILD)/clock_rules/$$stage.txt $(OPENROAD) flow/clock_rules.tcl \
	      > $(BUILD)/clock_rules/$$stage.log 2>&1 || status=1; \
	    if [ -s $(BUILD)/clock_rules/$$stage.txt ]; then sed -n "s/^clock rules/$$stage: clock rules/p" $(BUILD)/clock_rules/$$stage.txt; \
	    else tail -5 $(BUILD)/clock_rules/$$stage.log; fi; \
	  done; exit $$status

# The check must fail on the repair database with the rule taken off one SRAM branch net.
clock-rules-case: $(BUILD)/repair/fre_repair.odb
	@mkdir -p $(BUILD)/clock_rules/case
	@INPUT=$< OUTPUT=$(BUILD)/clock_rules/case/rule_removed.odb $(OPENROAD) tests/cases/clock_rule_removed.tcl \
	  > $(BUILD)/clock_rules/case/remove.log 2>&1 || { tail -5 $(BUILD)/clock_rules/case/remove.log; exit 1; }
	@grep '^rule taken off' $(BUILD)/clock_rules/case/remove.log
	@if INPUT=$(BUILD)/clock_rules/case/rule_removed.odb OUT=$(BUILD)/clock_rules/case/rule_removed.txt \
	    $(OPENROAD) flow/clock_rules.tcl > $(BUILD)/clock_rules/case/rule_removed.log 2>&1; then \
	  echo "clock rules passed a database with an SRAM branch net stripped of its rule"; exit 1; fi
	@grep -q 'nets of the SRAM branch carry no non-default rule' $(BUILD)/clock_rules/case/rule_removed.log || \
	  { tail -5 $(BUILD)/clock_rules/case/rule_removed.log; echo "clock rules failed for another reason"; exit 1; }
	@grep '^clock rules: .* without a rule' $(BUILD)/clock_rules/case/rule_removed.txt
	@rm -f $(BUILD)/clock_rules/case/rule_removed.odb
	@echo "clock-rules-case: the stripped database is rejected"

$(BUILD)/repair/after/fre_repair.spef: $(BUILD)/repair/fre_repair.odb flow/eco_repair_extract.tcl
	$(call run,INPUT=$< SPEF=$@ $(OPENROAD) flow/eco_repair_extract.tcl,extract)

# after the repair, every clock sink against the limit itself
$(BUILD)/repair/after/clock_actions.list: $(BUILD)/repair/after/fre_repair.spef flow/eco_repair_clocks.tcl
	$(call run,INPUT=$(BUILD)/repair/fre_repair.odb SPEF=$< TT_LIBS="$(TT_LIBS)" CLOCK_SLEW_TARGET=$(CLOCK_SLEW_LIMIT) \
	  SWAP_DISTANCE=$(SWAP_DISTANCE) CLOCK_LONG_LEAF=$(CLOCK_LONG_LEAF) CLOCK_ACTIONS=$@ $(OPENROAD) flow/eco_repair_clocks.tcl,clocks)

$(BUILD)/repair/before/timing_%.txt: $(BUILD)/repair/before/fre_eco.spef flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/eco/fre_eco.odb SPEF=$< MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/corner_timing.tcl,timing_$*)

$(BUILD)/repair/after/timing_%.txt: $(BUILD)/repair/after/fre_repair.spef flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/repair/fre_repair.odb SPEF=$< MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/corner_timing.tcl,timing_$*)

# hold touch-up
# A repair that moves clock sinks can take a few ps of hold from paths near them. Paths under
# ECO_HOLD_MARGIN at FF then take slower twins, chosen on the repair's extraction. With no swap, or
# with HOLD_TOUCH_UP off, the repaired database is taken as it is. A0 and A1 were released without
# the touch-up and keep that.
HOLD_TOUCH_UP := 0
# the plan's window for the SRAM clock advance, lower edge
SRAM_ADVANCE_MIN := 50

$(BUILD)/hold/inputs.sha: $(BUILD)/repair/fre_repair.odb $(BUILD)/repair/after/fre_repair.spef FORCE
	$(call stamp,$< $(BUILD)/repair/after/fre_repair.spef flow/load.tcl flow/eco_hold.tcl flow/eco_apply.tcl \
	  flow/clock_procs.tcl $(SDC_DIR)/fre_func.sdc,HOLD_TOUCH_UP SRAM_ADVANCE_MIN ECO_ROUNDS ECO_MARGIN ECO_HOLD_MARGIN \
	  SCAN_CORE_CHAINS)

$(BUILD)/hold/fre_hold.odb: $(BUILD)/hold/inputs.sha
	@rm -f $(@D)/eco_hold_swaps.txt
	$(if $(filter 1,$(HOLD_TOUCH_UP)),$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/repair/fre_repair.odb \
	  SPEF=$(BUILD)/repair/after/fre_repair.spef SRAM_ADVANCE_MIN=$(SRAM_ADVANCE_MIN) $(OPENROAD) flow/eco_hold.tcl,eco_hold))
	$(if $(filter 1,$(HOLD_TOUCH_UP)),@grep -E '^(before|after|round [0-9]+: [0-9])' $(@D)/eco_hold.txt)
	@if [ -s $(@D)/eco_hold_swaps.txt ]; then \
	    STAGE_DIR=$(@D) INPUT=$(BUILD)/repair/fre_repair.odb SWAPS=$(@D)/eco_hold_swaps.txt \
	      $(OPENROAD) flow/eco_apply.tcl > $(@D)/eco_apply.log 2>&1 || { tail -30 $(@D)/eco_apply.log; exit 1; }; \
	    mv $(@D)/fre_eco.odb $@; tail -1 $(@D)/eco_apply.log; \
	  else cp $(BUILD)/repair/fre_repair.odb $@; echo "hold: no swap, the repaired database is kept"; fi

$(BUILD)/hold/fre_hold.spef: $(BUILD)/hold/fre_hold.odb flow/eco_repair_extract.tcl
	$(call run,INPUT=$< SPEF=$@ $(OPENROAD) flow/eco_repair_extract.tcl,extract)

$(BUILD)/hold/timing_%.txt: $(BUILD)/hold/fre_hold.spef flow/corner_timing.tcl $(SDC_DIR)/fre_func.sdc $(SDC_DIR)/fre_shift.sdc
	$(call run,STAGE_DIR=$(@D) INPUT=$(BUILD)/hold/fre_hold.odb SPEF=$< MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/corner_timing.tcl,timing_$*)

# Before the repair and after the hold touch-up, side by side. The stage fails where a pin is still
# over a limit, where a slack that met now misses, or where one that missed misses by more.
$(BUILD)/repair/repair_summary.txt: $(BUILD)/repair/before/fre_eco.spef $(BUILD)/hold/fre_hold.spef \
  $(BUILD)/repair/before/clock_actions.list $(BUILD)/repair/after/clock_actions.list \
  $(addprefix $(BUILD)/repair/before/,$(REPAIR_TIMING)) $(addprefix $(BUILD)/hold/,$(REPAIR_TIMING))
	@{ paste -d' ' $(BUILD)/repair/before/fre_eco.electrical.txt $(BUILD)/hold/fre_hold.electrical.txt \
	  | awk '{ printf "%-6s slew pins %4d to %4d, capacitance pins %4d to %4d\n", $$1, $$3, $$8, $$5, $$10 }'; \
	  for name in $(REPAIR_TIMING); do \
	    paste -d' ' <(grep -E '^(setup|hold)' $(BUILD)/repair/before/$$name) <(grep -E '^(setup|hold)' $(BUILD)/hold/$$name) \
	    | awk -v case=$$(basename $$name .txt | sed 's/^timing_//') '{ printf "%-10s %-5s WNS %8.1f to %8.1f ps\n", case, $$1, $$4, $$17 }'; \
	  done; \
	  printf 'TT     clock sinks over %s ps %4d to %4d\n' $(CLOCK_SLEW_LIMIT) \
	    $$(awk -v l=$(CLOCK_SLEW_LIMIT) '$$2 + 0 > l' $(BUILD)/repair/before/clock_actions.txt | wc -l) \
	    $$(awk -v l=$(CLOCK_SLEW_LIMIT) '$$2 + 0 > l' $(BUILD)/repair/after/clock_actions.txt | wc -l); } > $@.new
	@cat $@.new
	@awk '$$2 == "slew" && ($$6 + $$11) > 0 { print "FAIL " $$1 " pins still over a limit"; bad = 1 } \
	  $$3 == "WNS" && $$6 < 0 && $$6 < $$4 { print "FAIL " $$1 " " $$2 " worse"; bad = 1 } \
	  $$2 == "clock" && $$9 > 0 { print "FAIL clock sinks still over the limit"; bad = 1 } END { exit bad }' $@.new
	@mv $@.new $@
