# ----------------------------------------------------------------------------
# survivors.mk  Proofs for the mutants that the testbench leaves alive
# ----------------------------------------------------------------------------
survivors_default_goal := $(.DEFAULT_GOAL)

.PHONY: survivor-tests survivor-tests-fails

SURVIVOR_DIR   := $(CHECK_DIR)/survivors
SURVIVOR_WORK   = $(realpath build)$(patsubst build%,%,$(SURVIVOR_DIR))
SURVIVOR_LANES := $(if $(filter douala_peq_2lane,$(BLOCK)),2,$(NUM_LANES))
SURVIVOR_COPY  := $(PYTHON) tests/survivors/survivor_copy.py

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------
# Numbers are those of sign-off's draw at release 1.6, and 113 that of
# release 1.5's draw, where it survived. None of the six can change a port
# of the block under any input, so each gets a proof instead of a bench: 11,
# 15 and 28 change no output of their own unit, 113 none of the
# post-processor, 103 none of the lane and 31 none of the lanes and sequencer
# together. Each also has a neighbour, a mutant at the same place that does
# change the outputs, which the same proof must refuse (survivor-tests-fails).
#
# 11: sum_re_q[4] inverted ahead of rnd(v, 15). Adding 2^14 carries nothing
# out of bits 13:0, so bits 41:15 of the sum never depend on bit 4.
# Neighbour: bit 15.
mac_NUMBER     := 11
mac_TOP        := peq_post_mac
mac_FILE       := rtl/peq_post_mac.sv
mac_SOURCES    := rtl/peq_clock_gate.sv rtl/peq_post_mac.sv
mac_PARAMETERS :=
mac_MUTANT     := mac_sum_bit4
mac_NEIGHBOUR  := mac_sum_bit15

# 15: the lower limit -1024 becomes -1022, so a filter output of -1023 is
# sliced as -1024. The difference from the reference -R is then 1023 - R or
# 1024 - R, and with R at most 511 both saturate the error to +127.
# Neighbour: bit 9 of the limit (-512), which changes outputs that do not
# saturate.
slicer_NUMBER     := 15
slicer_TOP        := peq_slicer
slicer_FILE       := rtl/peq_slicer.sv
slicer_SOURCES    := rtl/peq_clock_gate.sv rtl/peq_slicer.sv
slicer_PARAMETERS :=
slicer_MUTANT     := slicer_limit_bit1
slicer_NEIGHBOUR  := slicer_limit_bit9

# 28: stage2_data_q[19], bit 3 of the I part, inverted. rnd(d, 6) adds 2^5,
# which carries nothing out of bits 4:0, so the rounded symbol never depends
# on them. Neighbour: bit 21, bit 5 of the I part.
capture_NUMBER     := 28
capture_TOP        := peq_capture
capture_FILE       := rtl/peq_capture.sv
capture_SOURCES    := rtl/peq_clock_gate.sv rtl/peq_sram_2p256x32.sv rtl/peq_capture_round.sv rtl/peq_capture.sv
capture_PARAMETERS := NUM_LANES=$(SURVIVOR_LANES)
capture_MUTANT     := capture_data_bit19
capture_NEIGHBOUR  := capture_data_bit21

SURVIVOR_EQUIVALENCES := mac slicer capture

# 31: ~served_q[l] stuck at 1 in the sequencer's push. served_q is high only
# in the cycle after the sequencer takes tap 23. The lane lowers handoff_req
# with tap 23 and, because the grant is still high in that cycle, keeps it
# low in the next one (grant_stale), so served_q never meets a request and
# clears at once. Seen alone, the sequencer relies on that low cycle: as
# written it never grants a request that rises again in the cycle after tap
# 23, while the mutant grants it. The proof takes both lanes' RTL with the sequencer, and shows that the
# mutant's push equals push in every state reached after a reset. A bounded
# run (reach) shows that a lane is marked served under the same assumptions.
# Neighbour: ~granted[l] stuck at 1, which queues a lane that holds the
# grant.
HANDOFF_DIR   = $(SURVIVOR_WORK)/handoff
HANDOFF_LANES = $(if $(filter 2,$(SURVIVOR_LANES)),two,one)
HANDOFF_FILES := tests/survivors/handoff_check.sby tests/survivors/peq_handoff_check.sv tests/lane/peq_clock_gate_formal.sv \
                 rtl/peq_lane_filter.sv rtl/peq_slicer.sv rtl/peq_tap_ring.sv rtl/peq_lane.sv

# 113: beat_q[3] stuck at 0 in the hold arm of the beat counter, taken when
# the output register is enabled and no beat loads. The counter is 0 from
# the start of a merge (copy) to STATE_SEND, and in STATE_SEND the arm is
# taken only with beat_q at 12, as the last beat leaves and the state returns
# to STATE_IDLE. The mutant then holds 4 instead of 12 until the next merge
# clears both, and beat_q is read only in STATE_SEND. The proof runs the
# post-processor as written beside a second counter with the mutant's logic
# (beat-check in survivor_copy.py), and shows by induction that every read
# sees the same value in both. Neighbour: bit 0 stuck at 1 in the same arm,
# which starts a set at beat 1.
BEAT_DIR   = $(SURVIVOR_WORK)/beat
BEAT_FILES := tests/survivors/beat_check.sby tests/survivors/peq_beat_check.sv tests/lane/peq_clock_gate_formal.sv \
              rtl/peq_post_mac.sv rtl/peq_post_divider.sv

# 103: address_repeat loses its reset and loads start_repeat at every edge.
# start_repeat is low in reset, so the first edge of a reset clears the
# flag, and memory_repeat, its only reader, is held at 0 until then. The
# proof runs the lane as written beside a second flag with the mutant's
# logic (repeat-check in survivor_copy.py), and shows by pdr that both flags
# are equal while rst_n is high, from any start state, with every reset at
# least 4 clk periods long (interface specification, section 5). The
# mutant's lane therefore holds the same registers and outputs in every
# cycle. A bounded run (reach) shows that the mutant's flag can be high as a
# reset starts. A miter of the written and the mutant lane proves by pdr
# that every output but tap_data, which pdr had not closed after 15 minutes,
# is equal. Neighbour: the flag stuck at 1 after a reset, which masks the
# error of every pass, so no tap is ever handed off.
REPEAT_DIR   = $(SURVIVOR_WORK)/repeat
REPEAT_FILES := tests/survivors/repeat_check.sby tests/survivors/peq_repeat_check.sv tests/lane/peq_clock_gate_formal.sv \
                rtl/peq_lane_filter.sv rtl/peq_slicer.sv rtl/peq_tap_ring.sv rtl/peq_lane.sv

# ----------------------------------------------------------------------------
# Proof steps
# ----------------------------------------------------------------------------
# $(call survivor_equivalence,NAME,EDIT,FOLDER) synthesizes the unit with
# EDIT and proves that netlist against the written RTL (written) and against
# the edited text (edited). The two proofs together make the texts equal.
survivor_edited = $(subst $($(1)_FILE),$(2)/$(notdir $($(1)_FILE)),$($(1)_SOURCES))

define survivor_equivalence
	rm -rf $(3) && mkdir -p $(3)
	$(SURVIVOR_COPY) mutant $(2) $($(1)_FILE) $(3)/$(notdir $($(1)_FILE))
	$(call survivor_synthesize,$($(1)_TOP),$(call survivor_edited,$(1),$(3)),$($(1)_PARAMETERS),$(3)/net)
	$(call survivor_reference,$($(1)_TOP),$($(1)_SOURCES),$($(1)_PARAMETERS),$(3)/written/in)
	$(call survivor_reference,$($(1)_TOP),$(call survivor_edited,$(1),$(3)),$($(1)_PARAMETERS),$(3)/edited/in)
	for proof in written edited; do cp $(3)/net/net.v $(3)/$$proof/in/ && cp -r $(3)/net/stages $(3)/$$proof/in/; done
	$(call survivor_job,$(3)/written,$($(1)_TOP))
	$(call survivor_proof,$(3)/written)
	$(call survivor_job,$(3)/edited,$($(1)_TOP))
	$(call survivor_proof,$(3)/edited)
endef

# $(call handoff_copies,FOLDER), $(call beat_copies,FOLDER) and
# $(call repeat_copies,FOLDER) copy the fixed files of an open-tool proof and
# write its check copies
define handoff_copies
	rm -rf $(1) && mkdir -p $(1)
	cp $(HANDOFF_FILES) $(1)/
	$(SURVIVOR_COPY) push-check served rtl/peq_sequencer.sv $(1)/peq_sequencer_served.sv
	$(SURVIVOR_COPY) push-check granted rtl/peq_sequencer.sv $(1)/peq_sequencer_granted.sv
endef

define beat_copies
	rm -rf $(1) && mkdir -p $(1)
	cp $(BEAT_FILES) $(1)/
	$(SURVIVOR_COPY) beat-check 3:0 rtl/peq_post.sv $(1)/peq_post_bit3.sv
	$(SURVIVOR_COPY) beat-check 0:1 rtl/peq_post.sv $(1)/peq_post_bit0.sv
endef

define repeat_copies
	rm -rf $(1) && mkdir -p $(1)
	cp $(REPEAT_FILES) $(1)/
	$(SURVIVOR_COPY) repeat-check lane_repeat_unreset rtl/peq_lane.sv $(1)/peq_lane_unreset_check.sv
	$(SURVIVOR_COPY) repeat-check lane_repeat_stuck rtl/peq_lane.sv $(1)/peq_lane_stuck_check.sv
	$(SURVIVOR_COPY) mutant lane_repeat_unreset rtl/peq_lane.sv $(1)/peq_lane_unreset.sv peq_lane_edited
	$(SURVIVOR_COPY) mutant lane_repeat_stuck rtl/peq_lane.sv $(1)/peq_lane_stuck.sv peq_lane_edited
endef

# $(call survivor_task,FOLDER,SBY,TASK) leaves the task's exit in
# FOLDER/TASK.exit and its wall time in FOLDER/TASK.seconds
survivor_task = cd $(1) && start=$$(date +%s); sby -f $(2) $(3) > $(3).log 2>&1; \
  echo $$? > $(3).exit; echo $$(( $$(date +%s) - start )) > $(3).seconds

# $(call survivor_fact,FOLDER,TASK) prints the exit and seconds of a task
survivor_fact = exit $$(cat $(1)/$(2).exit 2>/dev/null || echo none), $$(cat $(1)/$(2).seconds 2>/dev/null || echo none) s

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# A proof of the equivalence checker passes with exit 0 alone. An open-tool
# proof passes when its log says so: pdr's PASS, the base case's PASS with
# the induction's pass at the same depth, and a failed assertion where a
# bounded run must reach a state. The induction of 113 runs as a task of
# its own and ends with SBY's UNKNOWN (exit 4), which its log then reads as
# the induction's pass.
survivor-tests:
	@mkdir -p $(SURVIVOR_DIR)
	$(call survivor_equivalence,mac,$(mac_MUTANT),$(SURVIVOR_WORK)/mac)
	$(call survivor_equivalence,slicer,$(slicer_MUTANT),$(SURVIVOR_WORK)/slicer)
	$(call survivor_equivalence,capture,$(capture_MUTANT),$(SURVIVOR_WORK)/capture)
	$(call handoff_copies,$(HANDOFF_DIR))
	$(call survivor_task,$(HANDOFF_DIR),handoff_check.sby,proof_$(HANDOFF_LANES))
	$(call survivor_task,$(HANDOFF_DIR),handoff_check.sby,reach_$(HANDOFF_LANES))
	$(call beat_copies,$(BEAT_DIR))
	$(call survivor_task,$(BEAT_DIR),beat_check.sby,base)
	$(call survivor_task,$(BEAT_DIR),beat_check.sby,step)
	$(call repeat_copies,$(REPEAT_DIR))
	$(call survivor_task,$(REPEAT_DIR),repeat_check.sby,proof)
	$(call survivor_task,$(REPEAT_DIR),repeat_check.sby,reach)
	$(call survivor_task,$(REPEAT_DIR),repeat_check.sby,miter)
	@status=0; for name in $(SURVIVOR_EQUIVALENCES); do \
	  case $$name in mac) number=$(mac_NUMBER);; slicer) number=$(slicer_NUMBER);; capture) number=$(capture_NUMBER);; esac; \
	  for proof in written edited; do \
	    folder=$(SURVIVOR_WORK)/$$name/$$proof; \
	    code=$$(cat $$folder/exit 2>/dev/null || echo none); seconds=$$(cat $$folder/seconds 2>/dev/null || echo none); \
	    case $$code in \
	      0) echo "$@: $$number ($$name) netlist equal to the $$proof text ($$seconds s)";; \
	      2) echo "$@: $$number ($$name) against the $$proof text undecided, exit 2 ($$seconds s)"; status=1;; \
	      *) echo "$@: $$number ($$name) against the $$proof text not proved, exit $$code ($$seconds s)"; status=1;; \
	    esac; \
	  done; \
	done; \
	task=proof_$(HANDOFF_LANES); log=$(HANDOFF_DIR)/$$task.log; \
	if [ "$$(cat $(HANDOFF_DIR)/$$task.exit 2>/dev/null)" = 0 ] && grep -q "engine_0 (abc pdr) returned PASS" $$log; then \
	  echo "$@: 31 (handoff) push of the mutant equal in every reached state ($(call survivor_fact,$(HANDOFF_DIR),$$task))"; \
	else echo "$@: 31 (handoff) not proved ($(call survivor_fact,$(HANDOFF_DIR),$$task)), see $$log"; status=1; fi; \
	task=reach_$(HANDOFF_LANES); log=$(HANDOFF_DIR)/$$task.log; \
	if [ "$$(cat $(HANDOFF_DIR)/$$task.exit 2>/dev/null)" = 2 ] && grep -q "failed assertion" $$log; then \
	  echo "$@: 31 (handoff) a lane is marked served at $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | grep -o 'step [0-9]*$$') ($(call survivor_fact,$(HANDOFF_DIR),$$task))"; \
	else echo "$@: 31 (handoff) no lane was marked served ($(call survivor_fact,$(HANDOFF_DIR),$$task)), see $$log"; status=1; fi; \
	if [ "$$(cat $(BEAT_DIR)/base.exit 2>/dev/null)" = 0 ] && grep -q "DONE (PASS" $(BEAT_DIR)/base.log \
	  && grep -q "returned pass for induction" $(BEAT_DIR)/step.log; then \
	  echo "$@: 113 (beat) base case passed ($(call survivor_fact,$(BEAT_DIR),base)), induction passed ($(call survivor_fact,$(BEAT_DIR),step))"; \
	else echo "$@: 113 (beat) not proved, base $(call survivor_fact,$(BEAT_DIR),base), step $(call survivor_fact,$(BEAT_DIR),step)"; status=1; fi; \
	log=$(REPEAT_DIR)/proof.log; \
	if [ "$$(cat $(REPEAT_DIR)/proof.exit 2>/dev/null)" = 0 ] && grep -q "engine_0 (abc pdr) returned PASS" $$log; then \
	  echo "$@: 103 (repeat) flag of the mutant equal wherever it is read ($(call survivor_fact,$(REPEAT_DIR),proof))"; \
	else echo "$@: 103 (repeat) not proved ($(call survivor_fact,$(REPEAT_DIR),proof)), see $$log"; status=1; fi; \
	log=$(REPEAT_DIR)/reach.log; \
	if [ "$$(cat $(REPEAT_DIR)/reach.exit 2>/dev/null)" = 2 ] && grep -q "failed assertion" $$log; then \
	  echo "$@: 103 (repeat) the mutant's flag is high as a reset starts at $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | grep -o 'step [0-9]*$$') ($(call survivor_fact,$(REPEAT_DIR),reach))"; \
	else echo "$@: 103 (repeat) the mutant's flag was never high in a reset ($(call survivor_fact,$(REPEAT_DIR),reach)), see $$log"; status=1; fi; \
	log=$(REPEAT_DIR)/miter.log; \
	if [ "$$(cat $(REPEAT_DIR)/miter.exit 2>/dev/null)" = 0 ] && grep -q "engine_0 (abc pdr) returned PASS" $$log; then \
	  echo "$@: 103 (repeat) lane outputs but tap_data equal in every reached state ($(call survivor_fact,$(REPEAT_DIR),miter))"; \
	else echo "$@: 103 (repeat) lane outputs not proved equal ($(call survivor_fact,$(REPEAT_DIR),miter)), see $$log"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------
# Each neighbour must be refused: exit 1 from the equivalence checker
# against the written RTL, while its netlist is proved against its own text, and a failed
# assertion from the open-tool proofs.
SURVIVOR_FAILS = $(SURVIVOR_WORK)/fails

survivor-tests-fails:
	@mkdir -p $(SURVIVOR_DIR)
	$(call survivor_equivalence,mac,$(mac_NEIGHBOUR),$(SURVIVOR_FAILS)/mac)
	$(call survivor_equivalence,slicer,$(slicer_NEIGHBOUR),$(SURVIVOR_FAILS)/slicer)
	$(call survivor_equivalence,capture,$(capture_NEIGHBOUR),$(SURVIVOR_FAILS)/capture)
	$(call handoff_copies,$(SURVIVOR_FAILS)/handoff)
	$(call survivor_task,$(SURVIVOR_FAILS)/handoff,handoff_check.sby,neighbour_$(HANDOFF_LANES))
	$(call beat_copies,$(SURVIVOR_FAILS)/beat)
	$(call survivor_task,$(SURVIVOR_FAILS)/beat,beat_check.sby,neighbour)
	$(call repeat_copies,$(SURVIVOR_FAILS)/repeat)
	$(call survivor_task,$(SURVIVOR_FAILS)/repeat,repeat_check.sby,neighbour)
	$(call survivor_task,$(SURVIVOR_FAILS)/repeat,repeat_check.sby,miter_neighbour)
	@status=0; for name in $(SURVIVOR_EQUIVALENCES); do \
	  folder=$(SURVIVOR_FAILS)/$$name; \
	  code=$$(cat $$folder/written/exit 2>/dev/null || echo none); seconds=$$(cat $$folder/written/seconds 2>/dev/null || echo none); \
	  own=$$(cat $$folder/edited/exit 2>/dev/null || echo none); \
	  if [ "$$code" = 1 ] && [ "$$own" = 0 ]; then echo "$@: $$name neighbour refused, exit 1 ($$seconds s), its netlist equal to its own text"; \
	  else echo "$@: $$name neighbour gave exit $$code against the written text and $$own against its own, not 1 and 0"; status=1; fi; \
	done; \
	folder=$(SURVIVOR_FAILS)/handoff; log=$$folder/neighbour_$(HANDOFF_LANES).log; \
	if [ "$$(cat $$folder/neighbour_$(HANDOFF_LANES).exit 2>/dev/null)" = 2 ] && grep -q "failed assertion" $$log; then \
	  echo "$@: handoff neighbour refused, failed assertion at $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | grep -o 'step [0-9]*$$') ($(call survivor_fact,$$folder,neighbour_$(HANDOFF_LANES)))"; \
	else echo "$@: handoff neighbour not refused ($(call survivor_fact,$$folder,neighbour_$(HANDOFF_LANES))), see $$log"; status=1; fi; \
	folder=$(SURVIVOR_FAILS)/beat; log=$$folder/neighbour.log; \
	if [ "$$(cat $$folder/neighbour.exit 2>/dev/null)" = 2 ] && grep -q "engine_0 (abc bmc3) returned FAIL" $$log; then \
	  echo "$@: beat neighbour refused, an assertion fails in $$(grep -o 'asserted in frame [0-9]*' $$log | head -1 | sed 's/asserted in //') ($(call survivor_fact,$$folder,neighbour))"; \
	else echo "$@: beat neighbour not refused ($(call survivor_fact,$$folder,neighbour)), see $$log"; status=1; fi; \
	folder=$(SURVIVOR_FAILS)/repeat; log=$$folder/neighbour.log; \
	if [ "$$(cat $$folder/neighbour.exit 2>/dev/null)" = 2 ] && grep -q "engine_0 (abc pdr) returned FAIL" $$log && grep -q "failed assertion" $$log; then \
	  echo "$@: repeat neighbour refused, failed assertion at $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | grep -o 'step [0-9]*$$') ($(call survivor_fact,$$folder,neighbour))"; \
	else echo "$@: repeat neighbour not refused ($(call survivor_fact,$$folder,neighbour)), see $$log"; status=1; fi; \
	log=$$folder/miter_neighbour.log; failed=$$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1); \
	if [ "$$(cat $$folder/miter_neighbour.exit 2>/dev/null)" = 2 ] && grep -q "engine_0 (abc pdr) returned FAIL" $$log && [ -n "$$failed" ]; then \
	  line=$$(echo "$$failed" | grep -o 'peq_repeat_check.sv:[0-9]*' | cut -d: -f2); \
	  echo "$@: repeat neighbour changes the lane outputs, $$(sed -n "$${line}p" $$folder/peq_repeat_check.sv | grep -o '(.*)') fails at $$(echo "$$failed" | grep -o 'step [0-9]*$$') ($(call survivor_fact,$$folder,miter_neighbour))"; \
	else echo "$@: repeat neighbour does not change the lane outputs ($(call survivor_fact,$$folder,miter_neighbour)), see $$log"; status=1; fi; \
	exit $$status

.DEFAULT_GOAL := $(survivors_default_goal)
