# Simulator and layout tool commands of the project checks, included by tests/tests.mk

KSE_SIM_EXE ?= poppy
KSE_PNR_EXE ?= /usr/local/bin/laypnr

# Placed netlists are written by the layout tool, which reads its own databases
kse_check_layout = $(KSE_PNR_EXE) -exit -no_splash -threads $(KSE_THREADS)

# Flat timing of one corner and mode in the layout tool: $(1) log
# The script prints PASS or FAIL with the worst slack. A run that ends without that line, crashes or
# times out fails too, with the end of its log.
kse_check_flat_timing = timeout $(KSE_FLAT_TIMEOUT) $(kse_check_layout) $(KSE_CHECKS_ROOT)/scripts/flat_timing.tcl \
  > $(1) 2>&1; status=$$?; \
  grep '^\(PASS\|FAIL\) ' $(1) || { tail -n 20 $(1); echo "FAIL flat timing: exit $$status without a verdict, see $(1)"; }; \
  test $$status -eq 0 && grep -q '^PASS ' $(1) && ! grep -q '^FAIL ' $(1)

# Flat timing on a bad input: $(1) log, $(2) report, $(3) setup or hold, $(4) port
# It passes only when the script ends with its FAIL verdict and the worst path starts at that port.
kse_check_flat_timing_fails = timeout $(KSE_FLAT_TIMEOUT) $(kse_check_layout) $(KSE_CHECKS_ROOT)/scripts/flat_timing.tcl \
  > $(1) 2>&1; status=$$?; \
  grep '^\(PASS\|FAIL\) ' $(1) || tail -n 20 $(1); grep '^worst $(3) path ' $(2); \
  test $$status -eq 1 && grep -q '^FAIL .*: worst $(3) slack ' $(1) && ! grep -q '^PASS ' $(1) && \
  grep -qF 'worst $(3) path from $(4) to ' $(2) && echo "flat timing failed on $(4), as this case expects"

# A check passes only when the simulator exits 0, the testbench printed its PASS line and no line failed.
# Only the first ten of the simulator's errors are shown, since a broken design repeats them every cycle.
kse_check_result = status=$$?; \
  grep -v -e '^ERROR: ' -e '^       Time: ' $(1)/run.log; \
  grep -A1 '^ERROR: ' $(1)/run.log | head -n 20; \
  test $$status -eq 0 && grep -q '^PASS' $(1)/run.log && ! grep -q '^FAIL' $(1)/run.log

# RTL run in four states: $(1) run folder with files.f, $(2) testbench, $(3) plusargs
kse_check_rtl = cd $(1) && $(KSE_SIM_EXE) sim -f files.f --top $(2) --seed $(KSE_CHECK_SEED) $(3) \
  > run.log 2>&1; $(call kse_check_result,$(1))

# Netlist run from unknown state with the kit's cell models, timing off: $(1) run folder, $(2) testbench
kse_check_netlist = cd $(1) && $(KSE_SIM_EXE) sim -f files.f -I $(1) --top $(2) --seed $(KSE_CHECK_SEED) \
  -nospecify > run.log 2>&1; $(call kse_check_result,$(1))

# Top grid IR drop
# OpenROAD's power grid analysis of the top's routed layout from its sign-off run, with each partition's
# power spread over its supply pins, then the top's share and the sum per rail: $(1) output folder,
# $(2) partition reports as LEVEL=report.json. It reads the layout as DEF, since OpenROAD cannot read the
# layout tool's databases.
KSE_GRID_EXE ?= openroad
KSE_TOP_IR_RUNS ?= $(KSE_CHECKS_ROOT)/build/signoff
KSE_TOP_IR_TIMEOUT ?= 1800
KSE_TOP_IR_PARTITIONS ?= kse_bank=$(KSE_TOP_IR_RUNS)/kse_bank/report.json \
  kse_fabric=$(KSE_TOP_IR_RUNS)/kse_fabric/report.json
# Each partition's current is drawn where its own run drew it. With KSE_TOP_IR_DRAW empty, it is spread by pin
# length instead, one tap a row height.
KSE_TOP_IR_DRAW ?= kse_bank=$(KSE_TOP_IR_RUNS)/kse_bank/ir kse_fabric=$(KSE_TOP_IR_RUNS)/kse_fabric/ir
KSE_TOP_IR_TAP_PITCH ?= 0.54
# Supply at TT, the corner of the top's power run
KSE_TOP_IR_SUPPLY ?= 0.70

kse_top_ir_env = KSE_IR_DEF=$(KSE_TOP_IR_RUNS)/kse_top/layout/final.def \
  KSE_IR_POWER=$(KSE_TOP_IR_RUNS)/kse_top/power/instances.tsv \
  KSE_IR_LEFS='$(call kse_lefs,kse_top) $(KSE_VIEW_LEFS_kse_top)' \
  KSE_IR_LIBS='$(foreach level,$(KSE_PARTITIONS),$(call kse_views,$(level))/$(level)_typical.lib)' \
  KSE_IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  KSE_IR_SUPPLY=$(KSE_TOP_IR_SUPPLY) \
  KSE_IR_TAP_PITCH=$(KSE_TOP_IR_TAP_PITCH) \
  KSE_IR_DRAW='$(KSE_TOP_IR_DRAW)' \
  KSE_IR_OUT=$(1) \
  KSE_IR_PARTITIONS='$(2)'

kse_top_ir_grid = mkdir -p $(1) && rm -f $(1)/drops.json && $(call kse_top_ir_env,$(1),$(2)) \
  timeout $(KSE_TOP_IR_TIMEOUT) $(KSE_GRID_EXE) -no_splash -no_init -exit -threads $(KSE_THREADS) \
  $(KSE_CHECKS_ROOT)/scripts/top_grid_ir.tcl > $(1)/grid.log 2>&1; status=$$?; \
  grep -e '^top grid IR drop ' -e '^  ' -e '^taps on ' -e '^FAIL ' $(1)/grid.log; \
  test $$status -eq 0 -a -f $(1)/drops.json || { tail -n 20 $(1)/grid.log; \
  echo "FAIL top grid IR drop: the analysis ended with exit $$status, see $(1)/grid.log"; false; }

kse_top_ir_sum = python3 $(KSE_CHECKS_ROOT)/scripts/check_ir_sum.py --top-grid $(1)/drops.json \
  --top-limits $(KSE_CHECKS_ROOT)/signoff/kse_top.limits.toml \
  $(foreach entry,$(2),--partition $(word 2,$(subst =, ,$(entry))))

kse_check_top_grid_ir = $(call kse_top_ir_grid,$(1),$(2)) && $(call kse_top_ir_sum,$(1),$(2))

# A bad input passes only when the analysis ran and the top's share failed.
kse_check_top_grid_ir_fails = $(call kse_top_ir_grid,$(1),$(2)) && { $(call kse_top_ir_sum,$(1),$(2)) \
  > $(1)/sum.log; status=$$?; cat $(1)/sum.log; test $$status -eq 1 && grep -q '^FAIL top grid IR drop ' $(1)/sum.log; } && \
  echo "the top grid check failed on this case, as it must"

.PHONY: check-top-grid-ir check-top-grid-ir-case
check-top-grid-ir:
	$(call kse_check_top_grid_ir,$(KSE_CHECKS_BUILD)/top_grid_ir,$(KSE_TOP_IR_PARTITIONS))

# Bad input: the bank's report with ten times its power
KSE_TOP_IR_CASE_PARTITIONS = kse_bank=$(KSE_CHECKS_ROOT)/tests/cases/ir_sum/bank_tenfold.json \
  kse_fabric=$(KSE_TOP_IR_RUNS)/kse_fabric/report.json
check-top-grid-ir-case:
	$(call kse_check_top_grid_ir_fails,$(KSE_CHECKS_BUILD)/top_grid_ir/bank_tenfold,$(KSE_TOP_IR_CASE_PARTITIONS))
