# ----------------------------------------------------------------------------
# scan.mk  Simulator command of the scan shift check
# ----------------------------------------------------------------------------
# $(call scan_shift_sim,NETLIST,FOLDER) simulates the netlist in shift mode,
# without timing, with the chain lengths in FOLDER/scan_chains.svh. The scan
# shift driver runs it through the shell with SCAN_NETLIST and SCAN_FOLDER set,
# so the rule passes those two as shell variables.
scan_shift_sim = $(SIM_TOOL) sim +define+FUNCTIONAL $(TOP_DEFINE) -nospecify --threads 2 --top scan_shift_tb \
  +incdir+$(2) $(KIT_MODELS) $(1) tests/scan/scan_shift_tb.sv
