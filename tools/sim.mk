# kit models, read in place
SIM_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS  := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# RTL files as sign-off reads them, from design.json once it exists
SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(SIM_RTL),)
SIM_RTL     := $(sort $(wildcard rtl/*.sv))
endif
SIM_BENCH   := tb/pce_ref.sv tb/pce_traffic.sv tb/pce_tb.sv
SIM_RUNS    := tb/runs
SIM_DIR     := build/tb/sim
SIM_BIN     := $(SIM_DIR)/Vpce_tb
SIM_PERIOD  := 10
SIM_THREADS := 4

# SIM_VERILATE=verilator builds the same bench with Verilator itself, as
# sign-off does (a C++ build of about three minutes).
SIM_VERILATE ?= poppy verilate

$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pce_tb --Mdir $(SIM_DIR) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# Every line of tb/runs is one run, with +period_ns appended last as
# sign-off does. A run passes when its last line other than the
# simulator's own report is BENCH PASS.
bench: $(SIM_BIN) bench-list
	@mkdir -p $(SIM_DIR)/logs; failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/logs/$$name.log; \
	  t0=$$(date +%s.%N); \
	  timeout 300 ./$(SIM_BIN) $$args +verilator+quiet +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  secs=$$(echo "$$(date +%s.%N) - $$t0" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %6.2f s  %s\n' $$verdict $$secs "$$args"; \
	done < $(SIM_RUNS); \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h '^FIGURE' $(SIM_DIR)/logs/*workload*.log; \
	exit $$failed

# One run by hand: make bench-run RUN="+test=restart +trace=700"
bench-run: $(SIM_BIN)
	./$(SIM_BIN) $(RUN) +period_ns=$(SIM_PERIOD)

# design.json must carry the same runs as tb/runs.
bench-list:
	@if [ -f design.json ]; then \
	  python3 -c 'import json, sys; runs = [l.strip() for l in open("$(SIM_RUNS)") if l.strip()]; \
	    listed = json.load(open("design.json"))["bench"]["plusargs"]; \
	    sys.exit(0 if runs == listed else "design.json bench.plusargs differ from $(SIM_RUNS)")'; \
	fi

.PHONY: bench bench-run bench-list

# POWER-SAVING BENCH
# The second bench, built apart and run as sign-off runs it. The forced
# runs hold one qualified gate enable high, then one low, for 100 cycles
# of the workload, and each must fail on that gate and no other.
POWER_BENCH  := tb/pce_ref.sv tb/pce_traffic.sv tb/pce_power_tb.sv
POWER_DIR    := build/tb/power
POWER_BIN    := $(POWER_DIR)/Vpce_power_tb
POWER_SEEDS  := 1 2
POWER_FORCED := force_high=u_vclock.u_s7_math_gate force_low=u_ts2.u_gate

$(POWER_BIN): $(SIM_RTL) $(POWER_BENCH)
	mkdir -p $(POWER_DIR)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pce_power_tb --Mdir $(POWER_DIR) $(SIM_MODELS) $(SIM_RTL) $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -40 $(POWER_DIR)/build.log; exit 1; }

power-bench: $(POWER_BIN)
	@mkdir -p $(POWER_DIR)/logs; failed=0; \
	for seed in $(POWER_SEEDS); do \
	  log=$(POWER_DIR)/logs/seed=$$seed.log; \
	  timeout 120 ./$(POWER_BIN) +seed=$$seed +verilator+quiet +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s +seed=%s\n' $$verdict $$seed; \
	done; \
	grep -h '^power:' $(POWER_DIR)/logs/seed=$(firstword $(POWER_SEEDS)).log; \
	exit $$failed

power-bench-test: $(POWER_BIN)
	@mkdir -p $(POWER_DIR)/logs; failed=0; \
	for forced in $(POWER_FORCED); do \
	  probe=$${forced#*=}.u_cell.u_probe; \
	  log=$(POWER_DIR)/logs/$$forced.log; \
	  timeout 120 ./$(POWER_BIN) +seed=1 +$$forced +verilator+quiet +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  faulted=$$(sed -n 's/^enable faults: [0-9]* in //p' $$log | sort -u | tr '\n' ' '); \
	  if grep -q '^BENCH FAIL' $$log && [ "$$faulted" = "$$probe " ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s +%s: %s\n' $$verdict $$forced "$$(grep -h '^enable faults' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

.PHONY: power-bench power-bench-test

# The gain profile left unzeroed for records that do not complete, a hand
# mutant of the enables that no port, register or gate shows, is built in
# a patched copy of the RTL. Each seed must fail on the profile select rule
# and on no other.
POWER_MUTANT       := tests/cases/power_profile_unzeroed.patch
POWER_MUTANT_DIR   := build/tb/power-mutant
POWER_MUTANT_BIN   := $(POWER_MUTANT_DIR)/Vpce_power_tb
POWER_MUTANT_PROBE := u_servo.u_profile_probe

$(POWER_MUTANT_BIN): $(SIM_RTL) $(POWER_BENCH) $(POWER_MUTANT)
	rm -rf $(POWER_MUTANT_DIR)
	mkdir -p $(POWER_MUTANT_DIR)/rtl
	cp $(SIM_RTL) $(POWER_MUTANT_DIR)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(POWER_MUTANT_DIR) < $(POWER_MUTANT)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pce_power_tb --Mdir $(POWER_MUTANT_DIR) $(SIM_MODELS) $(addprefix $(POWER_MUTANT_DIR)/,$(SIM_RTL)) \
	  $(POWER_BENCH) > $(POWER_MUTANT_DIR)/build.log 2>&1 || { tail -40 $(POWER_MUTANT_DIR)/build.log; exit 1; }

power-bench-mutant: $(POWER_MUTANT_BIN)
	@mkdir -p $(POWER_MUTANT_DIR)/logs; failed=0; \
	for seed in $(POWER_SEEDS); do \
	  log=$(POWER_MUTANT_DIR)/logs/seed=$$seed.log; \
	  timeout 120 ./$(POWER_MUTANT_BIN) +seed=$$seed +verilator+quiet +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  faulted=$$(sed -n 's/^enable faults: [0-9]* in //p' $$log | sort -u | tr '\n' ' '); \
	  if grep -q '^BENCH FAIL' $$log && [ "$$faulted" = "$(POWER_MUTANT_PROBE) " ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s +seed=%s, %s: %s\n' $$verdict $$seed $(POWER_MUTANT) "$$(grep -h '^enable faults' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

.PHONY: power-bench-mutant

# TABLE WAIT AT ANOTHER PCLK PHASE
# The restart test again with pclk 5 ns after core_clk, where one more
# core cycle in a table access's wait moves apb_ready by a pclk edge. The
# locked run list keeps the default phase, at which that cycle hides
# between pclk edges at 10 ns. The design must pass at both periods, and a
# patched copy that drops and retakes every waiting table access must fail
# on the apb_ready edge alone.
PHASE_RUN        := +test=restart +pclk_phase_ns=5
PHASE_PERIODS    := 10 8
PHASE_MUTANT     := tests/cases/regs_wait_retake.patch
PHASE_MUTANT_DIR := build/tb/phase-mutant
PHASE_MUTANT_BIN := $(PHASE_MUTANT_DIR)/Vpce_tb

$(PHASE_MUTANT_BIN): $(SIM_RTL) $(SIM_BENCH) $(PHASE_MUTANT)
	rm -rf $(PHASE_MUTANT_DIR)
	mkdir -p $(PHASE_MUTANT_DIR)/rtl
	cp $(SIM_RTL) $(PHASE_MUTANT_DIR)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(PHASE_MUTANT_DIR) < $(PHASE_MUTANT)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pce_tb --Mdir $(PHASE_MUTANT_DIR) $(SIM_MODELS) $(addprefix $(PHASE_MUTANT_DIR)/,$(SIM_RTL)) \
	  $(SIM_BENCH) > $(PHASE_MUTANT_DIR)/build.log 2>&1 || { tail -40 $(PHASE_MUTANT_DIR)/build.log; exit 1; }

bench-phase: $(SIM_BIN) $(PHASE_MUTANT_BIN)
	@mkdir -p $(SIM_DIR)/logs $(PHASE_MUTANT_DIR)/logs; failed=0; \
	for period in $(PHASE_PERIODS); do \
	  log=$(SIM_DIR)/logs/phase-$$period.log; \
	  timeout 300 ./$(SIM_BIN) $(PHASE_RUN) +verilator+quiet +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %s +period_ns=%s, design\n' $$verdict "$(PHASE_RUN)" $$period; \
	  log=$(PHASE_MUTANT_DIR)/logs/phase-$$period.log; \
	  timeout 300 ./$(PHASE_MUTANT_BIN) $(PHASE_RUN) +verilator+quiet +period_ns=$$period > $$log 2>&1; \
	  errors=$$(grep -c '^ERROR' $$log); \
	  ready=$$(grep -c '^ERROR .*apb_ready rose at' $$log); \
	  if grep -q '^BENCH FAIL' $$log && [ $$errors -gt 0 ] && [ $$errors -eq $$ready ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-4s %s +period_ns=%s, %s: %s errors, %s on apb_ready\n' $$verdict "$(PHASE_RUN)" $$period $(PHASE_MUTANT) $$errors $$ready; \
	done; \
	exit $$failed

.PHONY: bench-phase
