# Lockstep of the current RTL against release 2.0, run by poppy

LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := 3966714
LOCKSTEP_TESTS := model workload arith feed trigger ring reset clip
LOCKSTEP_RANDOM_TESTS ?= model
LOCKSTEP_RANDOM_SEED ?= 5
LOCKSTEP_RUNS := $(LOCKSTEP_TESTS) $(addsuffix -random,$(LOCKSTEP_RANDOM_TESTS))
LOCKSTEP_JOBS ?= 8
LOCKSTEP_SIM_THREADS ?=
LOCKSTEP_TIMEOUT ?= 1800
LOCKSTEP_OWN := tests/lockstep/paola_lwr_lockstep.sv tests/lockstep/unit_activity.sv
LOCKSTEP_BENCH := tb/paola_model_pkg.sv tb/paola_model_check_pkg.sv tb/paola_tb.sv
LOCKSTEP_RENAME := python3 tests/lockstep/rename_modules.py
LOCKSTEP_PATCH ?= tests/lockstep/bad_gate.patch
LOCKSTEP_SELFTEST_TEST ?= workload

# Release 2.0 from its commit, every module and package prefixed
$(LOCKSTEP_DIR)/release.f: tests/lockstep/rename_modules.py
	rm -rf $(LOCKSTEP_DIR)/release
	mkdir -p $(LOCKSTEP_DIR)/release
	git archive $(LOCKSTEP_RELEASE) rtl | tar -x -C $(LOCKSTEP_DIR)/release
	$(LOCKSTEP_RENAME) $(LOCKSTEP_DIR)/release --prefix ref_ --list $@

# Current RTL with only its top renamed, patched first where a patch is given
# $(1) folder, $(2) patch
lockstep_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(RTL_paola_lwr) $(1)/ \
  $(if $(2),&& patch -p1 -d $(1) < $(2)) \
  && $(LOCKSTEP_RENAME) $(1) --rename paola_lwr=current_paola_lwr --list $(1).f

$(LOCKSTEP_DIR)/current.f: $(RTL_paola_lwr) tests/lockstep/rename_modules.py
	$(call lockstep_copy,$(LOCKSTEP_DIR)/current)

# $(1) log, $(2) file list of the current copy, $(3) run options
lockstep_sim = mkdir -p $(dir $(1)) && timeout $(LOCKSTEP_TIMEOUT) poppy sim -f $(LOCKSTEP_DIR)/release.f -f $(2) \
  $(LOCKSTEP_OWN) $(LOCKSTEP_BENCH) $(SIM_MODELS) --top paola_tb -DFUNCTIONAL --seed 1 \
  $(if $(LOCKSTEP_SIM_THREADS),--threads $(LOCKSTEP_SIM_THREADS) --build-threads $(LOCKSTEP_SIM_THREADS)) +period_ns=6.0 $(3) > $(1) 2>&1

# Options of each run. The random runs start both copies from drawn register
# values instead of X, and the wrapper checks that the draw took effect.
$(foreach test,$(LOCKSTEP_TESTS),$(eval LOCKSTEP_OPTIONS_$(test) := +test=$(test)))
$(foreach test,$(LOCKSTEP_RANDOM_TESTS),$(eval LOCKSTEP_OPTIONS_$(test)-random := +test=$(test) +random_start \
  --two-state=random:$(LOCKSTEP_RANDOM_SEED) --two-state-module ref_paola_lwr --two-state-module current_paola_lwr))
LOCKSTEP_OPTIONS_workload += +activity_csv=$(LOCKSTEP_DIR)/unit_activity.csv

# A run passes on exit 0 with the bench's pass line and the lockstep's, and
# with no fail line from either.
.PHONY: lockstep lockstep-selftest unit-activity $(addprefix lockstep-,$(LOCKSTEP_RUNS))
$(addprefix lockstep-,$(LOCKSTEP_RUNS)): lockstep-%: $(LOCKSTEP_DIR)/release.f $(LOCKSTEP_DIR)/current.f \
    $(LOCKSTEP_OWN) $(LOCKSTEP_BENCH)
	@$(call lockstep_sim,$(LOCKSTEP_DIR)/$*.log,$(LOCKSTEP_DIR)/current.f,$(LOCKSTEP_OPTIONS_$*)) \
	  || { tail -25 $(LOCKSTEP_DIR)/$*.log; echo "lockstep $*: simulation failed"; exit 1; }
	@grep -qx 'BENCH PASS' $(LOCKSTEP_DIR)/$*.log || { echo "lockstep $*: no BENCH PASS"; exit 1; }
	@! grep -m 5 'BENCH FAIL' $(LOCKSTEP_DIR)/$*.log || { echo "lockstep $*: fail lines"; exit 1; }
	@grep -m 1 '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/$*.log | sed 's/^/$*: /' \
	  || { echo "lockstep $*: no LOCKSTEP PASS"; exit 1; }

# Every run, at most LOCKSTEP_JOBS at a time, then one line a run
lockstep:
	@$(MAKE) --no-print-directory -k -j $(LOCKSTEP_JOBS) $(addprefix lockstep-,$(LOCKSTEP_RUNS)); status=$$?; \
	  echo "Lockstep runs:"; \
	  for run in $(LOCKSTEP_RUNS); do \
	    bench=$$(grep -x -m 1 'BENCH PASS' $(LOCKSTEP_DIR)/$$run.log 2>/dev/null || echo 'no BENCH PASS'); \
	    summary=$$(grep -m 1 '^LOCKSTEP \(PASS\|FAIL\)' $(LOCKSTEP_DIR)/$$run.log 2>/dev/null || echo 'no LOCKSTEP line'); \
	    printf '  %-14s %-14s %s\n' "$$run" "$$bench" "$$summary"; \
	  done; \
	  exit $$status

# The self-test breaks the current copy with the patch and passes only when
# the lockstep compare itself reports a difference. A second run ends before
# the first clock edge and must fail for comparing nothing and for a unit
# activity table without a shot.
lockstep-selftest: $(LOCKSTEP_DIR)/release.f $(LOCKSTEP_DIR)/current.f $(LOCKSTEP_OWN) $(LOCKSTEP_BENCH) \
    $(LOCKSTEP_PATCH)
	$(call lockstep_copy,$(LOCKSTEP_DIR)/selftest/current,$(LOCKSTEP_PATCH))
	@if $(call lockstep_sim,$(LOCKSTEP_DIR)/selftest/bad_gate.log,$(LOCKSTEP_DIR)/selftest/current.f,+test=$(LOCKSTEP_SELFTEST_TEST)); then \
	  echo "lockstep-selftest: the patched copy passed"; exit 1; fi
	@grep -m 3 'BENCH FAIL .*lockstep' $(LOCKSTEP_DIR)/selftest/bad_gate.log \
	  || { tail -25 $(LOCKSTEP_DIR)/selftest/bad_gate.log; echo "lockstep-selftest: no lockstep difference"; exit 1; }
	@grep -m 1 '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/selftest/bad_gate.log
	@if $(call lockstep_sim,$(LOCKSTEP_DIR)/selftest/no_edges.log,$(LOCKSTEP_DIR)/current.f,+test=none \
	  +activity_csv=$(LOCKSTEP_DIR)/selftest/no_edges.csv); then \
	  echo "lockstep-selftest: a run without edges passed"; exit 1; fi
	@grep -m 1 '^LOCKSTEP FAIL: 0 core_clk edges' $(LOCKSTEP_DIR)/selftest/no_edges.log \
	  || { tail -25 $(LOCKSTEP_DIR)/selftest/no_edges.log; echo "lockstep-selftest: no zero-edge failure"; exit 1; }
	@grep -m 1 '^UNIT ACTIVITY FAIL: 0 shots' $(LOCKSTEP_DIR)/selftest/no_edges.log \
	  || { echo "lockstep-selftest: no unit activity failure"; exit 1; }
	@echo "lockstep-selftest: both broken runs failed as expected"

# Unit activity comes from the workload run
unit-activity: lockstep-workload
	@grep -m 1 '^UNIT ACTIVITY written' $(LOCKSTEP_DIR)/workload.log \
	  || { echo "unit-activity: no table in $(LOCKSTEP_DIR)/workload.log"; exit 1; }
	@test -s $(LOCKSTEP_DIR)/unit_activity.csv || { echo "unit-activity: no $(LOCKSTEP_DIR)/unit_activity.csv"; exit 1; }
	@sed -n '/^UNIT ACTIVITY over/,/^UNIT ACTIVITY written/p' $(LOCKSTEP_DIR)/workload.log

# Bank lockstep: the current render_bank against release 2.0's in a bench of
# its own, on random render phases, sweeps and core resets. Each seed runs
# BANK_LOCKSTEP_CYCLES clock cycles in one simulator thread.
BANK_LOCKSTEP_DIR := $(LOCKSTEP_DIR)/bank
BANK_LOCKSTEP_RTL := rtl/common/paola_clock_gate.sv rtl/render_part/render_bank_ram.sv rtl/render_part/render_bank.sv
BANK_LOCKSTEP_TB := tests/bank_lockstep/bank_lockstep_tb.sv
BANK_LOCKSTEP_SEEDS ?= 1 2 3
BANK_LOCKSTEP_CYCLES ?= 1000000
BANK_LOCKSTEP_OPTIONS ?=
BANK_LOCKSTEP_JOBS ?= 4
BANK_LOCKSTEP_PATCHES := drop_issue_valid drop_access_valid read_gate_late

# The self-test's unpatched copy runs first as its control.
BANK_LOCKSTEP_SELFTEST_CYCLES ?= 300000
BANK_LOCKSTEP_SELFTEST_OPTIONS :=

# Bank files only, patched first where a patch is given, render_bank renamed
# $(1) folder, $(2) patch
bank_lockstep_copy = rm -rf $(1) && mkdir -p $(1) && cp --parents $(BANK_LOCKSTEP_RTL) $(1)/ \
  $(if $(2),&& patch -s -p1 -d $(1) < $(2)) \
  && $(LOCKSTEP_RENAME) $(1) --rename render_bank=current_render_bank --list $(1).f > /dev/null

# $(1) log, $(2) file list of the current copy, $(3) seed, $(4) cycles, $(5) run options
bank_lockstep_sim = mkdir -p $(dir $(1)) && timeout $(LOCKSTEP_TIMEOUT) poppy sim -f $(LOCKSTEP_DIR)/release.f -f $(2) \
  $(BANK_LOCKSTEP_TB) $(SIM_MODELS) --top bank_lockstep_tb -DFUNCTIONAL --seed 1 --threads 1 --build-threads 1 \
  +seed=$(3) +cycles=$(4) $(5) > $(1) 2>&1

$(BANK_LOCKSTEP_DIR)/current.f: $(BANK_LOCKSTEP_RTL) tests/lockstep/rename_modules.py
	$(call bank_lockstep_copy,$(BANK_LOCKSTEP_DIR)/current)

# A seed passes on exit 0 with the bench's pass line and no fail line
.PHONY: bank-lockstep bank-lockstep-selftest
.PHONY: $(addprefix bank-lockstep-seed-,$(BANK_LOCKSTEP_SEEDS))
.PHONY: $(addprefix bank-lockstep-selftest-,control $(BANK_LOCKSTEP_PATCHES))
$(addprefix bank-lockstep-seed-,$(BANK_LOCKSTEP_SEEDS)): bank-lockstep-seed-%: $(LOCKSTEP_DIR)/release.f $(BANK_LOCKSTEP_DIR)/current.f $(BANK_LOCKSTEP_TB)
	@$(call bank_lockstep_sim,$(BANK_LOCKSTEP_DIR)/seed$*.log,$(BANK_LOCKSTEP_DIR)/current.f,$*,$(BANK_LOCKSTEP_CYCLES),$(BANK_LOCKSTEP_OPTIONS)) \
	  || { grep -m 5 'BENCH FAIL' $(BANK_LOCKSTEP_DIR)/seed$*.log; \
	       grep '^BANK LOCKSTEP' $(BANK_LOCKSTEP_DIR)/seed$*.log || tail -5 $(BANK_LOCKSTEP_DIR)/seed$*.log; \
	       echo "bank-lockstep seed $*: simulation failed"; exit 1; }
	@grep -qx 'BENCH PASS' $(BANK_LOCKSTEP_DIR)/seed$*.log || { echo "bank-lockstep seed $*: no BENCH PASS"; exit 1; }
	@! grep -m 5 'BENCH FAIL' $(BANK_LOCKSTEP_DIR)/seed$*.log || { echo "bank-lockstep seed $*: fail lines"; exit 1; }
	@grep '^BANK LOCKSTEP' $(BANK_LOCKSTEP_DIR)/seed$*.log

bank-lockstep:
	@$(MAKE) --no-print-directory --output-sync=target -k -j $(BANK_LOCKSTEP_JOBS) $(addprefix bank-lockstep-seed-,$(BANK_LOCKSTEP_SEEDS)); status=$$?; \
	  echo "Bank lockstep seeds:"; \
	  for seed in $(BANK_LOCKSTEP_SEEDS); do \
	    summary=$$(grep -m 1 '^BANK LOCKSTEP \(PASS\|FAIL\)' $(BANK_LOCKSTEP_DIR)/seed$$seed.log 2>/dev/null || echo 'no BANK LOCKSTEP line'); \
	    bench=$$(grep -m 1 -x 'BENCH PASS\|BENCH FAIL with [0-9]* errors' $(BANK_LOCKSTEP_DIR)/seed$$seed.log 2>/dev/null \
	      || echo 'no BENCH line'); \
	    printf '  seed %-4s %-28s %s\n' "$$seed" "$$bench" "$$summary"; \
	  done; \
	  exit $$status

# Self-test: the unpatched copy must pass, and every patched copy must fail
# on a read_data difference.
bank-lockstep-selftest-control: $(LOCKSTEP_DIR)/release.f $(BANK_LOCKSTEP_DIR)/current.f $(BANK_LOCKSTEP_TB)
	@$(call bank_lockstep_sim,$(BANK_LOCKSTEP_DIR)/selftest/control.log,$(BANK_LOCKSTEP_DIR)/current.f,1,$(BANK_LOCKSTEP_SELFTEST_CYCLES),$(BANK_LOCKSTEP_SELFTEST_OPTIONS)) \
	  || { grep -m 5 'BENCH FAIL' $(BANK_LOCKSTEP_DIR)/selftest/control.log; echo "bank-lockstep-selftest: the control run failed"; exit 1; }
	@grep -qx 'BENCH PASS' $(BANK_LOCKSTEP_DIR)/selftest/control.log || { echo "bank-lockstep-selftest: no BENCH PASS in the control run"; exit 1; }
	@echo "bank-lockstep-selftest: control passed"

$(addprefix bank-lockstep-selftest-,$(BANK_LOCKSTEP_PATCHES)): bank-lockstep-selftest-%: $(LOCKSTEP_DIR)/release.f \
    $(BANK_LOCKSTEP_TB) tests/bank_lockstep/%.patch
	@$(call bank_lockstep_copy,$(BANK_LOCKSTEP_DIR)/selftest/$*,tests/bank_lockstep/$*.patch)
	@if $(call bank_lockstep_sim,$(BANK_LOCKSTEP_DIR)/selftest/$*.log,$(BANK_LOCKSTEP_DIR)/selftest/$*.f,1,$(BANK_LOCKSTEP_SELFTEST_CYCLES),$(BANK_LOCKSTEP_SELFTEST_OPTIONS)); then \
	  echo "bank-lockstep-selftest: the copy with $*.patch passed"; exit 1; fi
	@grep -m 1 'BENCH FAIL .*lockstep: read_data' $(BANK_LOCKSTEP_DIR)/selftest/$*.log \
	  || { tail -5 $(BANK_LOCKSTEP_DIR)/selftest/$*.log; echo "bank-lockstep-selftest: no read_data difference with $*.patch"; exit 1; }
	@grep -m 1 '^BANK LOCKSTEP FAIL' $(BANK_LOCKSTEP_DIR)/selftest/$*.log
	@echo "bank-lockstep-selftest: $*.patch caught"

bank-lockstep-selftest:
	@$(MAKE) --no-print-directory --output-sync=target -k -j $(BANK_LOCKSTEP_JOBS) $(addprefix bank-lockstep-selftest-,control $(BANK_LOCKSTEP_PATCHES))
	@echo "bank-lockstep-selftest: the control passed and every patched copy failed"
