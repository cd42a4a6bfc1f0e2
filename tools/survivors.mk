# ----------------------------------------------------------------------------
# survivors.mk  Synthesis and checker commands of the survivor proofs
# ----------------------------------------------------------------------------
SURVIVOR_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis of one unit
# ----------------------------------------------------------------------------
# $(call survivor_synthesize,TOP,SOURCES,PARAMETERS,FOLDER) writes
# FOLDER/net.v and the stages that guide the proofs
survivor_synthesize = mkdir -p $(4) && $(SYNTH_TOOL) -e 'source flow/settings.tcl' \
  'read_liberty $$platform_dir/lib/sg13g2_stdcell_$$slow_corner.lib' \
  'read_liberty $$sram_dir/lib/$${buffer_master}_$$slow_corner.lib' \
  'read_lef $$platform_dir/lef/sg13g2_tech.lef' \
  'read_lef $$platform_dir/lef/sg13g2_stdcell.lef' \
  'set_dont_use -quiet $$synth_dont_use' \
  'set_thread_count $(THREADS)' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  $(foreach parameter,$(3),'read_rtl -parameter $(parameter)') \
  'read_rtl -top $(1) $(2)' \
  'link_design $(1)' \
  'synthesize -period 8.138 -stages $(4)/stages' \
  'write_netlist -flat $(4)/net.v' \
  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# $(call survivor_reference,TOP,SOURCES,PARAMETERS,FOLDER) writes FOLDER/ref.v
survivor_reference = mkdir -p $(4) && $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SURVIVOR_LIBS)) \
  $(addprefix -G ,$(3)) --findings $(4)/findings.txt -o $(4)/ref.v $(2) > $(4)/ref.log 2>&1 \
  || { tail -20 $(4)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Registers are free, not paired, and both designs start from a reset of
# four clock ticks, after which rst_n is free. An x of the reference is not
# taken as a don't care. The control rule is off, so glitches on the gated
# clocks are not looked for.

# $(call survivor_job,FOLDER,TOP) compares FOLDER/in/net.v with FOLDER/in/ref.v
survivor_job = printf '%s\n' \
  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SURVIVOR_LIBS),'$(lib)'))]" \
  "clock: ['clk']" "control_rule: off" "constants: {scan_en: 0}" \
  "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 4" "golden_x: free" "coarse_cells: true" "hints: ['in/stages']" \
  "threads: $(THREADS)" "budget_wall_s: 600" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
  "trace_vcd: 'difference.vcd'" > $(1)/job.yaml

# $(call survivor_proof,FOLDER) runs the job and leaves its exit in
# FOLDER/exit and its wall time in FOLDER/seconds; only 0 is a proof.
survivor_proof = cd $(1) && start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  echo $$? > $(1)/exit; echo $$(( $$(date +%s) - start )) > $(1)/seconds
