# ----------------------------------------------------------------------------
# capture.mk  Busy-flag bench and proofs of capture
# ----------------------------------------------------------------------------
# Capture as release 1.2 left it is the reference of the bench and of the
# proofs. It is taken from that commit into the build folder.
CAPTURE_BASELINE := c336028
CAPTURE_DIR      := $(CHECK_DIR)/capture
CAPTURE_WORK      = $(realpath build)$(patsubst build%,%,$(CAPTURE_DIR))
CAPTURE_LANES    := $(if $(filter douala_peq_2lane,$(BLOCK)),2,$(NUM_LANES))
CAPTURE_UNITS    := rtl/peq_clock_gate.sv rtl/peq_sram_2p256x32.sv rtl/peq_capture_round.sv
CAPTURE_SEEDS    := 1 2 3
CAPTURE_BASE_RTL  = $(CAPTURE_WORK)/baseline/peq_capture.sv
CAPTURE_BENCH_RTL = $(CAPTURE_WORK)/baseline/peq_capture_base.sv

# The failing input keeps a flag of an open group only when its own tag is
# set, so every other flag of the group loads 0.
CAPTURE_HOLD_TEXT := end else if (clear_valid && clear_tag == 9'(8*g + i)) begin
CAPTURE_NO_HOLD    = $(CAPTURE_WORK)/no_hold/peq_capture.sv

.PHONY: busy-bench busy-bench-fails busy-proofs busy-proofs-fails busy-locked-runs capture-baseline capture-no-hold

# ----------------------------------------------------------------------------
# Baseline and failing input
# ----------------------------------------------------------------------------
# The BIST read word of release 1.3 loads only for a compare, behind a gate
# of its own that gate-proofs covers. A symbol held through maintenance
# records a coef_last of its modem as at any other time, which release 1.2
# did only outside maintenance. The reference takes both, so that the paired
# proofs compare the busy flags' logic alone.
capture-baseline:
	@mkdir -p $(CAPTURE_WORK)/baseline
	git show $(CAPTURE_BASELINE):rtl/peq_capture.sv | perl -0pe \
	  's/always_ff \@\(posedge clk\) begin\n(\s*)read_word_q <= (port_b_q \? b_dout : a_dout);\n(\s*)end/always_ff \@(posedge clk) begin\n$$1if (check_q) begin\n$$1  read_word_q <= $$2;\n$$1end\n$$3end/; \
	   s/held_valid_q && !stopped_q && set_done/held_valid_q && set_done/' \
	  > $(CAPTURE_BASE_RTL)
	@grep -q "if (check_q) begin" $(CAPTURE_BASE_RTL) || { echo "capture-baseline: the read word's load was not found"; exit 1; }
	@grep -q "if (held_valid_q && set_done" $(CAPTURE_BASE_RTL) || { echo "capture-baseline: the held symbol's record was not found"; exit 1; }
	sed 's/^module peq_capture\b/module peq_capture_base/' $(CAPTURE_BASE_RTL) > $(CAPTURE_BENCH_RTL)
	@grep -q "^module peq_capture_base" $(CAPTURE_BENCH_RTL) || { echo "capture-baseline: module not renamed"; exit 1; }

capture-no-hold:
	@mkdir -p $(dir $(CAPTURE_NO_HOLD))
	TEXT="$(CAPTURE_HOLD_TEXT)" perl -pe 's/\Q$$ENV{TEXT}\E/end else begin/' rtl/peq_capture.sv > $(CAPTURE_NO_HOLD)
	@! cmp -s rtl/peq_capture.sv $(CAPTURE_NO_HOLD) || { echo "capture-no-hold: the clear branch was not found"; exit 1; }

# ----------------------------------------------------------------------------
# Unit bench
# ----------------------------------------------------------------------------
busy-bench: capture-baseline
	@status=0; for seed in $(CAPTURE_SEEDS); do \
	  ( $(call capture_bench,$(CAPTURE_UNITS) rtl/peq_capture.sv $(CAPTURE_BENCH_RTL),$(CAPTURE_LANES),$$seed,$(CAPTURE_WORK)/bench_seed$$seed.log) ) \
	    || { echo "busy-bench: seed $$seed failed, see $(CAPTURE_WORK)/bench_seed$$seed.log"; status=1; }; \
	done; exit $$status

# The failing input must be caught twice: with the flags compared, and by
# the ports alone (+outputs_only).
busy-bench-fails: capture-baseline capture-no-hold
	@status=0; for compare in flags outputs; do \
	  log=$(CAPTURE_WORK)/no_hold/bench_$$compare.log; \
	  plusargs=$$( [ $$compare = outputs ] && echo +outputs_only ); \
	  if ( $(call capture_bench,$(CAPTURE_UNITS) $(CAPTURE_NO_HOLD) $(CAPTURE_BENCH_RTL),$(CAPTURE_LANES),1,$$log,$$plusargs) ) > /dev/null; then \
	    echo "busy-bench-fails: the bench passed with flags that lose their hold ($$compare compared)"; status=1; \
	  elif ! grep -q "BENCH FAIL: .*\(differ\|burst of modem\|flags\)" $$log; then \
	    echo "busy-bench-fails: the bench failed for another reason, see $$log"; status=1; \
	  else grep -m1 "BENCH FAIL" $$log; echo "busy-bench-fails: flags without hold are caught ($$compare compared)"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Capture alone is built for the block's lane count from 1.2's text, from the
# new text, and from a copy of the new netlist with every busy group's gate
# enable tied to 1. The proofs then compare:
#   new_rtl      new netlist against the new text
#   base_rtl     1.2 netlist against 1.2's text
#   flags        new netlist against the 1.2 netlist, register by register
#   forced_new   gates forced on against the new netlist, register by register
#   forced_base  gates forced on against the 1.2 netlist, register by register
CAPTURE_PROOFS := new_rtl base_rtl flags forced_new forced_base
CAPTURE_PROOF_DIR = $(CAPTURE_WORK)/proofs

# $(call capture_rtl_proof,FOLDER,SOURCES,NETLIST FOLDER)
define capture_rtl_proof
	mkdir -p $(1)/in
	$(call capture_reference,$(2),$(CAPTURE_LANES),$(1)/in)
	cp $(3)/net.v $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	$(call capture_job,$(1),'in/ref.v'$(comma) 'in/ref.v.boxes','in/net.v'$(comma) 'in/ref.v.boxes',$(CAPTURE_AGAINST_RTL))
	$(call capture_proof,$(1))
endef

# $(call capture_paired_proof,FOLDER,GOLDEN NETLIST,CANDIDATE NETLIST)
define capture_paired_proof
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/net.v
	$(call capture_job,$(1),'in/golden.v','in/net.v',$(CAPTURE_PAIRED))
	$(call capture_proof,$(1))
endef

# $(call capture_build,SOURCES,FOLDER)
define capture_build
	mkdir -p $(2)
	$(call capture_synthesize,$(1),$(CAPTURE_LANES),$(2))
	grep "\[FLOW-040\]" $(2)/synth.log | cut -c1-120
endef

# $(call capture_force,FOLDER) ties the busy gates' enables of FOLDER/net.v
capture_force = mkdir -p $(1)/forced && $(PYTHON) tests/capture/force_busy_gates.py $(1)/net.v $(1)/forced/net.v

# $(call capture_verdicts,FOLDER,PROOFS,EXIT,WORDS)
capture_verdicts = status=0; for proof in $(2); do \
	  code=$$(cat $(1)/$$proof/exit 2>/dev/null || echo none); \
	  if [ "$$code" = $(3) ]; then echo "$@: $$proof $(4)"; else echo "$@: $$proof gave exit $$code, not $(3)"; status=1; fi; \
	done; exit $$status

busy-proofs: capture-baseline
	rm -rf $(CAPTURE_PROOF_DIR) && mkdir -p $(CAPTURE_PROOF_DIR)
	$(call capture_build,$(CAPTURE_UNITS) rtl/peq_capture.sv,$(CAPTURE_PROOF_DIR)/new)
	$(call capture_build,$(CAPTURE_UNITS) $(CAPTURE_BASE_RTL),$(CAPTURE_PROOF_DIR)/base)
	$(call capture_force,$(CAPTURE_PROOF_DIR)/new)
	$(call capture_rtl_proof,$(CAPTURE_PROOF_DIR)/new_rtl,$(CAPTURE_UNITS) rtl/peq_capture.sv,$(CAPTURE_PROOF_DIR)/new)
	$(call capture_rtl_proof,$(CAPTURE_PROOF_DIR)/base_rtl,$(CAPTURE_UNITS) $(CAPTURE_BASE_RTL),$(CAPTURE_PROOF_DIR)/base)
	$(call capture_paired_proof,$(CAPTURE_PROOF_DIR)/flags,$(CAPTURE_PROOF_DIR)/base/net.v,$(CAPTURE_PROOF_DIR)/new/net.v)
	$(call capture_paired_proof,$(CAPTURE_PROOF_DIR)/forced_new,$(CAPTURE_PROOF_DIR)/new/net.v,$(CAPTURE_PROOF_DIR)/new/forced/net.v)
	$(call capture_paired_proof,$(CAPTURE_PROOF_DIR)/forced_base,$(CAPTURE_PROOF_DIR)/base/net.v,$(CAPTURE_PROOF_DIR)/new/forced/net.v)
	@$(call capture_verdicts,$(CAPTURE_PROOF_DIR),$(CAPTURE_PROOFS),0,proved)

# Flags without hold must be refused by the proofs against the 1.2 netlist,
# with the gates as built and forced on. A refusal is a run that does not
# prove and names busy flags among the points that differ, because the
# checker may end such a run as no answer where the gates have no partner.
CAPTURE_FAILS_DIR = $(CAPTURE_WORK)/proofs_fails

busy-proofs-fails: capture-baseline capture-no-hold
	rm -rf $(CAPTURE_FAILS_DIR) && mkdir -p $(CAPTURE_FAILS_DIR)
	$(call capture_build,$(CAPTURE_UNITS) $(CAPTURE_NO_HOLD),$(CAPTURE_FAILS_DIR)/new)
	$(call capture_build,$(CAPTURE_UNITS) $(CAPTURE_BASE_RTL),$(CAPTURE_FAILS_DIR)/base)
	$(call capture_force,$(CAPTURE_FAILS_DIR)/new)
	$(call capture_paired_proof,$(CAPTURE_FAILS_DIR)/flags,$(CAPTURE_FAILS_DIR)/base/net.v,$(CAPTURE_FAILS_DIR)/new/net.v)
	$(call capture_paired_proof,$(CAPTURE_FAILS_DIR)/forced_base,$(CAPTURE_FAILS_DIR)/base/net.v,$(CAPTURE_FAILS_DIR)/new/forced/net.v)
	@status=0; for proof in flags forced_base; do \
	  code=$$(cat $(CAPTURE_FAILS_DIR)/$$proof/exit 2>/dev/null || echo none); \
	  if [ "$$code" = 0 ] || [ "$$code" = none ]; then echo "$@: $$proof gave exit $$code on flags without hold"; status=1; \
	  elif ! grep -q "differ.*busy_q\[" $(CAPTURE_FAILS_DIR)/$$proof/run.log; then \
	    echo "$@: $$proof gave exit $$code but names no busy flag that differs"; status=1; \
	  else echo "$@: $$proof refuses flags without hold (exit $$code)"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
# The busy and tags runs of the locked testbench on the block's RTL
CAPTURE_LOCKED_TESTS := busy tags

busy-locked-runs: $(CASE_FILES)
	@mkdir -p $(CAPTURE_DIR)
	@status=0; for test in $(CAPTURE_LOCKED_TESTS); do \
	  if ( $(call bench_test,$(SIM_RTL_FILES),$$test,$(CAPTURE_DIR)/locked_$$test.log) ); then \
	    echo "busy-locked-runs: $$test passed"; tail -1 $(CAPTURE_DIR)/locked_$$test.log; \
	  else echo "busy-locked-runs: $$test failed, see $(CAPTURE_DIR)/locked_$$test.log"; status=1; fi; \
	done; exit $$status
