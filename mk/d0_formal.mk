# D0 unit proofs: B0's unit against a renamed copy of the unit under test, in SymbiYosys
#
#   make d0-formal         every proof of D0_FORMAL_PROOFS, each task must pass
#   make d0-formal-cases   the bad copies of tests/cases/d0_proof_*.patch, each must give a counterexample

D0_DIR ?= build/fre_d0
D0_RTL_PATCH ?= d0/rtl.patch
D0_FORMAL_DIR ?= $(D0_DIR)/proofs
D0_FORMAL_SBY := D0_FORMAL_DIR=$(abspath $(D0_FORMAL_DIR)) sby -f -j 4
D0_FORMAL_PATCH := patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-
D0_FORMAL_REFERENCE := $(D0_FORMAL_DIR)/b0
D0_FORMAL_REFERENCE_FILES := $(addprefix $(D0_FORMAL_REFERENCE)/rtl/,$(notdir $(RTL_FILES)))

# The RTL under test is D0's once its patch exists, and B0's own before. D0_FORMAL_STAGES tells the
# miters which port lists to take (d0 defines D0_UNDER_TEST), and follows the files unless it is set.
ifneq ($(wildcard $(D0_RTL_PATCH)),)
D0_FORMAL_TEST_FILES ?= $(D0_RTL_FILES)
else
D0_FORMAL_TEST_FILES ?= $(D0_FORMAL_REFERENCE_FILES)
endif
D0_FORMAL_STAGES ?= $(if $(filter $(D0_RTL_FILES),$(D0_FORMAL_TEST_FILES)),d0,b0)
D0_FORMAL_DEFINE = $(if $(filter d0,$(D0_FORMAL_STAGES)),-D D0_UNDER_TEST,// B0 register stages)

# proof: sby tasks that must pass
D0_FORMAL_PROOFS := ingress export regs salt filter merge peel
D0_FORMAL_TASKS_ingress := prove
D0_FORMAL_TASKS_export := prove reach
D0_FORMAL_TASKS_regs := prove reach
D0_FORMAL_TASKS_salt := filter table_0 table_1 table_2 reach
D0_FORMAL_TASKS_filter := prove reach
D0_FORMAL_TASKS_merge := pipeline decode key count packets bytes cell code outputs reach
D0_FORMAL_TASKS_peel := prove reach

# case: the proof that must reject it, and its task there. Each case has a patch for D0's RTL and one
# for B0's (_b0), so that the harness is seen to reject a bad copy with B0 under test as well.
D0_FORMAL_CASE_SUFFIX = $(if $(filter b0,$(D0_FORMAL_STAGES)),_b0)
D0_FORMAL_CASES := ingress_busy export_full_guard regs_carry salt_gated_copy salt_word_load filter_key_late \
  merge_read_late peel_removal_short
D0_FORMAL_CASE_ingress_busy := ingress busy
D0_FORMAL_CASE_export_full_guard := export full_guard
D0_FORMAL_CASE_regs_carry := regs carry
D0_FORMAL_CASE_salt_gated_copy := salt gated_copy
D0_FORMAL_CASE_salt_word_load := salt word_load
D0_FORMAL_CASE_filter_key_late := filter key_late
D0_FORMAL_CASE_merge_read_late := merge read_late
D0_FORMAL_CASE_peel_removal_short := peel removal_short

# D0's own copies of B0's gate, encoder and register proofs. They name D0's registers, so they run
# only with D0 under test, on the files under test as they are. B0's own run in mk/b0_formal.mk. The
# lanes and top proofs, and their cases, hold D0's raw hash branch and top registers against B0 and run
# with D0 under test only.
ifeq ($(D0_FORMAL_STAGES),d0)
D0_FORMAL_PROOFS += gates encoder regs_mutant lanes top
D0_FORMAL_TASKS_gates := prove reach
D0_FORMAL_TASKS_encoder := prove
D0_FORMAL_TASKS_regs_mutant := $(addprefix words_,$(FORMAL_SLICES)) reach
D0_FORMAL_TASKS_lanes := pipeline decode key fix linear regroup restore select raw_0 raw_1 raw_2 hash_0 hash_1 hash_2 \
  outputs reach
D0_FORMAL_TASKS_top := fact_z fact_w fact_t fact_s fact_e fact_r fact_take registers
D0_FORMAL_CASES += gates_peel_term gates_late_enable gates_gate_open gates_scan_ignored encoder_drop_merge \
  regs_mutant_late lanes_other_syndrome lanes_fix_row top_gate_reset_late
D0_FORMAL_CASE_gates_peel_term := gates peel_term
D0_FORMAL_CASE_gates_late_enable := gates late_enable
D0_FORMAL_CASE_gates_gate_open := gates gate_open
D0_FORMAL_CASE_gates_scan_ignored := gates scan_ignored
D0_FORMAL_CASE_PATCH_gates_late_enable := tests/cases/d0_rtl_late_enable.patch
D0_FORMAL_CASE_PATCH_gates_gate_open := tests/cases/d0_rtl_gate_open.patch
D0_FORMAL_CASE_PATCH_gates_scan_ignored := tests/cases/d0_rtl_scan_ignored.patch
D0_FORMAL_CASE_encoder_drop_merge := encoder drop_merge
D0_FORMAL_CASE_regs_mutant_late := regs_mutant late
D0_FORMAL_CASE_lanes_other_syndrome := lanes other_syndrome
D0_FORMAL_CASE_lanes_fix_row := lanes fix_row
D0_FORMAL_CASE_top_gate_reset_late := top gate_reset_late
D0_FORMAL_MUTANTS := $(D0_FORMAL_DIR)/mutants/d0_salt_data_inverted/fre_regs_mutant.sv
endif

# fre_regs of the files under test with a salt data mutant of formal/mutate.py
$(D0_FORMAL_DIR)/mutants/%/fre_regs_mutant.sv: $(D0_FORMAL_DIR)/main/renamed.stamp formal/mutate.py
	@mkdir -p $(@D)
	python3 formal/mutate.py $* $(D0_FORMAL_DIR)/main/rtl/fre_regs.sv $@

.PHONY: d0-formal d0-formal-cases

# B0's RTL, made as mk/b0.mk makes it, in a copy of the proofs' own
$(D0_FORMAL_REFERENCE)/sources.patched: $(wildcard rtl/*) $(A1_RTL_PATCH) b0/rtl.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)
	$(D0_FORMAL_PATCH) -d $(@D) -i $(abspath $(A1_RTL_PATCH)) < /dev/null
	$(D0_FORMAL_PATCH) -d $(@D) -i $(abspath b0/rtl.patch) < /dev/null
	touch $@

$(D0_FORMAL_REFERENCE_FILES): $(D0_FORMAL_REFERENCE)/sources.patched ;

# The files under test and their stages are settings, so their names and contents are stamped.
$(D0_FORMAL_DIR)/main/test_files.sha: $(D0_FORMAL_TEST_FILES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(D0_FORMAL_TEST_FILES); echo '$(D0_FORMAL_TEST_FILES) $(D0_FORMAL_STAGES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): files under test changed"; fi

# renamed(folder): the copy in folder/rtl renamed into folder/renamed, with the miters' define
define d0_formal_renamed
	rm -rf $(1)/renamed
	python3 d0/lockstep_rename.py --out $(1)/renamed $(1)/rtl/*.sv
	echo '$(D0_FORMAL_DEFINE)' > $(1)/renamed/stages.f
endef

$(D0_FORMAL_DIR)/main/renamed.stamp: $(D0_FORMAL_DIR)/main/test_files.sha d0/lockstep_rename.py
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(D0_FORMAL_TEST_FILES) $(@D)/rtl
	$(call d0_formal_renamed,$(@D))
	@echo "$(@D): $(D0_FORMAL_STAGES) stages under test"
	touch $@

# Each bad copy is the RTL under test with its case's patch, tests/cases/d0_proof_<case>.patch unless
# D0_FORMAL_CASE_PATCH_<case> names one of the bench's bad copies.
d0_formal_case_patch = $(or $(D0_FORMAL_CASE_PATCH_$(1)),tests/cases/d0_proof_$(1)$(D0_FORMAL_CASE_SUFFIX).patch)

define d0_formal_case
$(D0_FORMAL_DIR)/cases/$(1)/renamed.stamp: $(D0_FORMAL_DIR)/main/test_files.sha \
  $(call d0_formal_case_patch,$(1)) d0/lockstep_rename.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/rtl
	cp $(D0_FORMAL_TEST_FILES) $$(@D)/rtl
	$(D0_FORMAL_PATCH) -d $$(@D) -i $$(abspath $(call d0_formal_case_patch,$(1))) < /dev/null
	$$(call d0_formal_renamed,$$(@D))
	touch $$@
endef

$(foreach case,$(D0_FORMAL_CASES),$(eval $(call d0_formal_case,$(case))))

# Every task must pass. A proof that fails, stays undecided at its depth, times out (300 s) or
# misses a cover makes sby fail, and the count of passes is checked as well.
d0-formal: $(D0_FORMAL_REFERENCE)/sources.patched $(D0_FORMAL_DIR)/main/renamed.stamp $(D0_FORMAL_MUTANTS)
	@mkdir -p $(D0_FORMAL_DIR)/runs
	@start=$$(date +%s); failed=0; \
	  prove() { \
	    log=$(D0_FORMAL_DIR)/runs/$$1.log; proof_start=$$(date +%s); \
	    $(D0_FORMAL_SBY) --prefix $(D0_FORMAL_DIR)/runs/$$1 formal/d0_$$1.sby $$2 > $$log 2>&1 || true; \
	    passed=$$(grep -c 'DONE (PASS, rc=0)' $$log || true); expected=$$(echo $$2 | wc -w); \
	    if [ "$$passed" -eq "$$expected" ]; then \
	      echo "d0-formal $$1: $$passed of $$expected tasks passed in $$(( $$(date +%s) - proof_start )) s"; \
	    else \
	      grep -E 'summary: (engine|failed|counterexample)|DONE|ERROR' $$log || true; \
	      echo "d0-formal $$1: $$passed of $$expected tasks passed, log $$log"; failed=$$((failed + 1)); \
	    fi; \
	  }; \
	  $(foreach proof,$(D0_FORMAL_PROOFS),prove $(proof) "$(D0_FORMAL_TASKS_$(proof))";) \
	  [ $$failed -eq 0 ] || { echo "d0-formal: $$failed of $(words $(D0_FORMAL_PROOFS)) proofs failed"; exit 1; }; \
	  echo "d0-formal: $(words $(D0_FORMAL_PROOFS)) proofs passed on $(D0_FORMAL_STAGES) stages in $$(( $$(date +%s) - start )) s" \
	    | tee $(D0_FORMAL_DIR)/runs/d0_formal.runtime

# A case is rejected when its task ends with a counterexample from the first reset on, not one
# from the induction step alone.
d0-formal-cases: $(D0_FORMAL_REFERENCE)/sources.patched \
  $(addprefix $(D0_FORMAL_DIR)/cases/,$(addsuffix /renamed.stamp,$(D0_FORMAL_CASES)))
	@mkdir -p $(D0_FORMAL_DIR)/runs
	@failed=0; \
	  reject() { \
	    log=$(D0_FORMAL_DIR)/runs/case_$$1.log; \
	    $(D0_FORMAL_SBY) --prefix $(D0_FORMAL_DIR)/runs/$$2 formal/d0_$$2.sby $$3 > $$log 2>&1 || true; \
	    if grep -q 'DONE (FAIL, rc=0)' $$log && grep -q "_$$3\] summary: *counterexample trace:" $$log; then \
	      echo "d0-formal rejects $$4: $$(grep -m1 'summary: *failed assertion' $$log | sed 's/.*summary: *//')"; \
	    else \
	      grep -E 'summary: (engine|failed|counterexample)|DONE|ERROR' $$log || true; \
	      echo "d0-formal does not reject $$4, log $$log"; failed=$$((failed + 1)); \
	    fi; \
	  }; \
	  $(foreach case,$(D0_FORMAL_CASES),reject $(case) $(D0_FORMAL_CASE_$(case)) $(call d0_formal_case_patch,$(case));) \
	  [ $$failed -eq 0 ] || { echo "d0-formal-cases: $$failed of $(words $(D0_FORMAL_CASES)) cases not rejected"; exit 1; }; \
	  echo "d0-formal-cases: $(words $(D0_FORMAL_CASES)) cases rejected on $(D0_FORMAL_STAGES) stages"
