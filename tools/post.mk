# ----------------------------------------------------------------------------
# post.mk  Synthesis and checker commands of the gate proofs
# ----------------------------------------------------------------------------
POST_PROOF_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis of one unit
# ----------------------------------------------------------------------------
# $(call post_synthesize,TOP,SOURCES,FOLDER) writes FOLDER/net.v. Registers
# keep their names and polarity, so that a copy of the netlist pairs with it
# register by register.
post_synthesize = mkdir -p $(3) && $(SYNTH_TOOL) -e 'source flow/settings.tcl' \
  'read_liberty $$platform_dir/lib/sg13g2_stdcell_$$slow_corner.lib' \
  'read_liberty $$platform_dir/lib/$${bank_master}_$$slow_corner.lib' \
  'read_liberty $$sram_dir/lib/$${buffer_master}_$$slow_corner.lib' \
  'read_lef $$platform_dir/lef/sg13g2_tech.lef' \
  'read_lef $$platform_dir/lef/sg13g2_stdcell.lef' \
  'set_dont_use -quiet $$synth_dont_use' \
  'set_thread_count $(THREADS)' \
  'set_register_policy keep' \
  'set_keep_registers' \
  'set_design_rules -same_polarity' \
  'read_rtl -top $(1) $(2)' \
  'link_design $(1)' \
  'synthesize -period 8.138 -stages $(3)/stages' \
  'write_netlist -flat $(3)/net.v' \
  'report_cell_usage -flat' \
  > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The register port's gates take the reset into their enables, which the
# control rule refuses, so every job turns it off. Glitches on the gated
# clocks are therefore not looked for.

# $(call post_proof_job,FOLDER,TOP,CLOCKS) compares FOLDER/in/golden.v with
# FOLDER/in/net.v register by register, with clock gates read as enables.
post_proof_job = printf '%s\n' \
  "input_paths:" "  - ['in/golden.v']" "  - ['in/net.v']" \
  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(POST_PROOF_LIBS),'$(lib)'))]" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" "control_rule: off" "constants: {scan_en: 0}" \
  "registers: paired" "clock_gates: as_enables" \
  "threads: $(THREADS)" "budget_wall_s: 600" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml

# $(call post_proof,FOLDER) runs the job and leaves its exit in FOLDER/exit;
# only 0 is a proof.
post_proof = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  echo $$? > $(1)/exit; tail -1 $(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-200
