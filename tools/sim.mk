# Project simulations, run by poppy

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RING_PAIR_FILES := $(RTL_paola_lwr) tb/paola_model_pkg.sv tests/ring_pair/ring_pair_tb.sv $(SIM_MODELS)

# Two copies on one ring; the self-test ties both to one node number and
# succeeds only when the bench fails.
.PHONY: ring-pair ring-pair-selftest
ring-pair:
	@mkdir -p build/tests
	poppy sim $(RING_PAIR_FILES) --top ring_pair_tb -DFUNCTIONAL --seed 1 > build/tests/ring_pair.log 2>&1 \
	  || { tail -20 build/tests/ring_pair.log; exit 1; }
	@tail -n 1 build/tests/ring_pair.log | grep -qx "BENCH PASS" || grep "BENCH" build/tests/ring_pair.log | tail -1
	@grep -qx "BENCH PASS" build/tests/ring_pair.log

ring-pair-selftest:
	@mkdir -p build/tests
	! poppy sim $(RING_PAIR_FILES) --top ring_pair_tb -DFUNCTIONAL --seed 1 +same_id > build/tests/ring_pair_same_id.log 2>&1
	grep "BENCH FAIL" build/tests/ring_pair_same_id.log

# Cycle figures of the interface document, measured on the RTL and printed
# as a table (runs/interface_timing.rst)
INTERFACE_TIMING_FILES := $(RTL_paola_lwr) tb/paola_model_pkg.sv tests/interface_timing/interface_timing_tb.sv $(SIM_MODELS)

.PHONY: interface-timing
interface-timing:
	@mkdir -p build/interface_timing
	poppy sim $(INTERFACE_TIMING_FILES) --top interface_timing_tb -DFUNCTIONAL --seed 1 > build/interface_timing/interface_timing.log 2>&1 \
	  || { tail -20 build/interface_timing/interface_timing.log; exit 1; }
	@sed -n '/^Interface timing figures/,$$p' build/interface_timing/interface_timing.log
	@grep -qx "PROBE COMPLETE" build/interface_timing/interface_timing.log
