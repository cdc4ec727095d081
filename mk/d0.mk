# D0: C0 closed with the core clock at 1.25 GHz, on B0's sources with D0's register stages
#
#   make d0-sources    rtl/ and tb/ copied to build/fre_d0 with A1's and B0's patches and d0/rtl.patch,
#                      and the constraints at D0's period
#   make d0-function   sign-off's lock, design and bench checks of D0's RTL
#   make d0-ci         the lock and design checks that CI runs
#   make d0-place      any stage or check of the flow, run on D0's copy into build/fre_d0
#   make d0-signoff    D0 from a clean checkout: final database, own checks, sign-off and hand-off views

D0_DIR := build/fre_d0
D0_RTL_PATCH := d0/rtl.patch
D0_PATCH := patch -d $(D0_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-
include d0/flow.mk
D0_RTL_FILES := $(addprefix $(D0_DIR)/rtl/,$(notdir $(RTL_FILES)))

# D0's RTL is the design under test of the lockstep run once its patch exists.
ifneq ($(wildcard $(D0_RTL_PATCH)),)
LOCKSTEP_TEST_FILES := $(D0_RTL_FILES)
endif

.PHONY: d0-sources d0-function d0-ci d0-synth

d0-sources: $(D0_DIR)/rtl.patched $(D0_DIR)/tb.patched $(D0_DIR)/constraints/fre_func.sdc \
  $(D0_DIR)/constraints/fre_shift.sdc

$(D0_DIR)/rtl.patched: $(wildcard rtl/*) $(A1_RTL_PATCH) b0/rtl.patch $(wildcard $(D0_RTL_PATCH))
	rm -rf $(D0_DIR)/rtl
	mkdir -p $(D0_DIR)
	cp -r rtl $(D0_DIR)/rtl
	$(D0_PATCH) -i $(abspath $(A1_RTL_PATCH)) < /dev/null
	$(D0_PATCH) -i $(abspath b0/rtl.patch) < /dev/null
	$(if $(wildcard $(D0_RTL_PATCH)),$(D0_PATCH) -i $(abspath $(D0_RTL_PATCH)) < /dev/null)
	touch $@

$(D0_RTL_FILES): $(D0_DIR)/rtl.patched ;

# D0 runs the released bench with A1's cases, unchanged, at its own period.
$(D0_DIR)/tb.patched: $(wildcard tb/*) $(wildcard $(A1_TB_PATCH))
	rm -rf $(D0_DIR)/tb
	mkdir -p $(D0_DIR)
	cp -r tb $(D0_DIR)/tb
	$(if $(wildcard $(A1_TB_PATCH)),$(D0_PATCH) -i $(abspath $(A1_TB_PATCH)) < /dev/null)
	touch $@

# The constraints are the released ones with the core period and every bound of one core period
# at 800 ps. The count of lines changed is checked, so that a new line at the old period is not
# left behind unnoticed.
$(D0_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@found=$$(grep -c '888\.9' $<); \
	  sed 's/\b888\.9\b/$(D0_PERIOD_PS)/g' $< > $@; \
	  if [ $$found -eq 0 ] || grep -q '888\.9' $@; then echo "$<: the core period was not replaced"; rm -f $@; exit 1; fi; \
	  echo "$@: $$found lines at $(D0_PERIOD_PS) ps"

d0-function: d0-sources
	signoff run signoff/fre_d0.toml --only lock,design,bench --out build/signoff/d0_function

d0-ci: d0-sources
	signoff run signoff/fre_d0.toml --only lock,design --out build/signoff/ci_d0

# flow stages and checks of D0, by B0's flow with C0's outline, at D0's clock and constraints
D0_THREADS := 8
D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0_DIR) THREADS=$(D0_THREADS) DESIGN_JSON=d0/design.json \
  SIGNOFF_CONFIG=signoff/fre_d0.toml POWER_TB=$(D0_DIR)/tb/fre_power_tb.sv CLOCK_LONG_LEAF=split HOLD_TOUCH_UP=1 \
  CLOCK_PS=$(D0_PERIOD_PS) SDC_DIR=$(D0_CONSTRAINTS) $(D0_SETTINGS)

D0_FLOW_TARGETS := $(B0_TARGETS)
.PHONY: $(addprefix d0-,$(D0_FLOW_TARGETS))

$(addprefix d0-,$(D0_FLOW_TARGETS)): d0-%: d0-sources
	$(D0_MAKE) $*

PICTURE_D0_DB ?= $(D0_DIR)/final/fre_final.odb
.PHONY: d0-floorplan-picture d0-signoff
d0-floorplan-picture:
	@test -s $(PICTURE_D0_DB) || $(MAKE) --no-print-directory d0-final
	$(call floorplan_picture,$(PICTURE_D0_DB),Sorell-FRE D0 final database of run $(PICTURE_RUN),$(PICTURE_RUN)_d0_floorplan.png)

# D0's whole build and sign-off, in the order of C0's, with the lockstep run and the unit proofs
D0_OWN_CHECKS := repair clock-rules clock-rules-case sram-gates edge-fill check spares-final scan-shift-final shift-clocks-final targets xcheck \
  idle-power gates gates-cases formal formal-cases lockstep lockstep-cases
d0-signoff:
	@mkdir -p build; rm -f build/d0_failed.txt
	@$(MAKE) --no-print-directory d0-final || echo "final" >> build/d0_failed.txt
	-@for target in $(D0_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory d0-$$target || echo "d0-$$target" >> build/d0_failed.txt; \
	  done
	-$(MAKE) --no-print-directory d0-floorplan-picture PICTURE_RUN=signoff || echo "d0-floorplan-picture" >> build/d0_failed.txt
	-signoff run -j $(D0_THREADS) signoff/fre_d0.toml --out build/signoff/fre_d0 || echo "signoff-fre_d0" >> build/d0_failed.txt
	-$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=fre_d0 || echo "handoff-fre_d0" >> build/d0_failed.txt
	@if [ -s build/d0_failed.txt ]; then echo "failed: $$(tr '\n' ' ' < build/d0_failed.txt)"; exit 1; fi
