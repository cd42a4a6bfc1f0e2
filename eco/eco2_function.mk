# ----------------------------------------------------------------------------
# eco2_function.mk  ECO 2 counter proof, port traces and CI targets
# ----------------------------------------------------------------------------
ECO_LANES       := $(if $(filter douala_peq_2lane,$(BLOCK)),2,$(NUM_LANES))

# ----------------------------------------------------------------------------
# Counter proof
# ----------------------------------------------------------------------------
# The checker is instantiated at the end of a copy of peq_regs. The proof
# runs on the patched copy. Its failing inputs are release 1.4's peq_regs,
# which wraps, and two copies of the patched one: counters that stop one
# drop early at 0xFFFE, and counters that count any event of the register
# file. The targets need no ECO=eco2, since the patched copy stands in the
# block's build folder either way.
ECO_PROOF_DIR    := $(ECO_DIR)/counter_proof
ECO_PROOF_FILES  := eco/counter_proof.sby eco/counter_proof.sv tests/lane/peq_clock_gate_formal.sv
ECO_PROOF_TASKS  := tag busy cut
ECO_PROOF_REACH  := tag_reach busy_reach cut_reach

.PHONY: eco2-counter-proof eco2-counter-proof-fails

# $(call eco_proof_copy,FOLDER,PEQ_REGS,PEQ_SYNC)
define eco_proof_copy
	rm -rf $(1) && mkdir -p $(1)
	cp $(ECO_PROOF_FILES) $(3) $(1)/
	test $$(grep -c '^endmodule' $(2)) -eq 1
	sed 's/^endmodule/  peq_drop_counter_check u_drop_counter_check (.*);\n\nendmodule/' $(2) > $(1)/peq_regs_checked.sv
	echo "chparam -set NUM_LANES $(ECO_LANES) peq_regs" > $(1)/lanes.ys
endef

# $(call eco_proof_task,FOLDER,TASK) leaves the task's exit in FOLDER/TASK.exit
eco_proof_task = ( cd $(1) && { sby -f counter_proof.sby $(2) > $(2).log 2>&1; echo $$? > $(2).exit; } )

eco2-counter-proof: $(ECO_SRC)/patched
	$(call eco_proof_copy,$(ECO_PROOF_DIR),$(ECO_SRC)/rtl/peq_regs.sv,$(ECO_SRC)/rtl/peq_sync.sv)
	@for task in $(ECO_PROOF_TASKS) $(ECO_PROOF_REACH); do $(call eco_proof_task,$(ECO_PROOF_DIR),$$task); done
	@status=0; for task in $(ECO_PROOF_TASKS) $(ECO_PROOF_REACH); do \
	  log=$(ECO_PROOF_DIR)/$$task.log; code=$$(cat $(ECO_PROOF_DIR)/$$task.exit); \
	  if [ "$$code" = 0 ] && grep -q "DONE (PASS, rc=0)" $$log \
	     && { [ $$task != $${task%_reach} ] || grep -q "successful proof by k-induction" $$log; } \
	     && ! grep -q "Unreached cover" $$log; then \
	    case $$task in *_reach) echo "$@: $$task, the stop and a count below it are reached";; \
	                   *) echo "$@: $$task, proved by induction";; esac; \
	  else echo "$@: $$task not proved (exit $$code), see $$log"; grep "summary:\|DONE" $$log | tail -4; status=1; fi; \
	done; exit $$status

# Each failing input must fail every counter's task at the property it breaks
eco2-counter-proof-fails: $(ECO_SRC)/patched
	$(call eco_proof_copy,$(ECO_PROOF_DIR)_release,rtl/peq_regs.sv,rtl/peq_sync.sv)
	sed "s/_q != 16'hFFFF)/_q < 16'hFFFE)/" $(ECO_SRC)/rtl/peq_regs.sv > $(ECO_DIR)/peq_regs_early_stop.sv
	test $$(grep -c "_q < 16'hFFFE)" $(ECO_DIR)/peq_regs_early_stop.sv) -eq 3
	$(call eco_proof_copy,$(ECO_PROOF_DIR)_early,$(ECO_DIR)/peq_regs_early_stop.sv,$(ECO_SRC)/rtl/peq_sync.sv)
	sed "s/if (drop_\(tag\|busy\|cut\) \&\& drops_/if (drops_/" $(ECO_SRC)/rtl/peq_regs.sv > $(ECO_DIR)/peq_regs_any_event.sv
	test $$(grep -c "if (drops_[a-z]*_q != 16'hFFFF)" $(ECO_DIR)/peq_regs_any_event.sv) -eq 3
	$(call eco_proof_copy,$(ECO_PROOF_DIR)_any_event,$(ECO_DIR)/peq_regs_any_event.sv,$(ECO_SRC)/rtl/peq_sync.sv)
	@for task in $(ECO_PROOF_TASKS); do for input in release early any_event; do \
	  $(call eco_proof_task,$(ECO_PROOF_DIR)_$$input,$$task); \
	done; done
	@status=0; for task in $(ECO_PROOF_TASKS); do \
	  for input in release:stays_at_stop early:adds_one any_event:holds; do \
	    folder=$(ECO_PROOF_DIR)_$${input%%:*}; property=$${input#*:}; log=$$folder/$$task.log; \
	    code=$$(cat $$folder/$$task.exit); \
	    if [ "$$code" = 2 ] && grep -q "DONE (FAIL, rc=2)" $$log && grep -q "failed assertion .*\.$$property at" $$log; then \
	      echo "$@: $$task on the $${input%%:*} input fails $$property, $$(grep -o 'failed assertion .* step [0-9]*' $$log | head -1 | sed 's/.* at //')"; \
	    else echo "$@: $$task on the $${input%%:*} input gave exit $$code without failing $$property, see $$log"; status=1; fi; \
	  done; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
# With ECO=eco2, make port-trace runs the patched RTL under the patched bench
# and holds each run to release 1.4's reference. The run that takes the
# appended cases is cut where its log marks them, and the data of every ID
# read is written as release 1.4's ID.
ECO_TRACE_APPENDED  := tags
ECO_RELEASE_ID      := 5045512$(ECO_LANES)
ECO_TRACE_SCRIPT    := $(PYTHON) eco/eco2_trace.py
ECO_TRACE_CUT        = $(ECO_TRACE_SCRIPT) cut --design $(DESIGN_JSON) --release-id $(ECO_RELEASE_ID) \
                       --appended $(ECO_TRACE_APPENDED)

ifeq ($(ECO),eco2)
TRACE_ROOT      := $(ECO_SRC)
TRACE_COMPARE    = { rm -rf $(TRACE_DIR)/cut && $(ECO_TRACE_CUT) --traces $(TRACE_DIR)/current --out $(TRACE_DIR)/cut/current \
                   && { [ ! -d $(TRACE_DIR)/baseline/runs ] \
                        || $(ECO_TRACE_CUT) --traces $(TRACE_DIR)/baseline/runs --out $(TRACE_DIR)/cut/baseline > /dev/null; } \
                   && $(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(TRACE_DIR)/cut/current \
                        --reference $(TRACE_REFERENCE) --baseline $(TRACE_DIR)/cut/baseline; }

port-trace: $(ECO_SRC)/patched
endif

# The appended run of the patched RTL, cut, must equal release 1.4's
# reference. A copy with one transfer of a port moved a cycle later ahead of
# the cut must fail at exactly that transfer, for each port in turn, and a
# log without its marker must not be cut.
ECO_TRACE_FAILS_DIR := $(ECO_DIR)/trace_fails

.PHONY: eco2-port-trace-fails

eco2-port-trace-fails: $(ECO_SRC)/patched
	@test "$(ECO)" = eco2 || { echo "$@: needs ECO=eco2"; exit 1; }
	rm -rf $(ECO_TRACE_FAILS_DIR) && mkdir -p $(ECO_TRACE_FAILS_DIR)/run $(ECO_TRACE_FAILS_DIR)/moved $(ECO_TRACE_FAILS_DIR)/unmarked
	$(TRACE_RUN) --root $(ECO_SRC) --out $(ECO_TRACE_FAILS_DIR)/run --runs $(ECO_TRACE_APPENDED)
	$(ECO_TRACE_CUT) --traces $(ECO_TRACE_FAILS_DIR)/run --out $(ECO_TRACE_FAILS_DIR)/cut --runs $(ECO_TRACE_APPENDED)
	$(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(ECO_TRACE_FAILS_DIR)/cut --reference $(TRACE_REFERENCE) \
	  --runs $(ECO_TRACE_APPENDED)
	@run=$(ECO_TRACE_FAILS_DIR)/run/$(ECO_TRACE_APPENDED); \
	for port in $(TRACE_PORTS); do \
	  log=$(ECO_TRACE_FAILS_DIR)/moved_$$port.log; \
	  $(ECO_TRACE_SCRIPT) move $$run.trace $$run.log $(ECO_TRACE_FAILS_DIR)/moved/$(ECO_TRACE_APPENDED).trace --port $$port > $$log \
	    || { cat $$log; exit 1; }; \
	  cp $$run.log $(ECO_TRACE_FAILS_DIR)/moved/; \
	  index=$$(sed -n "s/^moved $$port transfer \([0-9]*\):.*/\1/p" $$log); \
	  rm -rf $(ECO_TRACE_FAILS_DIR)/moved_cut; \
	  $(ECO_TRACE_CUT) --traces $(ECO_TRACE_FAILS_DIR)/moved --out $(ECO_TRACE_FAILS_DIR)/moved_cut \
	    --runs $(ECO_TRACE_APPENDED) >> $$log || { cat $$log; exit 1; }; \
	  if $(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(ECO_TRACE_FAILS_DIR)/moved_cut \
	       --reference $(TRACE_REFERENCE) --baseline $(ECO_TRACE_FAILS_DIR)/cut --runs $(ECO_TRACE_APPENDED) >> $$log; then \
	    cat $$log; echo "$@: the comparison passed with one $$port transfer moved"; exit 1; \
	  fi; \
	  if [ -z "$$index" ] || ! grep -q "^  $$port: first difference at transfer $$index$$" $$log; then \
	    cat $$log; echo "$@: the moved $$port transfer is not the first difference reported"; exit 1; \
	  fi; \
	  grep "^moved\|first difference\|reference  \|this run  \|^PORT TRACE" $$log; \
	done; \
	cp $$run.trace $(ECO_TRACE_FAILS_DIR)/unmarked/; \
	$(ECO_TRACE_SCRIPT) unmarked $$run.log $(ECO_TRACE_FAILS_DIR)/unmarked/$(ECO_TRACE_APPENDED).log; \
	if $(ECO_TRACE_CUT) --traces $(ECO_TRACE_FAILS_DIR)/unmarked --out $(ECO_TRACE_FAILS_DIR)/unmarked_cut \
	     --runs $(ECO_TRACE_APPENDED) > $(ECO_TRACE_FAILS_DIR)/unmarked.log; then \
	  cat $(ECO_TRACE_FAILS_DIR)/unmarked.log; echo "$@: a log without its marker was cut"; exit 1; \
	fi; \
	grep "does not mark" $(ECO_TRACE_FAILS_DIR)/unmarked.log; \
	echo "$@: a transfer moved by one cycle ahead of the cut is caught on every port, and a log without its marker is refused"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks, the counter proof and the port traces of both blocks,
# each with its failing inputs.
ECO2_CI_TARGETS := function eco2-counter-proof eco2-counter-proof-fails port-trace eco2-port-trace-fails

.PHONY: ci-eco2-one ci-eco2-two

ci-eco2-one:
	$(MAKE) --no-print-directory ECO=eco2 $(ECO2_CI_TARGETS)

ci-eco2-two:
	$(MAKE) --no-print-directory ECO=eco2 BLOCK=douala_peq_2lane $(ECO2_CI_TARGETS)
