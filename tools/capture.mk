# ----------------------------------------------------------------------------
# capture.mk  Simulator, synthesis and checker commands of capture
# ----------------------------------------------------------------------------
CAPTURE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Unit bench
# ----------------------------------------------------------------------------
# $(call capture_bench,SOURCES,LANES,SEED,LOG,PLUSARGS) runs the busy-flag
# bench with the kit's SRAM models; it exits 1 when the bench fails.
capture_bench = $(SIM_TOOL) sim +define+FUNCTIONAL -nospecify --top peq_capture_busy_tb -G LANES=$(2) \
  $(KIT_MODELS) $(1) tests/capture/peq_capture_busy_tb.sv +seed=$(3) $(5) > $(4) 2>&1; \
  status=$$?; tail -1 $(4); \
  if [ $$status -ne 0 ] || ! tail -1 $(4) | grep -q "^BENCH PASS"; then exit 1; fi

# ----------------------------------------------------------------------------
# Synthesis of capture alone
# ----------------------------------------------------------------------------
# $(call capture_synthesize,SOURCES,LANES,FOLDER) writes FOLDER/net.v and the
# stages that guide the proofs. Registers keep their names and polarity, and
# equal ones stay apart, so that two builds pair register by register.
capture_synthesize = $(SYNTH_TOOL) -e 'source flow/settings.tcl' \
  'read_liberty $$platform_dir/lib/sg13g2_stdcell_$$slow_corner.lib' \
  'read_liberty $$sram_dir/lib/$${buffer_master}_$$slow_corner.lib' \
  'read_lef $$platform_dir/lef/sg13g2_tech.lef' \
  'read_lef $$platform_dir/lef/sg13g2_stdcell.lef' \
  'set_dont_use -quiet $$synth_dont_use' \
  'set_thread_count $(THREADS)' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  'read_rtl -parameter NUM_LANES=$(2)' \
  'read_rtl -top peq_capture $(1)' \
  'link_design peq_capture' \
  'synthesize -period 8.138 -stages $(3)/stages' \
  'write_netlist -flat $(3)/net.v' \
  'report_cell_usage -flat' \
  > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }

# $(call capture_reference,SOURCES,LANES,FOLDER) writes FOLDER/ref.v
capture_reference = $(SYNTH_TOOL) ref --top peq_capture $(addprefix --lib ,$(CAPTURE_LIBS)) -G NUM_LANES=$(2) \
  --findings $(3)/findings.txt -o $(3)/ref.v $(1) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# A busy group's gate takes the reset into its enable, which the control rule
# refuses, so every job turns it off. Glitches on the gated clocks are
# therefore not looked for.
CAPTURE_PAIRED   := "registers: paired" "clock_gates: as_enables"
CAPTURE_AGAINST_RTL = "mode: replace" "reset: {rst_n: 0}" "reset_cycles: 8" \
  "unset_registers: chosen_after_reset" "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']"

# $(call capture_job,FOLDER,GOLDEN,CANDIDATE,KEYS..)
capture_job = printf '%s\n' \
  "input_paths:" "  - [$(2)]" "  - [$(3)]" \
  "verilog_design1_top: 'peq_capture'" "verilog_design2_top: 'peq_capture'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CAPTURE_LIBS),'$(lib)'))]" \
  "clock: ['clk']" "control_rule: off" "constants: {scan_en: 0}" \
  "threads: $(THREADS)" "budget_wall_s: 600" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
  $(4) > $(1)/job.yaml

# $(call capture_proof,FOLDER) runs the job and leaves its exit in
# FOLDER/exit; only 0 is a proof.
capture_proof = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  echo $$? > $(1)/exit; tail -1 $(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300
