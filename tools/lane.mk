# ----------------------------------------------------------------------------
# lane.mk  Simulator and synthesis commands of the lane checks
# ----------------------------------------------------------------------------
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ----------------------------------------------------------------------------
# Tap word bench
# ----------------------------------------------------------------------------
# $(call tap_bench,RTL,PLUSARGS,LOG) runs the tap word bench in four states
# against the release 1.2 ring; it exits 1 when the run fails.
tap_bench = $(SIM_TOOL) sim +define+FUNCTIONAL -nospecify --top peq_tap_ring_tb $(CELL_MODELS) \
  $(1) $(TAP_BENCH) $(2) > $(3) 2>&1; \
  status=$$?; tail -4 $(3); if [ $$status -ne 0 ] || ! tail -1 $(3) | grep -q "^BENCH PASS"; then exit 1; fi

# ----------------------------------------------------------------------------
# Tap path synthesis
# ----------------------------------------------------------------------------
# $(call tap_synthesis,RTL,FOLDER) synthesizes the block as the flow does,
# into FOLDER, and then reports the latest paths into the tap registers. The
# path reports leave the buffers of wide fan-outs to layout, as the flow does,
# while the closing estimate counts them as built.
TAP_PATH_REPORTS = "report_estimate -path_count 4" \
  "report_checks -to {*u_ring.ring_?\[17\]* *u_ring.gen_word*} -format full" \
  "report_checks -to {*u_ring.handoff_i* *u_ring.handoff_q*} -format full" \
  "report_checks -to {*u_ring.ring_?\[0\]* *u_ring.head_*_q* *u_ring.update_*_q*} -format full"

tap_synthesis = mkdir -p $(2) && FLOW_DIR=$(2) RTL_FILES="$(1)" RTL_INCLUDES="$(RTL_INCLUDES)" \
  RTL_PARAMETERS="$(RTL_PARAMETERS)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) DESIGN_DIR=$(CURDIR) \
  $(SYNTH_TOOL) -e "source tools/synth.tcl" $(TAP_PATH_REPORTS) > $(2)/synth.log 2>&1 \
  || { tail -40 $(2)/synth.log; exit 1; }
