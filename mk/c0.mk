# C0: B0's design in a compact outline, built by B0's rules on a folder, description, sign-off
# configuration and outline of its own
#
#   make c0-place     any stage or check of B0 (mk/b0.mk), run for C0 into build/fre_c0
#   make c0-signoff   C0 from a clean checkout: final database, own checks, sign-off and hand-off views

C0_DIR := build/fre_c0
# C0 is built on its own, so it takes more threads than A0 or B0 beside each other.
C0_THREADS := 10
include c0/flow.mk

C0_MAKE = $(MAKE) --no-print-directory B0_DIR=$(C0_DIR) B0_THREADS=$(C0_THREADS) B0_DESIGN_JSON=c0/design.json \
  B0_SIGNOFF=signoff/fre_c0.toml B0_SETTINGS='$(C0_SETTINGS)'

C0_TARGETS := sources $(B0_TARGETS) gates gates-cases formal
.PHONY: $(addprefix c0-,$(C0_TARGETS)) c0-floorplan-picture c0-signoff c0-ci

$(addprefix c0-,$(C0_TARGETS)): c0-%:
	$(C0_MAKE) b0-$*

PICTURE_C0_DB ?= $(C0_DIR)/final/fre_final.odb
c0-floorplan-picture:
	@test -s $(PICTURE_C0_DB) || $(MAKE) --no-print-directory c0-final
	$(call floorplan_picture,$(PICTURE_C0_DB),Sorell-FRE C0 final database of run $(PICTURE_RUN),$(PICTURE_RUN)_c0_floorplan.png)

# CI on C0: the placed design against its floorplan targets, the early sign-off on it, and the lock
# and design checks of its description. The steps share C0's build folder, so they run in series.
c0-ci:
	$(C0_MAKE) b0-check
	$(C0_MAKE) b0-early
	signoff run signoff/fre_c0.toml --only lock,design --out build/signoff/ci_c0

# C0's whole build and sign-off, in the order of make signoff's steps for each revision
C0_OWN_CHECKS := repair clock-rules clock-rules-case sram-gates edge-fill check spares-final scan-shift-final shift-clocks-final targets xcheck idle-power \
  gates gates-cases formal
c0-signoff:
	@mkdir -p build; rm -f build/c0_failed.txt
	@$(MAKE) --no-print-directory c0-final || echo "final" >> build/c0_failed.txt
	-@for target in $(C0_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory c0-$$target || echo "c0-$$target" >> build/c0_failed.txt; \
	  done
	-$(MAKE) --no-print-directory c0-floorplan-picture PICTURE_RUN=signoff || echo "c0-floorplan-picture" >> build/c0_failed.txt
	-signoff run -j $(C0_THREADS) signoff/fre_c0.toml --out build/signoff/fre_c0 || echo "signoff-fre_c0" >> build/c0_failed.txt
	-$(MAKE) --no-print-directory handoff HANDOFF_DESIGN=fre_c0 || echo "handoff-fre_c0" >> build/c0_failed.txt
	@if [ -s build/c0_failed.txt ]; then echo "failed: $$(tr '\n' ' ' < build/c0_failed.txt)"; exit 1; fi
