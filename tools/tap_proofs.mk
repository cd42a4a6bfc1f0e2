# ----------------------------------------------------------------------------
# tap_proofs.mk  Synthesis and checker commands of the tap word proofs
# ----------------------------------------------------------------------------
TAP_PROOF_LIB  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TAP_PROOF_TOP := peq_tap_ring_harness

# ----------------------------------------------------------------------------
# Synthesis of the ring in its harness
# ----------------------------------------------------------------------------
# $(call tap_proof_synthesize,SOURCES,FOLDER) writes FOLDER/net.v and the
# stages that guide the proofs, and prints the cell count. Registers keep
# their names and polarity.
tap_proof_synthesize = $(SYNTH_TOOL) -e 'source flow/settings.tcl' \
  'read_liberty $$platform_dir/lib/sg13g2_stdcell_$$slow_corner.lib' \
  'read_lef $$platform_dir/lef/sg13g2_tech.lef' \
  'read_lef $$platform_dir/lef/sg13g2_stdcell.lef' \
  'set_dont_use -quiet $$synth_dont_use' \
  'set_thread_count $(THREADS)' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  'read_rtl -top $(TAP_PROOF_TOP) $(1)' \
  'link_design $(TAP_PROOF_TOP)' \
  'synthesize -period 8.138 -stages $(2)/stages' \
  'write_netlist -flat $(2)/net.v' \
  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
  grep "\[FLOW-040\]" $(2)/synth.log | cut -c1-100

# $(call tap_proof_reference,SOURCES,FOLDER) writes FOLDER/ref.v
tap_proof_reference = $(SYNTH_TOOL) ref --top $(TAP_PROOF_TOP) --lib $(TAP_PROOF_LIB) \
  --findings $(2)/findings.txt -o $(2)/ref.v $(1) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The gates of registers with a reset take the reset into their enables,
# which the control rule refuses, so every job turns it off. Glitches on the
# gated clocks are therefore not looked for.
#
# TAP_FROM_RESET starts both designs with a reset, after which rst_n is free.
# TAP_RESET_HELD holds rst_n high and names no reset, so the candidate starts
# in any state and the golden has to match it from some state of its own.
TAP_FROM_RESET = "mode: replace" "constants: {scan_en: 0}" "reset: {rst_n: 0}" "reset_cycles: 8" \
  "unset_registers: chosen_after_reset" "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']"
TAP_RESET_HELD = "mode: replace" "constants: {scan_en: 0, rst_n: 1}" "golden_x: dont_care" \
  "coarse_cells: true" "hints: ['in/stages']"

# $(call tap_proof_job,FOLDER,KEYS..) compares in/net.v against in/ref.v
tap_proof_job = printf '%s\n' \
  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TAP_PROOF_TOP)'" "verilog_design2_top: '$(TAP_PROOF_TOP)'" \
  "liberty_files: ['$(TAP_PROOF_LIB)']" "clock: ['clk']" "control_rule: off" \
  "threads: $(THREADS)" "budget_wall_s: 600" "report_json: 'report.json'" "log_file: 'eqcheck.log'" \
  "trace_vcd: 'difference.vcd'" $(2) > $(1)/job.yaml

# $(call tap_proof_run,FOLDER) runs the job and leaves its exit in
# FOLDER/exit and its wall time in FOLDER/seconds; only 0 is a proof.
tap_proof_run = cd $(1) && start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  echo $$? > $(1)/exit; echo $$(( $$(date +%s) - start )) > $(1)/seconds; \
  grep -h "Verdict" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300
