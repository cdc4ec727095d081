# A0's proofs and cases on B0's sources, and the proof of B0's SRAM port clock gates

B0_FORMAL_DIR := $(B0_DIR)/formal
B0_FORMAL_SBY := B0_DIR=$(B0_DIR) B0_FORMAL_DIR=$(B0_FORMAL_DIR) FORMAL_DIR=$(B0_FORMAL_DIR) $(FORMAL_SBY)
B0_FORMAL_GATE_TASKS := prove reach
B0_FORMAL_GATE_CASES := late_enable gate_open scan_ignored

.PHONY: b0-formal b0-formal-cases b0-formal-valid-reset

# A0's proof scripts, reading B0's RTL
$(B0_FORMAL_DIR)/sby/%.sby: formal/%.sby
	@mkdir -p $(@D)
	sed 's#^rtl/#$(B0_DIR)/rtl/#' $< > $@

# A1 adds leftover_seen_q to fre_regs, which the status word reads. The miter starts its two copies
# equal only in the registers that it lists, so B0's copy lists that one too.
$(B0_FORMAL_DIR)/src/regs_miter.sv: formal/regs_miter.sv
	@mkdir -p $(@D)
	sed '/^    u_original.leftovers_q == u_mutant.leftovers_q &&$$/a\    u_original.leftover_seen_q == u_mutant.leftover_seen_q &&' $< > $@.new
	@[ "$$(grep -c 'u_original.leftover_seen_q == u_mutant.leftover_seen_q' $@.new)" -eq 1 ] \
	  || { echo "b0-formal: leftover_seen_q not added once to the miter's register list"; exit 1; }
	@mv $@.new $@

$(B0_FORMAL_DIR)/sby/regs.sby: formal/regs.sby
	@mkdir -p $(@D)
	sed -e 's#^rtl/#$(B0_DIR)/rtl/#' -e 's#^formal/regs_miter.sv$$#$(B0_FORMAL_DIR)/src/regs_miter.sv#' $< > $@.new
	@grep -qx '$(B0_FORMAL_DIR)/src/regs_miter.sv' $@.new || { echo "b0-formal: regs.sby names no miter to replace"; exit 1; }
	@mv $@.new $@

$(B0_FORMAL_DIR)/valid_reset.ys: formal/valid_reset.ys
	@mkdir -p $(@D)
	sed 's# rtl/# $(B0_DIR)/rtl/#g' $< > $@

$(B0_FORMAL_DIR)/%/fre_regs_mutant.sv: $(B0_DIR)/rtl.patched formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $* $(B0_DIR)/rtl/fre_regs.sv $@

# copies of B0's RTL with a gate bug
$(B0_FORMAL_DIR)/%/rtl.patched: $(B0_DIR)/rtl.patched tests/cases/b0_rtl_%.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(B0_DIR)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath tests/cases/b0_rtl_$*.patch) < /dev/null
	touch $@

B0_FORMAL_SCRIPTS := $(addprefix $(B0_FORMAL_DIR)/sby/,handshake.sby regs.sby encoder.sby) $(B0_FORMAL_DIR)/src/regs_miter.sv

# Every task must pass, as in make formal, and the gate proof adds its own two.
b0-formal: b0-formal-cases b0-formal-valid-reset $(B0_DIR)/rtl.patched $(B0_FORMAL_SCRIPTS) \
  $(B0_FORMAL_DIR)/salt_data_inverted/fre_regs_mutant.sv
	@start=$$(date +%s); \
	  $(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/handshake $(B0_FORMAL_DIR)/sby/handshake.sby $(FORMAL_HANDSHAKE_TASKS) \
	    > $(B0_FORMAL_DIR)/handshake.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/handshake.log; exit 1; }; \
	  $(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/regs $(B0_FORMAL_DIR)/sby/regs.sby $(FORMAL_REGS_TASKS) \
	    > $(B0_FORMAL_DIR)/regs.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/regs.log; exit 1; }; \
	  $(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/encoder $(B0_FORMAL_DIR)/sby/encoder.sby $(FORMAL_ENCODER_TASKS) \
	    > $(B0_FORMAL_DIR)/encoder.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/encoder.log; exit 1; }; \
	  $(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/b0_gates formal/b0_gates.sby $(B0_FORMAL_GATE_TASKS) \
	    > $(B0_FORMAL_DIR)/b0_gates.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/b0_gates.log; exit 1; }; \
	  passed=$$(cat $(addprefix $(B0_FORMAL_DIR)/,handshake.log regs.log encoder.log b0_gates.log) | grep -c 'DONE (PASS'); \
	  expected=$(words $(FORMAL_HANDSHAKE_TASKS) $(FORMAL_REGS_TASKS) $(FORMAL_ENCODER_TASKS) $(B0_FORMAL_GATE_TASKS)); \
	  [ "$$passed" -eq "$$expected" ] || { echo "b0-formal: $$passed of $$expected tasks passed"; exit 1; }; \
	  echo "b0-formal: $$passed of $$expected tasks passed in $$(( $$(date +%s) - start )) s" | tee $(B0_FORMAL_DIR)/formal.runtime

# A0's cases on B0, then each gate bug, which must give a counterexample in the gate proof
b0-formal-cases: $(B0_DIR)/rtl.patched $(B0_FORMAL_SCRIPTS) $(B0_FORMAL_DIR)/salt_data_late/fre_regs_mutant.sv \
  $(addprefix $(B0_FORMAL_DIR)/,$(addsuffix /rtl.patched,$(B0_FORMAL_GATE_CASES)))
	@$(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/regs $(B0_FORMAL_DIR)/sby/regs.sby late > $(B0_FORMAL_DIR)/late.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/late.log; echo "b0-formal: the late salt data mutant was not rejected"; exit 1; }
	@grep -q 'counterexample trace \[basecase\]' $(B0_FORMAL_DIR)/late.log \
	  || { echo "b0-formal: no base case counterexample for the late salt data mutant"; exit 1; }
	@echo "b0-formal rejects mutant salt_data_late: $$(grep -m1 'failed assertion' $(B0_FORMAL_DIR)/late.log | sed 's/.*summary: *//')"
	@$(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/handshake $(B0_FORMAL_DIR)/sby/handshake.sby fast_ring data_any_edge \
	  > $(B0_FORMAL_DIR)/handshake_cases.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/handshake_cases.log; echo "b0-formal: a handshake case was not rejected"; exit 1; }
	@for task in fast_ring data_any_edge; do \
	  grep -q "handshake_$$task\] summary: *counterexample trace:" $(B0_FORMAL_DIR)/handshake_cases.log \
	    || { echo "b0-formal: no counterexample for handshake case $$task"; exit 1; }; \
	  echo "b0-formal rejects handshake case $$task: $$(grep -m1 "handshake_$$task\] summary: *failed assertion" \
	    $(B0_FORMAL_DIR)/handshake_cases.log | sed 's/.*summary: *//')"; done
	@$(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/encoder $(B0_FORMAL_DIR)/sby/encoder.sby drop_merge short_reset short_reset_merge \
	  > $(B0_FORMAL_DIR)/encoder_cases.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/encoder_cases.log; echo "b0-formal: an encoder case was not rejected"; exit 1; }
	@[ "$$(grep -c 'summary: *counterexample trace:' $(B0_FORMAL_DIR)/encoder_cases.log)" -eq 3 ] \
	  || { echo "b0-formal: no counterexample for each encoder case"; exit 1; }
	@echo "b0-formal rejects encoder cases drop_merge, short_reset and short_reset_merge: $$(grep 'failed assertion' \
	  $(B0_FORMAL_DIR)/encoder_cases.log | sed 's/.*summary: *//' | tr '\n' ' ')"
	@$(B0_FORMAL_SBY) --prefix $(B0_FORMAL_DIR)/b0_gates formal/b0_gates.sby $(B0_FORMAL_GATE_CASES) > $(B0_FORMAL_DIR)/b0_gates_cases.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(B0_FORMAL_DIR)/b0_gates_cases.log; echo "b0-formal: a gate bug was not rejected"; exit 1; }
	@for task in $(B0_FORMAL_GATE_CASES); do \
	  grep -q "b0_gates_$$task\] summary: *counterexample trace:" $(B0_FORMAL_DIR)/b0_gates_cases.log \
	    || { echo "b0-formal: no counterexample for tests/cases/b0_rtl_$$task.patch"; exit 1; }; \
	  echo "b0-formal rejects tests/cases/b0_rtl_$$task.patch: $$(grep -m1 "b0_gates_$$task\] summary: *failed assertion" \
	    $(B0_FORMAL_DIR)/b0_gates_cases.log | sed 's/.*summary: *//')"; done

# valid_reset.ys on B0's RTL, with the same three results required
b0-formal-valid-reset: $(B0_DIR)/rtl.patched $(B0_FORMAL_DIR)/valid_reset.ys
	@yosys -q -l $(B0_FORMAL_DIR)/valid_reset.log $(B0_FORMAL_DIR)/valid_reset.ys > /dev/null 2>&1 \
	  || { grep -E 'SAT proof|ERROR' $(B0_FORMAL_DIR)/valid_reset.log; echo "b0-formal: the valid reset proof failed"; exit 1; }
	@[ "$$(grep -c 'no model found: SUCCESS' $(B0_FORMAL_DIR)/valid_reset.log)" -eq 1 ] \
	  && [ "$$(grep -c 'model found: FAIL' $(B0_FORMAL_DIR)/valid_reset.log)" -eq 2 ] \
	  || { echo "b0-formal: the valid reset proof did not both pass under reset and fail without it"; exit 1; }
	@echo "b0-formal: the I0 and merge unit 2 I1 valids reach no next state under the core reset, and each does without it"
