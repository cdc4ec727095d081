# B0 testbenches that look inside fre_top at the SRAM port clock gates

# signoff's bench may not look inside the design, so its own B0 checks live in the SRAM model
# (+sram_clocks_gated). fre_b0_gates_tb runs fre_tb's B0 runs with every gate checked at every core
# edge, fre_b0_scan_tb holds scan_en high for a few cycles, and b0-gates-cases shows each bug of
# tests/cases/b0_rtl_*.patch rejected.

B0_GATES_DIR ?= $(B0_DIR)/gates
B0_GATES_CASES := gate_open late_enable scan_ignored root_gate_open
B0_GATES_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4

# sources of fre_tb on a B0 copy, with the clock gate cell of the kit as it behaves
b0_tb_sources = $(1)/tb/fre_sram_pkg.sv $(1)/tb/fre_tb_pkg.sv sim/fakeregfile_128x64.sv b0/clock_gate_cell.sv \
  $(addprefix $(1)/,$(RTL_FILES)) $(1)/tb/fre_tb.sv
b0_gates_sources = $(b0_tb_sources) b0/fre_b0_gate_check.sv b0/fre_b0_gates_tb.sv
b0_scan_sources = $(1)/tb/fre_sram_pkg.sv sim/fakeregfile_128x64.sv b0/clock_gate_cell.sv \
  $(addprefix $(1)/,$(RTL_FILES)) b0/fre_b0_scan_tb.sv

# bench runs of b0/design.json, one a line, and its core clock period
B0_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(B0_DESIGN_JSON)"))["bench"]["plusargs"]))'
B0_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(B0_DESIGN_JSON)"))["clocks"][0]["period_ns"])')
B0_WORKLOAD = $(shell python3 -c 'import json; print(next(p for p in json.load(open("$(B0_DESIGN_JSON)"))["bench"]["plusargs"] if "+test=workload" in p.split()))')

B0_BENCH_FILES := sim/fakeregfile_128x64.sv $(wildcard b0/*.sv)

.PHONY: b0-gates b0-gates-cases

# build(top, sources, folder)
define b0_bench_build
	@mkdir -p $(3)
	$(B0_GATES_VERILATOR) --top-module $(1) --Mdir $(3)/$(1).obj -o ../$(1) $(2) > $(3)/$(1).build.log 2>&1 \
	  || { tail -20 $(3)/$(1).build.log; exit 1; }
endef

$(B0_GATES_DIR)/fre_b0_gates_tb: $(B0_DIR)/rtl.patched $(B0_DIR)/tb.patched $(B0_BENCH_FILES)
	$(call b0_bench_build,fre_b0_gates_tb,$(call b0_gates_sources,$(B0_DIR)),$(@D))

$(B0_GATES_DIR)/fre_b0_scan_tb: $(B0_DIR)/rtl.patched $(B0_BENCH_FILES)
	$(call b0_bench_build,fre_b0_scan_tb,$(call b0_scan_sources,$(B0_DIR)),$(@D))

# Every run passes with no gate fault, and in the workload every gate both opens and stays closed.
b0-gates: $(B0_GATES_DIR)/fre_b0_gates_tb $(B0_GATES_DIR)/fre_b0_scan_tb
	@$(B0_RUNS) | while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  $(B0_GATES_DIR)/fre_b0_gates_tb +verilator+seed+1 $$plusargs +period_ns=$(B0_PERIOD_NS) \
	    > $(B0_GATES_DIR)/run.$$name.log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $(B0_GATES_DIR)/run.$$name.log || grep -q 'BENCH FAIL' $(B0_GATES_DIR)/run.$$name.log; then \
	    grep -m5 '^MISMATCH' $(B0_GATES_DIR)/run.$$name.log; echo "fre_b0_gates_tb $$name failed"; exit 1; fi; \
	  echo "fre_b0_gates_tb $$name: $$(grep -c '^NOTE gate .* 0 faults$$' $(B0_GATES_DIR)/run.$$name.log) gates, BENCH PASS"; \
	done
	@workload=$$(echo $(B0_WORKLOAD) | sed 's/^+//; s/ +/,/g'); \
	  if [ $$(grep -Ec '^NOTE gate .* [1-9][0-9]* open, [1-9][0-9]* closed, 0 faults$$' \
	        $(B0_GATES_DIR)/run.$$workload.log) -ne 16 ]; then \
	    grep '^NOTE gate' $(B0_GATES_DIR)/run.$$workload.log; echo "a gate never opened or never closed in $$workload"; exit 1; fi
	@$(B0_GATES_DIR)/fre_b0_scan_tb +period_ns=$(B0_PERIOD_NS) > $(B0_GATES_DIR)/scan.log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $(B0_GATES_DIR)/scan.log; then \
	    grep -m5 '^MISMATCH' $(B0_GATES_DIR)/scan.log; echo "fre_b0_scan_tb failed"; exit 1; fi; \
	  echo "fre_b0_scan_tb: $$(grep -m1 '^NOTE' $(B0_GATES_DIR)/scan.log | sed 's/^NOTE //'), BENCH PASS"

# The copies with a deliberate gate bug. fre_tb is built as signoff builds it and judged by the SRAM
# model's checks; fre_b0_gates_tb runs without those, so that its gate checks judge alone.
define b0_gates_case
$(B0_GATES_DIR)/$(1)/copy.patched: $(B0_DIR)/rtl.patched $(B0_DIR)/tb.patched tests/cases/b0_rtl_$(1).patch
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $$(@D)
	patch -d $$(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $$(abspath tests/cases/b0_rtl_$(1).patch) < /dev/null
	touch $$@

$(B0_GATES_DIR)/$(1)/fre_tb: $(B0_GATES_DIR)/$(1)/copy.patched $(B0_BENCH_FILES)
	$$(call b0_bench_build,fre_tb,$$(call b0_tb_sources,$(B0_GATES_DIR)/$(1)),$$(@D))

$(B0_GATES_DIR)/$(1)/fre_b0_gates_tb: $(B0_GATES_DIR)/$(1)/copy.patched $(B0_BENCH_FILES)
	$$(call b0_bench_build,fre_b0_gates_tb,$$(call b0_gates_sources,$(B0_GATES_DIR)/$(1)),$$(@D))

$(B0_GATES_DIR)/$(1)/fre_b0_scan_tb: $(B0_GATES_DIR)/$(1)/copy.patched $(B0_BENCH_FILES)
	$$(call b0_bench_build,fre_b0_scan_tb,$$(call b0_scan_sources,$(B0_GATES_DIR)/$(1)),$$(@D))
endef

$(foreach case,$(B0_GATES_CASES),$(eval $(call b0_gates_case,$(case))))

# reject(case, top, plusargs, expected line)
define b0_gates_reject
	@$(B0_GATES_DIR)/$(1)/$(2) $(3) +period_ns=$(B0_PERIOD_NS) > $(B0_GATES_DIR)/$(1)/$(2).log 2>&1; \
	  if grep -qx 'BENCH PASS' $(B0_GATES_DIR)/$(1)/$(2).log || ! grep -Eq '$(4)' $(B0_GATES_DIR)/$(1)/$(2).log; then \
	    echo "$(2) does not reject tests/cases/b0_rtl_$(1).patch as planned"; exit 1; fi
	@echo "$(2) rejects tests/cases/b0_rtl_$(1).patch: $$(grep -E -m1 '$(4)' $(B0_GATES_DIR)/$(1)/$(2).log)"
endef

# A gate held open clocks its macros with the port disabled, in idle windows too. A gate that takes a
# registered enable gives the edge one cycle late, so the access of each enable is lost. A gate that
# ignores scan_en leaves its macros without edges while scan_en is high. A root gate held open moves
# the SRAM pins in idle windows, where the gated read clocks have no edge to judge them.
B0_GATE_OPEN_MODEL_SAYS := ^SRAM clock faults of .*umerge0uramb0umacro: read [1-9][0-9]* disabled, [1-9][0-9]* idle
B0_GATE_OPEN_GATES_SAYS := ^MISMATCH .*gate u_merge0.u_gate_read_b latched enable 1, enable pin of macro 0 0
B0_LATE_ENABLE_MODEL_SAYS := SRAM access: .*umerge[0-2]urama[0-2]umacro write access lost
B0_LATE_ENABLE_GATES_SAYS := ^MISMATCH .*gate u_merge0.u_gate_write_a latched enable
B0_SCAN_IGNORED_SAYS := ^MISMATCH .*u_filter.u_ram_0 write clock: 0 edges in a SCAN cycle
B0_ROOT_GATE_OPEN_SAYS := SRAM access: .* pins moved in an idle window
B0_GATES_RUN = +verilator+seed+1 $(filter-out +sram_clocks_gated,$(B0_WORKLOAD))

b0-gates-cases: $(addprefix $(B0_GATES_DIR)/,gate_open/fre_tb gate_open/fre_b0_gates_tb late_enable/fre_tb \
  late_enable/fre_b0_gates_tb scan_ignored/fre_b0_scan_tb root_gate_open/fre_tb)
	$(call b0_gates_reject,gate_open,fre_tb,+verilator+seed+1 $(B0_WORKLOAD),$(B0_GATE_OPEN_MODEL_SAYS))
	$(call b0_gates_reject,gate_open,fre_b0_gates_tb,$(B0_GATES_RUN),$(B0_GATE_OPEN_GATES_SAYS))
	$(call b0_gates_reject,late_enable,fre_tb,+verilator+seed+1 $(B0_WORKLOAD),$(B0_LATE_ENABLE_MODEL_SAYS))
	$(call b0_gates_reject,late_enable,fre_b0_gates_tb,$(B0_GATES_RUN),$(B0_LATE_ENABLE_GATES_SAYS))
	$(call b0_gates_reject,scan_ignored,fre_b0_scan_tb,,$(B0_SCAN_IGNORED_SAYS))
	$(call b0_gates_reject,root_gate_open,fre_tb,+verilator+seed+1 $(B0_WORKLOAD),$(B0_ROOT_GATE_OPEN_SAYS))
