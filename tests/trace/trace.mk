# ----------------------------------------------------------------------------
# trace.mk  Port traces held to the baseline RTL
# ----------------------------------------------------------------------------
# Every bench run of the block is traced at its ports and held to the traces
# of the baseline commit's RTL, release 1.6's, whose counts and digests stand
# in tests/trace/BLOCK/. The baseline's rtl/ is taken from the git history
# with git archive, so the baseline and reference targets need a clone with
# that commit in it.
TRACE_BASELINE  := 5d27717
TRACE_DIR       := $(CHECK_DIR)/trace
TRACE_REFERENCE := tests/trace/$(DESIGN)
TRACE_MONITOR   := tests/trace/peq_port_trace.sv
TRACE_JOBS      := 6
TRACE_PORTS     := sym coef out reg reset test
TRACE_SCRIPT    := $(PYTHON) scripts/port_trace.py
TRACE_SIM        = $(call port_trace_sim,$$TRACE_RTL,$$TRACE_PLUSARGS,$$TRACE_FILE,$$TRACE_LOG)

# Sources that the block adds to those of rtl/files.f
TRACE_LISTED    := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null | grep -v '^ *+incdir' | grep .)
TRACE_EXTRA     := $(filter-out $(TRACE_LISTED),$(RTL_FILES))

TRACE_RUN        = TRACE_SIM='$(TRACE_SIM)' $(TRACE_SCRIPT) run --design $(DESIGN_JSON) --extra $(TRACE_EXTRA) \
                   --jobs $(TRACE_JOBS)
TRACE_COMPARE    = $(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(TRACE_DIR)/current \
                   --reference $(TRACE_REFERENCE) --baseline $(TRACE_DIR)/baseline/runs

.PHONY: port-trace port-trace-baseline port-trace-reference port-trace-fails

# ----------------------------------------------------------------------------
# Baseline and reference
# ----------------------------------------------------------------------------
port-trace-baseline:
	rm -rf $(TRACE_DIR)/baseline && mkdir -p $(TRACE_DIR)/baseline/runs
	git archive $(TRACE_BASELINE) rtl | tar -x -C $(TRACE_DIR)/baseline
	$(TRACE_RUN) --root $(TRACE_DIR)/baseline --out $(TRACE_DIR)/baseline/runs

port-trace-reference: port-trace-baseline
	$(TRACE_SCRIPT) reference --design $(DESIGN_JSON) --traces $(TRACE_DIR)/baseline/runs --out $(TRACE_REFERENCE) \
	  --block $(DESIGN) --source "the RTL of commit $(TRACE_BASELINE)" \
	  --command "make $(if $(filter douala_peq,$(BLOCK)),,BLOCK=$(BLOCK) )port-trace-reference"

# ----------------------------------------------------------------------------
# Check of the current RTL
# ----------------------------------------------------------------------------
# The baseline's full traces are made only when a run differs and they are
# missing, to show the first transfer that differs. TRACE_ROOT=FOLDER checks
# the rtl/ of another tree instead, such as the extracted baseline.
TRACE_ROOT ?= .

# A run that fails is still compared as far as its trace goes.
port-trace:
	rm -rf $(TRACE_DIR)/current && mkdir -p $(TRACE_DIR)/current
	@status=0; $(TRACE_RUN) --root $(TRACE_ROOT) --out $(TRACE_DIR)/current || status=1; \
	if [ ! -d $(TRACE_DIR)/baseline/runs ] && ! $(TRACE_COMPARE) > /dev/null; then \
	  echo "port-trace: a run differs, so the baseline is traced in full to find the first difference"; \
	  $(MAKE) --no-print-directory port-trace-baseline > $(TRACE_DIR)/baseline.log 2>&1 || tail -3 $(TRACE_DIR)/baseline.log; \
	fi; \
	$(TRACE_COMPARE) || status=1; exit $$status

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------
# One run of the current RTL is its own reference. Its copy must pass, and a
# copy with one transfer of a port moved a cycle later must fail at exactly
# that transfer, for each port in turn.
TRACE_FAILS_RUN := registers
TRACE_FAILS_DIR := $(TRACE_DIR)/fails

port-trace-fails:
	rm -rf $(TRACE_FAILS_DIR) && mkdir -p $(TRACE_FAILS_DIR)/run $(TRACE_FAILS_DIR)/copy $(TRACE_FAILS_DIR)/moved
	$(TRACE_RUN) --root . --out $(TRACE_FAILS_DIR)/run --runs $(TRACE_FAILS_RUN)
	$(TRACE_SCRIPT) reference --design $(DESIGN_JSON) --traces $(TRACE_FAILS_DIR)/run --out $(TRACE_FAILS_DIR)/reference \
	  --block $(DESIGN) --source "the working tree's RTL" --command "make port-trace-fails" --runs $(TRACE_FAILS_RUN)
	cp $(TRACE_FAILS_DIR)/run/$(TRACE_FAILS_RUN).trace $(TRACE_FAILS_DIR)/copy/
	$(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(TRACE_FAILS_DIR)/copy \
	  --reference $(TRACE_FAILS_DIR)/reference --runs $(TRACE_FAILS_RUN)
	@for port in $(TRACE_PORTS); do \
	  moved=$(TRACE_FAILS_DIR)/moved/$(TRACE_FAILS_RUN).trace; log=$(TRACE_FAILS_DIR)/moved_$$port.log; \
	  $(TRACE_SCRIPT) move $(TRACE_FAILS_DIR)/copy/$(TRACE_FAILS_RUN).trace $$moved --port $$port > $$log || { cat $$log; exit 1; }; \
	  index=$$(sed -n "s/^moved $$port transfer \([0-9]*\):.*/\1/p" $$log); \
	  if $(TRACE_SCRIPT) compare --design $(DESIGN_JSON) --traces $(TRACE_FAILS_DIR)/moved \
	       --reference $(TRACE_FAILS_DIR)/reference --baseline $(TRACE_FAILS_DIR)/copy --runs $(TRACE_FAILS_RUN) >> $$log; then \
	    cat $$log; echo "port-trace-fails: the comparison passed with one $$port transfer moved"; exit 1; \
	  fi; \
	  if [ -z "$$index" ] || ! grep -q "^  $$port: first difference at transfer $$index$$" $$log; then \
	    cat $$log; echo "port-trace-fails: the moved $$port transfer is not the first difference reported"; exit 1; \
	  fi; \
	  grep "^moved\|first difference\|reference  \|this run  \|^PORT TRACE" $$log; \
	done; echo "port-trace-fails: a transfer moved by one cycle is caught on every port"

