# Gate-level runs of the routed netlists in poppy

NETSIM_DIR := build/netlist_sim
NETSIM_LEVELS := render_part paola_lwr
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 600

NETSIM_NETLIST_render_part := build/render_part/final/render_part.v
NETSIM_NETLIST_paola_lwr := build/paola_lwr/final/paola_lwr.v
NETSIM_PARTS_render_part :=
NETSIM_PARTS_paola_lwr := build/render_part/final/render_part.v
NETSIM_DEFINES_paola_lwr := -DLEVEL_PAOLA_LWR
NETSIM_CHAINS = build/$(1)/layout/reports/scan_chains.txt
NETSIM_CHAIN_ARGS_render_part :=
NETSIM_CHAIN_ARGS_paola_lwr := --partition $(call NETSIM_CHAINS,render_part) \
  --partition-netlist $(NETSIM_PARTS_paola_lwr) --copies 4

# Cell models run without their specify blocks, the SRAMs in their functional view
# $(1) bench, $(2) level, $(3) netlist, $(4) log without .log
netsim_run = mkdir -p $(dir $(4)) && /usr/bin/time -f "$(notdir $(4)): %e s, %M kB" -o $(4).time \
  timeout $(NETSIM_TIMEOUT) poppy sim tb/netlist/$(1).sv $(3) $(NETSIM_PARTS_$(2)) $(SIM_MODELS) \
  -I $(NETSIM_DIR)/$(2) $(NETSIM_DEFINES_$(2)) -DFUNCTIONAL -nospecify --top $(1) --seed 1 \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) > $(4).log 2>&1

# A run passes on exit 0 with its pass line, and a self-test run only on a
# non-zero exit with the bench's own fail line, so a build error counts as neither.
# $(1) bench, $(2) level, $(3) netlist, $(4) log, $(5) word of the result lines
netsim_pass = { $(call netsim_run,$(1),$(2),$(3),$(4)) || { tail -20 $(4).log; cat $(4).time; exit 1; }; } \
  && cat $(4).time && grep -m 1 '^$(5) PASS' $(4).log || { echo "$(4).log: no $(5) PASS line"; exit 1; }
netsim_fail = if $(call netsim_run,$(1),$(2),$(3),$(4)); then echo "$(4).log: passed a broken netlist"; exit 1; fi; \
  cat $(4).time; grep -m 1 '^\(MISMATCH\|UNKNOWN\)' $(4).log; \
  grep -m 1 '$(5) FAIL' $(4).log || { tail -20 $(4).log; echo "$(4).log: no $(5) FAIL line"; exit 1; }

define netsim_level
$(NETSIM_DIR)/$(1)/scan_chains.svh: scripts/scan_chains_to_sv.py $(call NETSIM_CHAINS,$(1)) $(NETSIM_NETLIST_$(1)) \
    $(if $(NETSIM_PARTS_$(1)),$(call NETSIM_CHAINS,render_part) $(NETSIM_PARTS_$(1)))
	@mkdir -p $(NETSIM_DIR)/$(1)
	python3 scripts/scan_chains_to_sv.py $(call NETSIM_CHAINS,$(1)) --netlist $(NETSIM_NETLIST_$(1)) \
	  $(NETSIM_CHAIN_ARGS_$(1)) -o $$@

.PHONY: scan-shift-$(1) reset-x-$(1)
scan-shift-$(1): $(NETSIM_DIR)/$(1)/scan_chains.svh tb/netlist/scan_shift_tb.sv
	@$$(call netsim_pass,scan_shift_tb,$(1),$(NETSIM_NETLIST_$(1)),$(NETSIM_DIR)/$(1)/scan_shift,SCAN)

reset-x-$(1): tb/netlist/reset_x_tb.sv $(NETSIM_NETLIST_$(1)) $(NETSIM_PARTS_$(1))
	@$$(call netsim_pass,reset_x_tb,$(1),$(NETSIM_NETLIST_$(1)),$(NETSIM_DIR)/$(1)/reset_x,RESET X)
endef

$(foreach level,$(NETSIM_LEVELS),$(eval $(call netsim_level,$(level))))

.PHONY: scan-shift reset-x netlist-sim netlist-sim-selftest scan-shift-selftest reset-x-selftest
scan-shift: $(addprefix scan-shift-,$(NETSIM_LEVELS))
reset-x: $(addprefix reset-x-,$(NETSIM_LEVELS))
netlist-sim: scan-shift reset-x
netlist-sim-selftest: scan-shift-selftest reset-x-selftest

# Broken copies: a chain report with a wrong length, one scan input tied to 0,
# two scan inputs swapped in the partition and in the top's ring chain
NETSIM_BROKEN := $(NETSIM_DIR)/selftest
NETSIM_MUTANT = python3 scripts/netlist_mutant.py

scan-shift-selftest: $(NETSIM_DIR)/render_part/scan_chains.svh $(NETSIM_DIR)/paola_lwr/scan_chains.svh \
    tb/netlist/scan_shift_tb.sv scripts/netlist_mutant.py
	@mkdir -p $(NETSIM_BROKEN)
	awk 'NR == 1 { $$NF = $$NF - 1 } { print }' $(call NETSIM_CHAINS,render_part) > $(NETSIM_BROKEN)/short_chains.txt
	! python3 scripts/scan_chains_to_sv.py $(NETSIM_BROKEN)/short_chains.txt -o $(NETSIM_BROKEN)/short_chains.svh
	$(NETSIM_MUTANT) $(NETSIM_NETLIST_render_part) --chains $(call NETSIM_CHAINS,render_part) \
	  --tie-scd 2:500 -o $(NETSIM_BROKEN)/render_part_scan_tie.v
	@$(call netsim_fail,scan_shift_tb,render_part,$(NETSIM_BROKEN)/render_part_scan_tie.v,$(NETSIM_BROKEN)/scan_tie,SCAN)
	$(NETSIM_MUTANT) $(NETSIM_NETLIST_render_part) --chains $(call NETSIM_CHAINS,render_part) \
	  --swap-scd 1:300:700 -o $(NETSIM_BROKEN)/render_part_scan_swap.v
	@$(call netsim_fail,scan_shift_tb,render_part,$(NETSIM_BROKEN)/render_part_scan_swap.v,$(NETSIM_BROKEN)/scan_swap,SCAN)
	$(NETSIM_MUTANT) $(NETSIM_NETLIST_paola_lwr) --chains $(call NETSIM_CHAINS,paola_lwr) \
	  --swap-scd 19:20:21 -o $(NETSIM_BROKEN)/paola_lwr_scan_swap.v
	@$(call netsim_fail,scan_shift_tb,paola_lwr,$(NETSIM_BROKEN)/paola_lwr_scan_swap.v,$(NETSIM_BROKEN)/top_scan_swap,SCAN)

# Broken copies: the busy flop of the partition and the top's enable register
# without reset. The flop behind a top output that reloads from reset logic
# every cycle would be known again before the reset ends, so the top's copy
# breaks a register that holds its value instead.
NETSIM_TOP_HOLDING_FLOP := u_register_file.enable$$_DFFE_PP0P_

reset-x-selftest: tb/netlist/reset_x_tb.sv scripts/netlist_mutant.py $(NETSIM_NETLIST_render_part) $(NETSIM_NETLIST_paola_lwr)
	@mkdir -p $(NETSIM_BROKEN)
	$(NETSIM_MUTANT) $(NETSIM_NETLIST_render_part) --tie-reset-of busy -o $(NETSIM_BROKEN)/render_part_busy.v
	@$(call netsim_fail,reset_x_tb,render_part,$(NETSIM_BROKEN)/render_part_busy.v,$(NETSIM_BROKEN)/reset_busy,RESET X)
	$(NETSIM_MUTANT) $(NETSIM_NETLIST_paola_lwr) --tie-reset '$(NETSIM_TOP_HOLDING_FLOP)' -o $(NETSIM_BROKEN)/paola_lwr_enable.v
	@$(call netsim_fail,reset_x_tb,paola_lwr,$(NETSIM_BROKEN)/paola_lwr_enable.v,$(NETSIM_BROKEN)/reset_enable,RESET X)
