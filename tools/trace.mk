# ----------------------------------------------------------------------------
# trace.mk  Simulator command of the port trace
# ----------------------------------------------------------------------------
# $(call port_trace_sim,RTL,PLUSARGS,TRACE,LOG) runs one test of the top-level
# testbench with the port monitor bound to the top, and exits 1 unless the
# test ends with BENCH PASS. The trace driver runs it through the shell with
# TRACE_RTL, TRACE_PLUSARGS, TRACE_FILE and TRACE_LOG set, so the rule passes
# those as shell variables. The array checks are left out, because they name
# signals inside the RTL, which the respin may change, and x-checks runs them.
port_trace_sim = $(SIM_TOOL) sim +define+FUNCTIONAL $(TOP_DEFINE) $(BENCH_DEFINES) -nospecify --top douala_peq_tb \
  $(KIT_MODELS) $(1) $(BENCH_DIR)/douala_peq_tb.sv $(TRACE_MONITOR) $(2) +port_trace=$(3) > $(4) 2>&1; \
  status=$$?; if [ $$status -ne 0 ] || ! tail -1 $(4) | grep -q "^BENCH PASS"; then tail -3 $(4); exit 1; fi
