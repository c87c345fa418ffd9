SIM_DIR := build/sim
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_RTL := rtl/msch_pkg.sv $(filter-out rtl/msch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_BENCH := tb/msch_tb_pkg.sv tb/msch_model.sv tb/msch_axi_master.sv tb/msch_apb_master.sv \
             tb/msch_dfi_phy.sv tb/msch_gate_phase_check.sv tb/msch_tb.sv

TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 6

# the runs of the bench, spaces in plusargs written as commas; design.json gives sign-off's bench
# the first twelve, the most that it takes
SIM_RUNS := test=workload test=read_latency test=random,seed=1 test=random,seed=2 test=init_gate \
            test=refresh_hits test=fill_direction test=copy_16k test=age_limit test=reset_pulses \
            test=apb_resets test=resets test=hit_limit_write

# the kit's functional models stand for the clock gate and mux cells in the RTL
$(SIM_DIR)/msch_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	@test -f $(SIM_KIT)/sky130_fd_sc_hd.v || { echo "sim: sky130_fd_sc_hd models missing under PDK_ROOT"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module msch_tb --timescale 1ns/1ps --output-split 20000 -j 3 -Mdir $(SIM_DIR)/obj -o ../msch_tb \
	  $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

.PHONY: sim sim-all sim-faults

sim: $(SIM_DIR)/msch_tb
	$(SIM_DIR)/msch_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(SIM_DIR)/$(TEST).$(SEED).log
	@grep -v '^- ' $(SIM_DIR)/$(TEST).$(SEED).log | tail -n 1 | grep -qx 'BENCH PASS'

sim-all: $(SIM_DIR)/msch_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/msch_tb $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s %6d ms  %s\n' "$$run" $$result $$milliseconds "$$(grep -h '^FIGURE' $(SIM_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# every broken input of tests/cases/bench_faults.txt must end its run with the named check's message
sim-faults: $(SIM_DIR)/msch_tb tests/cases/bench_faults.txt
	@failed=0; \
	while IFS='|' read -r name run message; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  $(SIM_DIR)/msch_tb $$args +fault=$$name +period_ns=$(PERIOD_NS) > $(SIM_DIR)/fault_$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/fault_$$name.log | tail -n 1); \
	  seen=$$(grep '^BENCH FAIL' $(SIM_DIR)/fault_$$name.log | grep -F -m 1 "$$message"); \
	  if [ "$$last" != "BENCH PASS" ] && [ -n "$$seen" ]; then result=FAILS; else result=MISSED; failed=1; fi; \
	  printf '%-10s %-16s %s  %s\n' "$$name" "$$run" $$result "$${seen:-expected: $$message}"; \
	done < tests/cases/bench_faults.txt; \
	exit $$failed
