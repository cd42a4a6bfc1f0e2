# ----------------------------------------------------------------------------
# tools.mk  Synthesis, layout and equivalence commands
# ----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
EQUIV_TOOL     := eqcheck
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LOG)
synthesize = RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
  RTL_PARAMETERS="$(RTL_PARAMETERS)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) DESIGN_DIR=$(CURDIR) \
  $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG) runs one stage script of flow/
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
layout = $(LAYOUT_RUN) $(1) > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The proof runs in two steps: the synthesized netlist against the RTL, guided
# by the stages of synthesis, and the placed netlist against the synthesized
# one, register by register. The checker refuses links and inputs in its own
# folder, so each step runs in the real folder under build/, with its inputs
# one level below. Scan outputs are tied low in the RTL, so they are taken off
# every side, and scan_en is held at 0.
#
# The RTL leaves some values open (reads past the end of an array and unique
# case statements with no matching arm, which the reference writes as x). The
# proof takes such an x as any value, so the netlist may hold any value there.
EQUIV_DIR  = $(realpath build)$(patsubst build%,%,$(FLOW_DIR))/eqcheck
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call without_scan_out,NETLIST,COPY)
without_scan_out = perl -0pe 's/(module $(DESIGN)\s*\()(.*?)(\);)/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . $$3/se; \
  s/^\s*output\s*(\[\d+:0\])?\s*scan_out\s*;/ wire $$1 scan_out;/m' $(1) > $(2)

# $(call without_spare_flops,NETLIST) puts a low tie cell, in place, in the
# stead of each spare flop of a layout netlist. The synthesized netlist has
# no partner for it, so a register-by-register proof can't pair it, and its
# output reaches only the next flop's scan data pin, which scan_en at 0
# leaves unread. A spare output on any other pin makes the proof fail.
without_spare_flops = perl -0pi -e 's/\bsg13g2_sdfrbp_\d+\s+(spare_\d+_flop_\d+)\s*\((.*?)\);/my ($$n, $$p) = ($$1, $$2); \
  $$p =~ m{\.Q\(([^()]*)\)} ? "sg13g2_tielo $$n (.L_LO($$1));" : ""/gse' $(1)

# $(call equivalence_job,FOLDER,GOLDEN,CANDIDATE,KEYS..)
equivalence_job = printf '%s\n' \
  "input_paths:" "  - [$(2)]" "  - [$(3)]" \
  "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "clock: ['clk', 'reg_clk']" "control_rule: off" "constants: {scan_en: 0}" \
  "threads: $(THREADS)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
  $(4) > $(1)/job.yaml

# $(call equivalence_run,FOLDER,NAME)
equivalence_run = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  status=$$?; tail -3 $(1)/run.log | cut -c1-400; \
  if [ $$status -ne 0 ]; then echo "Equivalence, $(2): not proved (exit $$status)"; exit 1; fi; \
  echo "Equivalence, $(2): proved"

# $(call equivalence,SYNTHESIZED,PLACED,STAGES)
define equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in
	$(call equivalence_reference)
	$(call without_scan_out,$(1),$(EQUIV_DIR)/rtl/in/net.v)
	$(call without_scan_out,$(2),$(EQUIV_DIR)/layout/in/placed.v)
	$(call without_spare_flops,$(EQUIV_DIR)/layout/in/placed.v)
	cp $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_DIR)/layout/in/synth.v
	cp -r $(3) $(EQUIV_DIR)/rtl/in/stages
	$(call equivalence_rtl_job)
	$(call equivalence_job,$(EQUIV_DIR)/layout,'in/synth.v','in/placed.v',"registers: paired" "budget_wall_s: 600")
	$(call equivalence_run,$(EQUIV_DIR)/layout,placed against synthesized)
	$(call equivalence_run,$(EQUIV_DIR)/rtl,synthesized against RTL)
endef

# $(call equivalence_synthesis,SYNTHESIZED,STAGES) proves the synthesized
# netlist alone against the RTL
define equivalence_synthesis
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/rtl/in
	$(call equivalence_reference)
	$(call without_scan_out,$(1),$(EQUIV_DIR)/rtl/in/net.v)
	cp -r $(2) $(EQUIV_DIR)/rtl/in/stages
	$(call equivalence_rtl_job)
	$(call equivalence_run,$(EQUIV_DIR)/rtl,synthesized against RTL)
endef

equivalence_reference = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix -G ,$(RTL_PARAMETERS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/rtl/findings.txt \
	  -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/rtl/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/rtl/ref.log; exit 1; }

equivalence_rtl_job = $(call equivalence_job,$(EQUIV_DIR)/rtl,'in/ref.v'$(comma) 'in/ref.v.boxes',\
	  'in/net.v'$(comma) 'in/ref.v.boxes',"mode: replace" "reset: {rst_n: 0$(comma) reg_rst_n: 0}" \
	  "reset_cycles: 8" "unset_registers: chosen_after_reset" "golden_x: dont_care" "coarse_cells: true" \
	  "hints: ['in/stages']" "budget_wall_s: 600")

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# $(call xcheck,DEFINES,LOG) simulates the top from X in four states with the
# kit's cell and SRAM models and no timing; it exits 1 on an error.
SIM_TOOL    := poppy
KIT_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
xcheck = $(SIM_TOOL) sim +define+FUNCTIONAL $(TOP_DEFINE) $(1) -nospecify --top x_after_reset_tb \
  $(KIT_MODELS) $(SIM_RTL_FILES) tests/xcheck/x_after_reset_tb.sv $(X_CHECKS) > $(2) 2>&1; \
  status=$$?; tail -3 $(2); exit $$status

# ----------------------------------------------------------------------------
# BIST fault bench
# ----------------------------------------------------------------------------
# $(call bist_fault,RTL,LOG) runs BIST on the RTL with a stuck bit forced on a
# symbol buffer's port B; it exits 1 when the bench fails.
bist_fault = $(SIM_TOOL) sim +define+FUNCTIONAL $(TOP_DEFINE) -nospecify --top bist_fault_tb $(KIT_MODELS) \
  $(1) tests/bist_fault/bist_fault_tb.sv $(X_CHECKS) > $(2) 2>&1; \
  status=$$?; tail -2 $(2); \
  if [ $$status -ne 0 ] || ! tail -1 $(2) | grep -q "^BENCH PASS"; then exit 1; fi

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
# $(call bench_test,RTL,TEST,LOG) runs one test of the top-level testbench on
# the RTL, with the array checks bound in; it exits 1 when the test fails.
bench_test = $(SIM_TOOL) sim +define+FUNCTIONAL $(TOP_DEFINE) $(BENCH_DEFINES) -nospecify --top douala_peq_tb $(KIT_MODELS) \
  $(1) $(BENCH_DIR)/douala_peq_tb.sv $(X_CHECKS) +test=$(2) > $(3) 2>&1; \
  status=$$?; if [ $$status -ne 0 ] || ! tail -1 $(3) | grep -q "^BENCH PASS"; then tail -3 $(3); exit 1; fi
