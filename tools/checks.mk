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
