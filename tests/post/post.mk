# ----------------------------------------------------------------------------
# post.mk  Clock gate activity and the power table
# ----------------------------------------------------------------------------
post_default_goal := $(.DEFAULT_GOAL)

.PHONY: gate-activity gate-activity-fails gate-proofs gate-proofs-fails power-table power-table-fails

POST_DIR ?= $(CHECK_DIR)/post

# ----------------------------------------------------------------------------
# Gate activity
# ----------------------------------------------------------------------------
# The sustained run is simulated twice: once as the bench runs it, which
# gives the power window, and once with a counter bound into every clock
# gate, which counts the edges at which the gate is open inside that window.
GATE_ACTIVITY_MONITOR := tests/post/gate_activity.sv
GATE_ACTIVITY_TABLE   := $(POST_DIR)/gate_activity.txt

# $(call gate_activity_run,RTL,FROM,TO,LOG)
gate_activity_run = $(call bench_test,$(1) $(GATE_ACTIVITY_MONITOR),sustained +activity_from_ns=$(2) +activity_to_ns=$(3),$(4))

# $(call gate_activity_summary,LOG) prints the open share of each gate, and
# exits 1 when no gate was counted or an enable was unknown in the window.
gate_activity_summary = awk ' \
  /^GATE / { name = $$2; sub(/^[^.]*\.dut\./, "", name); sub(/\.u_activity$$/, "", name); \
             rows[++count] = sprintf("%-64s %8d %8d %7.2f", name, $$4, $$8, 100.0 * $$4 / $$8); \
             if ($$6 != 0) unknown = unknown " " name } \
  END { if (count == 0) { print "gate-activity: no gate was counted"; exit 1 } \
        printf "%-64s %8s %8s %7s\n", "Gate", "Open", "Edges", "Open, %"; \
        for (i = 1; i <= count; i++) print rows[i]; \
        if (unknown != "") { print "gate-activity: unknown enables at" unknown; exit 1 } }' $(1)

gate-activity:
	@mkdir -p $(POST_DIR)
	@$(call bench_test,$(SIM_RTL_FILES),sustained,$(POST_DIR)/sustained.log)
	@from=$$(sed -n 's/^FIGURE peak_from_ns //p' $(POST_DIR)/sustained.log); \
	to=$$(sed -n 's/^FIGURE peak_to_ns //p' $(POST_DIR)/sustained.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "gate-activity: the sustained run gave no window"; exit 1; fi; \
	( $(call gate_activity_run,$(SIM_RTL_FILES),$$from,$$to,$(POST_DIR)/gate_activity.log) ) || exit 1; \
	{ echo "Open edges of each clock gate in the sustained run, from $$from to $$to ns"; echo; \
	  $(call gate_activity_summary,$(POST_DIR)/gate_activity.log); } > $(GATE_ACTIVITY_TABLE); \
	status=$$?; cat $(GATE_ACTIVITY_TABLE); exit $$status

# The failing inputs are a window that ends after the run, and the register
# port's read gate with an unknown enable, which the sustained run does not
# otherwise notice because it reads no register.
GATE_FAILS_DIR := $(POST_DIR)/gate_activity_fails
GATE_FAILS_RTL := $(subst rtl/peq_regs.sv,$(GATE_FAILS_DIR)/peq_regs.sv,$(SIM_RTL_FILES))

gate-activity-fails:
	rm -rf $(GATE_FAILS_DIR) && mkdir -p $(GATE_FAILS_DIR)
	sed "s/\.enable    (read_load),/.enable    (1'bx),/" rtl/peq_regs.sv > $(GATE_FAILS_DIR)/peq_regs.sv
	@! cmp -s rtl/peq_regs.sv $(GATE_FAILS_DIR)/peq_regs.sv || { echo "gate-activity-fails: the read gate was not found"; exit 1; }
	@if ( $(call gate_activity_run,$(SIM_RTL_FILES),0,1e12,$(GATE_FAILS_DIR)/late.log) ) > /dev/null; then \
	  echo "gate-activity passed a window that ends after the run"; exit 1; \
	elif ! grep -q "before the window did" $(GATE_FAILS_DIR)/late.log; then \
	  echo "gate-activity failed a window that ends after the run, but not on the window"; exit 1; \
	else echo "gate-activity: a window that ends after the run fails"; fi
	@( $(call gate_activity_run,$(GATE_FAILS_RTL),0,100000,$(GATE_FAILS_DIR)/unknown.log) ) > /dev/null || \
	  { echo "gate-activity-fails: the run with an unknown read enable failed in the bench"; exit 1; }
	@if $(call gate_activity_summary,$(GATE_FAILS_DIR)/unknown.log) > $(GATE_FAILS_DIR)/unknown.txt; then \
	  echo "gate-activity passed an unknown enable"; exit 1; \
	else tail -1 $(GATE_FAILS_DIR)/unknown.txt; fi

# ----------------------------------------------------------------------------
# Gate proofs
# ----------------------------------------------------------------------------
# Each unit is built alone, and a copy of its netlist has the enables of its
# hold gates tied to 1. A hold gate clocks registers that keep their own hold
# logic, so the copy must equal the netlist register by register, which shows
# the gate transparent.
POST_PROOF_DIR = $(realpath build)$(patsubst build%,%,$(POST_DIR))/proofs
POST_PROOFS   := peq_post peq_tap_store peq_regs peq_sequencer peq_capture

peq_post_SOURCES      := rtl/peq_clock_gate.sv rtl/peq_post_mac.sv rtl/peq_post_divider.sv rtl/peq_post.sv
peq_post_GATES        := u_write_gate.u_cell u_factor_gate.u_cell u_beat_gate.u_cell u_divider.u_divide_gate.u_cell \
                         u_scale_gate.u_cell u_mac.u_sum_gate.u_cell u_mac.u_result_gate.u_cell
peq_post_CLOCKS       := clk
peq_tap_store_SOURCES := rtl/peq_clock_gate.sv rtl/peq_sram_1p512x64.sv rtl/peq_store_channel.sv rtl/peq_tap_store.sv
peq_tap_store_GATES   := u_command_gate.u_cell u_access_gate.u_cell
peq_tap_store_CLOCKS  := clk
peq_regs_SOURCES      := rtl/peq_clock_gate.sv rtl/peq_sync.sv rtl/peq_regs.sv
peq_regs_GATES        := u_command_gate.u_cell u_read_gate.u_cell u_count_gate.u_cell
peq_regs_CLOCKS       := clk reg_clk
peq_sequencer_SOURCES := rtl/peq_clock_gate.sv rtl/peq_sequencer.sv
peq_sequencer_GATES   := u_tap_gate.u_cell
peq_sequencer_CLOCKS  := clk
peq_capture_SOURCES   := rtl/peq_clock_gate.sv rtl/peq_sram_2p256x32.sv rtl/peq_capture_round.sv rtl/peq_capture.sv
peq_capture_GATES     := gen_lane[0].u_read_gate.u_cell gen_lane[1].u_read_gate.u_cell
peq_capture_CLOCKS    := clk

# $(call gate_proof,UNIT,SOURCES,FOLDER)
define gate_proof
	$(call post_synthesize,$(1),$(2),$(3)/build)
	$(PYTHON) tests/post/force_gates.py $(3)/build/net.v $(3)/build/forced.v $($(1)_GATES)
	mkdir -p $(3)/in && cp $(3)/build/net.v $(3)/in/golden.v && cp $(3)/build/forced.v $(3)/in/net.v
	$(call post_proof_job,$(3),$(1),$($(1)_CLOCKS))
	$(call post_proof,$(3))
endef

gate-proofs:
	rm -rf $(POST_PROOF_DIR) && mkdir -p $(POST_PROOF_DIR)
	$(call gate_proof,peq_post,$(peq_post_SOURCES),$(POST_PROOF_DIR)/peq_post)
	$(call gate_proof,peq_tap_store,$(peq_tap_store_SOURCES),$(POST_PROOF_DIR)/peq_tap_store)
	$(call gate_proof,peq_regs,$(peq_regs_SOURCES),$(POST_PROOF_DIR)/peq_regs)
	$(call gate_proof,peq_sequencer,$(peq_sequencer_SOURCES),$(POST_PROOF_DIR)/peq_sequencer)
	$(call gate_proof,peq_capture,$(peq_capture_SOURCES),$(POST_PROOF_DIR)/peq_capture)
	@status=0; for unit in $(POST_PROOFS); do \
	  code=$$(cat $(POST_PROOF_DIR)/$$unit/exit 2>/dev/null || echo none); \
	  if [ "$$code" = 0 ]; then echo "gate-proofs: the hold gates of $$unit are transparent"; \
	  else echo "gate-proofs: $$unit gave exit $$code, not 0"; status=1; fi; \
	done; exit $$status

# The failing input is merge_wdata loaded in every cycle that its gate is
# open, so that the gate alone holds it. Forcing the gate on must then be
# refused, with merge_wdata among the registers that differ.
POST_PROOF_FAILS_DIR = $(POST_PROOF_DIR)_fails
POST_NO_HOLD         = $(POST_PROOF_FAILS_DIR)/peq_post.sv

gate-proofs-fails:
	rm -rf $(POST_PROOF_FAILS_DIR) && mkdir -p $(POST_PROOF_FAILS_DIR)
	perl -0pe 's/if \(write_pending_q\) begin\n(\s*merge_wdata <= pair_word;)/if (1\x27b1) begin\n$$1/' rtl/peq_post.sv > $(POST_NO_HOLD)
	@! cmp -s rtl/peq_post.sv $(POST_NO_HOLD) || { echo "gate-proofs-fails: the merge_wdata hold was not found"; exit 1; }
	$(call gate_proof,peq_post,$(subst rtl/peq_post.sv,$(POST_NO_HOLD),$(peq_post_SOURCES)),$(POST_PROOF_FAILS_DIR)/peq_post)
	@code=$$(cat $(POST_PROOF_FAILS_DIR)/peq_post/exit 2>/dev/null || echo none); \
	if [ "$$code" = 0 ] || [ "$$code" = none ]; then echo "gate-proofs-fails: exit $$code with merge_wdata held by its gate alone"; exit 1; \
	elif ! grep -q "merge_wdata" $(POST_PROOF_FAILS_DIR)/peq_post/run.log; then \
	  echo "gate-proofs-fails: exit $$code, but merge_wdata is not named"; exit 1; \
	else echo "gate-proofs-fails: merge_wdata held by its gate alone is refused (exit $$code)"; fi

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
# Sign-off's per-instance report at the typical corner, with the final DEF,
# split by cell class, unit and register group. POWER_RUN names another run
# folder of sign-off, with POWER_DEF its layout.
POWER_RUN      ?= $(CHECK_DIR)/signoff/power_typ_1p20V_25C
POWER_DEF      ?= $(FINAL_DEF)
POWER_TABLE    := $(POST_DIR)/power_table.rst
POWER_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_SCOPE     = $(if $(filter douala_peq,$(DESIGN)),,--scope u_peq)
POWER_GROUPS   := --group "lane taps=gen_lane[[]*[]].u_lane.u_ring.ring_*,gen_lane[[]*[]].u_lane.u_ring.gen_word*,gen_lane[[]*[]].u_lane.u_ring.head_*_q*,gen_lane[[]*[]].u_lane.u_ring.update_*_q*" \
                  --group "tap ring unit=gen_lane[[]*[]].u_lane.u_ring.*" \
                  --group "busy flags=u_capture.busy_q[[][]]" \
                  --group "multiply-accumulate=u_post.u_mac.*" \
                  --group "divider=u_post.u_divider.*" \
                  --group "store commands=u_store.addr_q[[][]],u_store.write_data_q[[][]],u_store.write_half_q[[][]]" \
                  --group "store taps=u_store.gen_channel[[][]].u_channel.tap[[][]]" \
                  --group "post write and beat=u_post.merge_wdata[[][]],u_post.coef_data[[][]],u_post.coef_tag[[][]],u_post.coef_last" \
                  --group "register counters=u_regs.bursts_q[[][]],u_regs.sets_q[[][]],u_regs.drops_*,u_regs.drop_last_*"
POWER_TABLE_RUN = $(PYTHON) scripts/power_table.py $(addprefix --lib ,$(POWER_LIBS)) $(POWER_SCOPE) --def $(POWER_DEF)

power-table:
	@mkdir -p $(POST_DIR)
	$(POWER_TABLE_RUN) $(POWER_RUN)/power/instances.tsv $(POWER_GROUPS) --registers 40 \
	  --title "Power of $(DESIGN), $(notdir $(POWER_RUN))" -o $(POWER_TABLE) > /dev/null
	@sed -n '/^Power by cell class/,/^Power by unit/{/^Power by unit/!p};/^The classes beside/,$$p' $(POWER_TABLE)

# The failing inputs are a missing report, a report with a power that is not
# a number, and a report without one flop, whose classes then miss sign-off's
# total. Each copy keeps the run's report.json beside it.
POWER_FAILS_DIR := $(POST_DIR)/power_table_fails

power-table-fails:
	rm -rf $(POWER_FAILS_DIR) && mkdir -p $(POWER_FAILS_DIR)/garbled/power $(POWER_FAILS_DIR)/short/power
	cp $(POWER_RUN)/report.json $(POWER_FAILS_DIR)/garbled/
	cp $(POWER_RUN)/report.json $(POWER_FAILS_DIR)/short/
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $$2 ~ /dfrbp/ && !done { $$3 = "n/a"; done = 1 } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_FAILS_DIR)/garbled/power/instances.tsv
	awk -F'\t' 'NR > 1 && $$2 ~ /dfrbp/ && !done { done = 1; next } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_FAILS_DIR)/short/power/instances.tsv
	@for case in missing garbled short; do \
	  if $(POWER_TABLE_RUN) $(POWER_FAILS_DIR)/$$case/power/instances.tsv > $(POWER_FAILS_DIR)/$$case.log 2>&1; then \
	    echo "power-table passed the $$case report"; exit 1; \
	  else echo "power-table: the $$case report fails: $$(tail -1 $(POWER_FAILS_DIR)/$$case.log | cut -c1-160)"; fi; \
	done

.DEFAULT_GOAL := $(post_default_goal)
