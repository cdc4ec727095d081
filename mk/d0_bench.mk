# D0 testbenches that look inside fre_top at the SRAM port clock gates
#
#   make d0-gates         B0's gate bench over every bench run of d0/design.json, and B0's scan bench
#   make d0-gates-cases   the copies of tests/cases/d0_rtl_*.patch, each rejected

# D0 keeps B0's gate, macro and wrapper names, and each gate still takes the same net as its
# macros' enable pins, so B0's checkers (mk/b0_bench.mk) run on D0's copy unchanged.
D0_DIR ?= build/fre_d0
D0_GATES_DIR ?= $(D0_DIR)/gates
D0_DESIGN_JSON := d0/design.json
D0_GATES_CASES := gate_open late_enable scan_ignored root_gate_open

# sources(folder): fre_tb, the gate bench and the scan bench on a D0 copy, with the RTL files that
# d0/design.json names
D0_GATES_RTL_NAMES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D0_DESIGN_JSON)"))["files"]))'))
d0_rtl_sources = $(addprefix $(1)/rtl/,$(D0_GATES_RTL_NAMES))
d0_tb_sources = $(1)/tb/fre_sram_pkg.sv $(1)/tb/fre_tb_pkg.sv sim/fakeregfile_128x64.sv b0/clock_gate_cell.sv \
  $(call d0_rtl_sources,$(1)) $(1)/tb/fre_tb.sv
d0_gates_sources = $(d0_tb_sources) b0/fre_b0_gate_check.sv b0/fre_b0_gates_tb.sv
d0_scan_sources = $(1)/tb/fre_sram_pkg.sv sim/fakeregfile_128x64.sv b0/clock_gate_cell.sv \
  $(call d0_rtl_sources,$(1)) b0/fre_b0_scan_tb.sv

# The runs of d0/design.json carry their own +period_ns, which the bench reads first, so each must
# equal the description's core period and D0's.
D0_GATES_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(D0_DESIGN_JSON)"))["clocks"][0]["period_ns"])')
D0_GATES_RUNS = python3 -c 'import json, sys; \
  design = json.load(open("$(D0_DESIGN_JSON)")); \
  period = design["clocks"][0]["period_ns"]; \
  runs = design["bench"]["plusargs"]; \
  wrong = [p for p in runs if any(a.startswith("+period_ns=") and float(a.split("=")[1]) != period for a in p.split())]; \
  abs(period * 1000 - $(D0_PERIOD_PS)) < 1e-6 or sys.exit("$(D0_DESIGN_JSON): core period %g ns, D0 has $(D0_PERIOD_PS) ps" % period); \
  not wrong or sys.exit("$(D0_DESIGN_JSON): runs off the core period: %s" % wrong); \
  print("\n".join(runs))'
D0_GATES_WORKLOAD = $(shell python3 -c 'import json; print(next(p for p in json.load(open("$(D0_DESIGN_JSON)"))["bench"]["plusargs"] if "+test=workload" in p.split()))')

D0_BENCH_FILES := sim/fakeregfile_128x64.sv $(wildcard b0/*.sv) $(D0_DESIGN_JSON)

.PHONY: d0-gates d0-gates-cases

$(D0_GATES_DIR)/fre_b0_gates_tb: $(D0_DIR)/rtl.patched $(D0_DIR)/tb.patched $(D0_BENCH_FILES)
	$(call b0_bench_build,fre_b0_gates_tb,$(call d0_gates_sources,$(D0_DIR)),$(@D))

$(D0_GATES_DIR)/fre_b0_scan_tb: $(D0_DIR)/rtl.patched $(D0_BENCH_FILES)
	$(call b0_bench_build,fre_b0_scan_tb,$(call d0_scan_sources,$(D0_DIR)),$(@D))

# Every run passes with no gate fault, and in the workload every gate both opens and stays closed.
d0-gates: $(D0_GATES_DIR)/fre_b0_gates_tb $(D0_GATES_DIR)/fre_b0_scan_tb
	@runs=$$($(D0_GATES_RUNS)); test -n "$$runs"; \
	  while read -r plusargs; do \
	    name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	    status=0; $(D0_GATES_DIR)/fre_b0_gates_tb +verilator+seed+1 $$plusargs +period_ns=$(D0_GATES_PERIOD_NS) \
	      > $(D0_GATES_DIR)/run.$$name.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(D0_GATES_DIR)/run.$$name.log \
	      || grep -q 'BENCH FAIL' $(D0_GATES_DIR)/run.$$name.log; then \
	      grep -m5 '^MISMATCH' $(D0_GATES_DIR)/run.$$name.log; \
	      echo "fre_b0_gates_tb $$name failed on D0 with status $$status"; exit 1; fi; \
	    echo "fre_b0_gates_tb $$name: $$(grep -c '^NOTE gate .* 0 faults$$' $(D0_GATES_DIR)/run.$$name.log) gates, BENCH PASS"; \
	  done <<< "$$runs"
	@workload=$$(echo $(D0_GATES_WORKLOAD) | sed 's/^+//; s/ +/,/g'); \
	  if [ $$(grep -Ec '^NOTE gate .* [1-9][0-9]* open, [1-9][0-9]* closed, 0 faults$$' \
	        $(D0_GATES_DIR)/run.$$workload.log) -ne 16 ]; then \
	    grep '^NOTE gate' $(D0_GATES_DIR)/run.$$workload.log; echo "a gate never opened or never closed in $$workload"; exit 1; fi
	@status=0; $(D0_GATES_DIR)/fre_b0_scan_tb +period_ns=$(D0_GATES_PERIOD_NS) > $(D0_GATES_DIR)/scan.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(D0_GATES_DIR)/scan.log; then \
	    grep -m5 '^MISMATCH' $(D0_GATES_DIR)/scan.log; echo "fre_b0_scan_tb failed on D0 with status $$status"; exit 1; fi; \
	  echo "fre_b0_scan_tb: $$(grep -m1 '^NOTE' $(D0_GATES_DIR)/scan.log | sed 's/^NOTE //'), BENCH PASS"

# The copies with a deliberate gate bug. fre_tb is built as signoff builds it and judged by the SRAM
# model's checks; fre_b0_gates_tb runs without those, so that its gate checks judge alone.
define d0_gates_case
$(D0_GATES_DIR)/$(1)/copy.patched: $(D0_DIR)/rtl.patched $(D0_DIR)/tb.patched tests/cases/d0_rtl_$(1).patch
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(D0_DIR)/rtl $(D0_DIR)/tb $$(@D)
	patch -d $$(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $$(abspath tests/cases/d0_rtl_$(1).patch) < /dev/null
	touch $$@

$(D0_GATES_DIR)/$(1)/fre_tb: $(D0_GATES_DIR)/$(1)/copy.patched $(D0_BENCH_FILES)
	$$(call b0_bench_build,fre_tb,$$(call d0_tb_sources,$(D0_GATES_DIR)/$(1)),$$(@D))

$(D0_GATES_DIR)/$(1)/fre_b0_gates_tb: $(D0_GATES_DIR)/$(1)/copy.patched $(D0_BENCH_FILES)
	$$(call b0_bench_build,fre_b0_gates_tb,$$(call d0_gates_sources,$(D0_GATES_DIR)/$(1)),$$(@D))

$(D0_GATES_DIR)/$(1)/fre_b0_scan_tb: $(D0_GATES_DIR)/$(1)/copy.patched $(D0_BENCH_FILES)
	$$(call b0_bench_build,fre_b0_scan_tb,$$(call d0_scan_sources,$(D0_GATES_DIR)/$(1)),$$(@D))
endef

$(foreach case,$(D0_GATES_CASES),$(eval $(call d0_gates_case,$(case))))

# reject(case, top, plusargs, expected line)
define d0_gates_reject
	@$(D0_GATES_DIR)/$(1)/$(2) $(3) +period_ns=$(D0_GATES_PERIOD_NS) > $(D0_GATES_DIR)/$(1)/$(2).log 2>&1 || true; \
	  if grep -qx 'BENCH PASS' $(D0_GATES_DIR)/$(1)/$(2).log || ! grep -Eq '$(4)' $(D0_GATES_DIR)/$(1)/$(2).log; then \
	    echo "$(2) does not reject tests/cases/d0_rtl_$(1).patch as planned"; exit 1; fi
	@echo "$(2) rejects tests/cases/d0_rtl_$(1).patch: $$(grep -E -m1 '$(4)' $(D0_GATES_DIR)/$(1)/$(2).log)"
endef

D0_GATE_OPEN_MODEL_SAYS := ^SRAM clock faults of .*umerge0uramb0umacro: read [1-9][0-9]* disabled, [1-9][0-9]* idle
D0_GATE_OPEN_GATES_SAYS := ^MISMATCH .*gate u_merge0.u_gate_read_b latched enable 1, enable pin of macro 0 0
D0_LATE_ENABLE_MODEL_SAYS := SRAM access: .*umerge[0-2]urama[0-2]umacro write access lost
D0_LATE_ENABLE_GATES_SAYS := ^MISMATCH .*gate u_merge0.u_gate_write_a latched enable
D0_SCAN_IGNORED_SAYS := ^MISMATCH .*u_filter.u_ram_0 write clock: 0 edges in a SCAN cycle
D0_ROOT_GATE_OPEN_SAYS := SRAM access: .* pins moved in an idle window
D0_GATES_RUN = +verilator+seed+1 $(filter-out +sram_clocks_gated,$(D0_GATES_WORKLOAD))

d0-gates-cases: $(addprefix $(D0_GATES_DIR)/,gate_open/fre_tb gate_open/fre_b0_gates_tb late_enable/fre_tb \
  late_enable/fre_b0_gates_tb scan_ignored/fre_b0_scan_tb root_gate_open/fre_tb)
	$(call d0_gates_reject,gate_open,fre_tb,+verilator+seed+1 $(D0_GATES_WORKLOAD),$(D0_GATE_OPEN_MODEL_SAYS))
	$(call d0_gates_reject,gate_open,fre_b0_gates_tb,$(D0_GATES_RUN),$(D0_GATE_OPEN_GATES_SAYS))
	$(call d0_gates_reject,late_enable,fre_tb,+verilator+seed+1 $(D0_GATES_WORKLOAD),$(D0_LATE_ENABLE_MODEL_SAYS))
	$(call d0_gates_reject,late_enable,fre_b0_gates_tb,$(D0_GATES_RUN),$(D0_LATE_ENABLE_GATES_SAYS))
	$(call d0_gates_reject,scan_ignored,fre_b0_scan_tb,,$(D0_SCAN_IGNORED_SAYS))
	$(call d0_gates_reject,root_gate_open,fre_tb,+verilator+seed+1 $(D0_GATES_WORKLOAD),$(D0_ROOT_GATE_OPEN_SAYS))
