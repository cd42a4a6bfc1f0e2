# ----------------------------------------------------------------------------
# tap_proofs.mk  Proofs that the tap words' advance term saves power only
# ----------------------------------------------------------------------------
# The advance term of each word's write enable is transparent when the ring
# with that term removed (forced on) shows the same outputs as the ring as
# written. The word it writes in a stall is written again with the same value
# at the next advance, before either read reaches it.
#
# The ring runs in a harness that turns ring_cycle with advance, as the lane
# does, because the word selects hold only for such a ring_cycle.
TAP_PROOF_DIR      := $(CHECK_DIR)/tap_proofs
TAP_PROOF_WORK      = $(realpath build)$(patsubst build%,%,$(TAP_PROOF_DIR))
TAP_PROOF_UNITS    := rtl/peq_clock_gate.sv tests/lane/peq_tap_ring_harness.sv
TAP_PROOF_COPY     := $(PYTHON) tests/lane/tap_ring_copy.py rtl/peq_tap_ring.sv

# The failing input writes word 18 one ring cycle late, so the first advance
# from ring cycle 0 already leaves it stale.
TAP_BAD_WORD       := 18

.PHONY: tap-proofs tap-proofs-fails

# $(call tap_proof_build,FOLDER,RING) synthesizes the harness around RING and
# writes its reference
define tap_proof_build
	mkdir -p $(1)
	$(call tap_proof_synthesize,$(TAP_PROOF_UNITS) $(2),$(1))
	$(call tap_proof_reference,$(TAP_PROOF_UNITS) $(2),$(1))
endef

# $(call tap_proof,FOLDER,GOLDEN BUILD,CANDIDATE BUILD,KEYS) proves the
# candidate's netlist against the golden's text
define tap_proof
	mkdir -p $(1)/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(1)/in/
	cp $(3)/net.v $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	$(call tap_proof_job,$(1),$(4))
	$(call tap_proof_run,$(1))
endef

# ----------------------------------------------------------------------------
# Open-tool proof
# ----------------------------------------------------------------------------
# The miter holds two renamed copies of the ring with every register brought
# out, so that it can start both from one arbitrary state and assert the
# relation between them. Its task proof shows the checker's claim by
# induction, with the products cut as the miter says, and reach shows that
# a stall and a hand-off after a reset lie within the claim. Tasks run one
# at a time, because they share the folder's status file.
TAP_MITER_FILES := tests/lane/tap_ring_miter.sby tests/lane/peq_tap_ring_miter.sv tests/lane/peq_clock_gate_formal.sv
TAP_COPY_OPTIONS := --expose --open-products

# $(call tap_miter_copies,FOLDER)
define tap_miter_copies
	mkdir -p $(1)
	cp $(TAP_MITER_FILES) $(1)/
	$(TAP_PROOF_COPY) $(1)/written.sv --module peq_tap_ring_written $(TAP_COPY_OPTIONS)
	$(TAP_PROOF_COPY) $(1)/forced.sv --forced --module peq_tap_ring_forced $(TAP_COPY_OPTIONS)
	$(TAP_PROOF_COPY) $(1)/bad.sv --bad-word $(TAP_BAD_WORD) --module peq_tap_ring_forced $(TAP_COPY_OPTIONS)
endef

# $(call tap_miter_task,FOLDER,TASK) leaves the exit of the task in
# FOLDER/TASK.exit and its wall time in FOLDER/TASK.seconds
tap_miter_task = cd $(1) && start=$$(date +%s); sby -f tap_ring_miter.sby $(2) > $(2).log 2>&1; \
  echo $$? > $(2).exit; echo $$(( $$(date +%s) - start )) > $(2).seconds; \
  grep "summary: .*\(returned\|failed assertion\|reached\|successful\)\|DONE" $(2).log | sed 's/^SBY [0-9:]* //' | cut -c1-200

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The checker's runs compare:
#   written_rtl        written netlist against the written text, from reset
#   forced_rtl         forced netlist against the forced text, from reset
#   forced_in_written  forced netlist against the written text, rst_n high
#   written_in_forced  written netlist against the forced text, rst_n high
# The last two are the claim, each way. With rst_n held high every start
# state is covered, and so is every state that a reset leaves. A reset that
# returns in a stall is not covered, and tap-proofs-fails shows the difference
# that it leaves.
TAP_CHECKER_PROOFS := written_rtl forced_rtl forced_in_written written_in_forced
TAP_OPEN_TASKS     := proof reach

tap-proofs:
	rm -rf $(TAP_PROOF_WORK)/proofs && mkdir -p $(TAP_PROOF_WORK)/proofs
	$(TAP_PROOF_COPY) $(TAP_PROOF_WORK)/proofs/forced_ring.sv --forced
	$(call tap_proof_build,$(TAP_PROOF_WORK)/proofs/written,rtl/peq_tap_ring.sv)
	$(call tap_proof_build,$(TAP_PROOF_WORK)/proofs/forced,$(TAP_PROOF_WORK)/proofs/forced_ring.sv)
	$(call tap_proof,$(TAP_PROOF_WORK)/proofs/written_rtl,$(TAP_PROOF_WORK)/proofs/written,$(TAP_PROOF_WORK)/proofs/written,$(TAP_FROM_RESET))
	$(call tap_proof,$(TAP_PROOF_WORK)/proofs/forced_rtl,$(TAP_PROOF_WORK)/proofs/forced,$(TAP_PROOF_WORK)/proofs/forced,$(TAP_FROM_RESET))
	$(call tap_proof,$(TAP_PROOF_WORK)/proofs/forced_in_written,$(TAP_PROOF_WORK)/proofs/written,$(TAP_PROOF_WORK)/proofs/forced,$(TAP_RESET_HELD))
	$(call tap_proof,$(TAP_PROOF_WORK)/proofs/written_in_forced,$(TAP_PROOF_WORK)/proofs/forced,$(TAP_PROOF_WORK)/proofs/written,$(TAP_RESET_HELD))
	$(call tap_miter_copies,$(TAP_PROOF_WORK)/proofs/miter)
	$(call tap_miter_task,$(TAP_PROOF_WORK)/proofs/miter,proof)
	$(call tap_miter_task,$(TAP_PROOF_WORK)/proofs/miter,reach)
	@status=0; for proof in $(TAP_CHECKER_PROOFS); do \
	  code=$$(cat $(TAP_PROOF_WORK)/proofs/$$proof/exit 2>/dev/null || echo none); \
	  seconds=$$(cat $(TAP_PROOF_WORK)/proofs/$$proof/seconds 2>/dev/null || echo none); \
	  case $$code in \
	    0) echo "$@: $$proof proved ($$seconds s)";; \
	    2) echo "$@: $$proof undecided, exit 2 ($$seconds s)"; status=1;; \
	    *) echo "$@: $$proof not proved, exit $$code ($$seconds s)"; status=1;; \
	  esac; \
	done; \
	for task in $(TAP_OPEN_TASKS); do \
	  log=$(TAP_PROOF_WORK)/proofs/miter/$$task.log; \
	  code=$$(cat $(TAP_PROOF_WORK)/proofs/miter/$$task.exit 2>/dev/null || echo none); \
	  seconds=$$(cat $(TAP_PROOF_WORK)/proofs/miter/$$task.seconds 2>/dev/null || echo none); \
	  if [ $$task = proof ] && [ "$$code" = 0 ] && grep -q "successful proof by k-induction" $$log; then \
	    echo "$@: open-tool miter proved by induction ($$seconds s)"; \
	  elif [ $$task = reach ] && [ "$$code" = 0 ] && ! grep -q "Unreached cover" $$log; then \
	    echo "$@: open-tool miter reaches a stall in mid-pass and a hand-off ($$seconds s)"; \
	  else echo "$@: open-tool task $$task failed, exit $$code, see $$log"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------
# The forced ring with word $(TAP_BAD_WORD) written late must not pass the
# checker's claim job, and the miter must refuse it. The checker gives it
# exit 2, as it gives the good copy, so its part shows no more than that it
# passes neither. The miter must also show the word that a reset in a stall
# leaves behind.
tap-proofs-fails:
	rm -rf $(TAP_PROOF_WORK)/fails && mkdir -p $(TAP_PROOF_WORK)/fails
	$(TAP_PROOF_COPY) $(TAP_PROOF_WORK)/fails/bad_ring.sv --bad-word $(TAP_BAD_WORD)
	$(call tap_proof_build,$(TAP_PROOF_WORK)/fails/written,rtl/peq_tap_ring.sv)
	$(call tap_proof_build,$(TAP_PROOF_WORK)/fails/bad,$(TAP_PROOF_WORK)/fails/bad_ring.sv)
	$(call tap_proof,$(TAP_PROOF_WORK)/fails/bad_in_written,$(TAP_PROOF_WORK)/fails/written,$(TAP_PROOF_WORK)/fails/bad,$(TAP_RESET_HELD))
	$(call tap_miter_copies,$(TAP_PROOF_WORK)/fails/miter)
	$(call tap_miter_task,$(TAP_PROOF_WORK)/fails/miter,bad_word)
	$(call tap_miter_task,$(TAP_PROOF_WORK)/fails/miter,reset_free)
	@status=0; code=$$(cat $(TAP_PROOF_WORK)/fails/bad_in_written/exit 2>/dev/null || echo none); \
	case $$code in \
	  1|2) echo "$@: the checker does not pass word $(TAP_BAD_WORD) written late (exit $$code)";; \
	  *) echo "$@: the checker gave exit $$code on word $(TAP_BAD_WORD) written late"; status=1;; \
	esac; \
	for task in bad_word reset_free; do \
	  log=$(TAP_PROOF_WORK)/fails/miter/$$task.log; \
	  code=$$(cat $(TAP_PROOF_WORK)/fails/miter/$$task.exit 2>/dev/null || echo none); \
	  seconds=$$(cat $(TAP_PROOF_WORK)/fails/miter/$$task.seconds 2>/dev/null || echo none); \
	  if [ "$$code" = 2 ] && grep -q "failed assertion" $$log; then \
	    echo "$@: open-tool task $$task fails as it must, $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | sed 's/.* at //') ($$seconds s)"; \
	  else echo "$@: open-tool task $$task gave exit $$code with no failed assertion, see $$log"; status=1; fi; \
	done; exit $$status
