# B0 stepping: A1's function with the SRAM clocks gated by port, built by the same flow as A0
#
#   make b0-sources      rtl/ and tb/ copied to build/fre_b0 with A1's patches and b0/rtl.patch
#   make b0-place        any stage of the flow, run on B0's copy into build/fre_b0 (b0-final, ...)

B0_DIR := build/fre_b0
# B0 is built beside A0, so it has a thread count of its own.
B0_THREADS := 6
B0_PATCH := patch -d $(B0_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-
# A reroute left B0's long clock leaves as they were (run p14), so B0 splits them, and the splits'
# few ps of hold are made good by the touch-up after the repair.
# C0 runs these rules on its own folder, description, sign-off configuration and outline (mk/c0.mk).
B0_DESIGN_JSON := b0/design.json
B0_SIGNOFF := signoff/fre_b0.toml
B0_SETTINGS :=
B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0_DIR) THREADS=$(B0_THREADS) DESIGN_JSON=$(B0_DESIGN_JSON) \
  SIGNOFF_CONFIG=$(B0_SIGNOFF) POWER_TB=$(B0_DIR)/tb/fre_power_tb.sv CLOCK_LONG_LEAF=split HOLD_TOUCH_UP=1 $(B0_SETTINGS)

.PHONY: b0-sources b0-rtl b0-tb

b0-sources: b0-rtl b0-tb
b0-rtl: $(B0_DIR)/rtl.patched
b0-tb: $(B0_DIR)/tb.patched

$(B0_DIR)/rtl.patched: $(wildcard rtl/*) $(A1_RTL_PATCH) b0/rtl.patch
	rm -rf $(B0_DIR)/rtl
	mkdir -p $(B0_DIR)
	cp -r rtl $(B0_DIR)/rtl
	$(B0_PATCH) -i $(abspath $(A1_RTL_PATCH)) < /dev/null
	$(B0_PATCH) -i $(abspath b0/rtl.patch) < /dev/null
	touch $@

# B0 runs the released bench with A1's cases, unchanged.
$(B0_DIR)/tb.patched: $(wildcard tb/*) $(wildcard $(A1_TB_PATCH))
	rm -rf $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r tb $(B0_DIR)/tb
	$(if $(wildcard $(A1_TB_PATCH)),$(B0_PATCH) -i $(abspath $(A1_TB_PATCH)) < /dev/null)
	touch $@

# flow stages and checks of B0
B0_TARGETS := synth scan floorplan pdn place cts groute route eco final repair targets spares spares-final \
  scan-shift scan-shift-final shift-clocks shift-clocks-final xcheck idle-power check early hold-classes ir-estimate clock-rules clock-rules-case sram-gates edge-fill
.PHONY: $(addprefix b0-,$(B0_TARGETS))

$(addprefix b0-,$(B0_TARGETS)): b0-%: b0-sources
	$(B0_MAKE) $*
