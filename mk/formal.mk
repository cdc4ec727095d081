# Equivalence proofs of the salt data mutant of fre_regs, of two encoder mutants and of the transfer
# register mutants, and the cases that they must reject

FORMAL_DIR ?= build/formal
FORMAL_SBY := sby -f -j 4
FORMAL_SLICES := 0 1 2 3 4 5 6 7 8 9
FORMAL_REGS_TASKS := $(addprefix words_,$(FORMAL_SLICES)) reach
FORMAL_HANDSHAKE_TASKS := prove reach
FORMAL_ENCODER_TASKS := prove

# sby takes the mutated copies from here, see formal/regs.sby
export FORMAL_DIR

.PHONY: formal formal-cases formal-valid-reset

$(FORMAL_DIR)/%/fre_regs_mutant.sv: rtl/fre_regs.sv formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $* rtl/fre_regs.sv $@

# Every task must pass. An undecided proof, a timeout or an unreached cover makes sby fail.
formal: formal-cases formal-valid-reset $(FORMAL_DIR)/salt_data_inverted/fre_regs_mutant.sv
	@start=$$(date +%s); \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/handshake formal/handshake.sby $(FORMAL_HANDSHAKE_TASKS) > $(FORMAL_DIR)/handshake.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/handshake.log; exit 1; }; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/regs formal/regs.sby $(FORMAL_REGS_TASKS) > $(FORMAL_DIR)/regs.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/regs.log; exit 1; }; \
	  $(FORMAL_SBY) --prefix $(FORMAL_DIR)/encoder formal/encoder.sby $(FORMAL_ENCODER_TASKS) > $(FORMAL_DIR)/encoder.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/encoder.log; exit 1; }; \
	  passed=$$(cat $(FORMAL_DIR)/handshake.log $(FORMAL_DIR)/regs.log $(FORMAL_DIR)/encoder.log | grep -c 'DONE (PASS'); \
	  expected=$(words $(FORMAL_HANDSHAKE_TASKS) $(FORMAL_REGS_TASKS) $(FORMAL_ENCODER_TASKS)); \
	  [ "$$passed" -eq "$$expected" ] || { echo "formal: $$passed of $$expected tasks passed"; exit 1; }; \
	  echo "formal: $$passed of $$expected tasks passed in $$(( $$(date +%s) - start )) s" | tee $(FORMAL_DIR)/formal.runtime

# A mutant that loads the salt data a cycle late, and a ring clock as fast as the core clock, must
# each give a counterexample.
formal-cases: $(FORMAL_DIR)/salt_data_late/fre_regs_mutant.sv
	@$(FORMAL_SBY) --prefix $(FORMAL_DIR)/regs formal/regs.sby late > $(FORMAL_DIR)/late.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/late.log; echo "formal: the late salt data mutant was not rejected"; exit 1; }
	@grep -q 'counterexample trace \[basecase\]' $(FORMAL_DIR)/late.log \
	  || { echo "formal: no base case counterexample for the late salt data mutant"; exit 1; }
	@echo "formal rejects mutant salt_data_late: $$(grep -m1 'failed assertion' $(FORMAL_DIR)/late.log | sed 's/.*summary: *//')"
	@$(FORMAL_SBY) --prefix $(FORMAL_DIR)/handshake formal/handshake.sby fast_ring > $(FORMAL_DIR)/fast_ring.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/fast_ring.log; echo "formal: the fast ring clock case was not rejected"; exit 1; }
	@grep -q 'counterexample trace:' $(FORMAL_DIR)/fast_ring.log \
	  || { echo "formal: no counterexample for the fast ring clock"; exit 1; }
	@echo "formal rejects a ring clock as fast as the core clock: $$(grep -m1 'failed assertion' $(FORMAL_DIR)/fast_ring.log | sed 's/.*summary: *//')"
	@$(FORMAL_SBY) --prefix $(FORMAL_DIR)/handshake formal/handshake.sby data_any_edge > $(FORMAL_DIR)/data_any_edge.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/data_any_edge.log; echo "formal: the transfer data loaded at any ring edge was not rejected"; exit 1; }
	@grep -q 'counterexample trace:' $(FORMAL_DIR)/data_any_edge.log \
	  || { echo "formal: no counterexample for the transfer data loaded at any ring edge"; exit 1; }
	@echo "formal rejects the transfer data loaded at any ring edge: $$(grep -m1 'failed assertion' $(FORMAL_DIR)/data_any_edge.log | sed 's/.*summary: *//')"
	@$(FORMAL_SBY) --prefix $(FORMAL_DIR)/encoder formal/encoder.sby drop_merge short_reset short_reset_merge > $(FORMAL_DIR)/encoder_cases.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/encoder_cases.log; echo "formal: an encoder case was not rejected"; exit 1; }
	@[ "$$(grep -c 'summary: *counterexample trace:' $(FORMAL_DIR)/encoder_cases.log)" -eq 3 ] \
	  || { echo "formal: no counterexample for each encoder case"; exit 1; }
	@echo "formal rejects encoder_active without the merge units and a one-edge core reset for either valid copy: $$(grep 'failed assertion' $(FORMAL_DIR)/encoder_cases.log | sed 's/.*summary: *//' | tr '\n' ' ')"

# The I0 valid and the I1 valid of merge unit 2 do not reach the next state while the core reset is
# high, and each does while it is low. The script fails unless all three hold.
formal-valid-reset:
	@mkdir -p $(FORMAL_DIR)
	@yosys -q -l $(FORMAL_DIR)/valid_reset.log formal/valid_reset.ys > /dev/null 2>&1 \
	  || { grep -E 'SAT proof|ERROR' $(FORMAL_DIR)/valid_reset.log; echo "formal: the valid reset proof failed"; exit 1; }
	@[ "$$(grep -c 'no model found: SUCCESS' $(FORMAL_DIR)/valid_reset.log)" -eq 1 ] && [ "$$(grep -c 'model found: FAIL' $(FORMAL_DIR)/valid_reset.log)" -eq 2 ] \
	  || { echo "formal: the valid reset proof did not both pass under reset and fail without it"; exit 1; }
	@echo "formal: the I0 and merge unit 2 I1 valids reach no next state under the core reset, and each does without it"
