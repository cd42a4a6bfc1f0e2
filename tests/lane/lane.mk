# ----------------------------------------------------------------------------
# lane.mk  Tap word checks of the LMS lane
# ----------------------------------------------------------------------------
lane_default_goal := $(.DEFAULT_GOAL)

.PHONY: tap-bench tap-bench-fails lane-bench tap-synth

LANE_DIR      := $(CHECK_DIR)/lane
TAP_DIR       := $(LANE_DIR)/tap
TAP_BENCH     := tests/lane/peq_tap_ring_tb.sv
TAP_CHECK     := tests/lane/peq_ring_cycle_check.sv
TAP_SEEDS     := 1 2 3 4 5 6 7 8

# Release 1.2's function, the baseline of the respin
TAP_BASELINE  := c336028
TAP_REFERENCE := $(TAP_DIR)/peq_tap_ring_baseline.sv
TAP_RTL       := rtl/peq_clock_gate.sv rtl/peq_tap_ring.sv $(TAP_REFERENCE) $(TAP_CHECK)

# ----------------------------------------------------------------------------
# Tap word bench
# ----------------------------------------------------------------------------
$(TAP_REFERENCE):
	@mkdir -p $(@D)
	git show $(TAP_BASELINE):rtl/peq_tap_ring.sv | sed 's/^module peq_tap_ring (/module peq_tap_ring_baseline (/' > $@.new
	grep -q "^module peq_tap_ring_baseline (" $@.new && mv $@.new $@

tap-bench: $(TAP_REFERENCE)
	@status=0; for seed in $(TAP_SEEDS); do \
	  ( $(call tap_bench,$(TAP_RTL),+seed=$$seed,$(TAP_DIR)/seed_$$seed.log) ) || { echo "tap-bench: seed $$seed FAILED"; status=1; }; \
	done; test $$status -eq 0 && echo "tap-bench: $(words $(TAP_SEEDS)) seeds passed"

# The failing inputs are the update register loaded one word off, which
# must show as a difference from the ring, and a ring_cycle that skips one
# place, which the ring cycle check must report.
TAP_BAD_RTL := $(subst rtl/peq_tap_ring.sv,$(TAP_DIR)/peq_tap_ring_bad.sv,$(TAP_RTL))

tap-bench-fails: $(TAP_REFERENCE)
	sed 's/UPDATE_LEAD = 23 - UPDATE_SOURCE;/UPDATE_LEAD = 22 - UPDATE_SOURCE;/' rtl/peq_tap_ring.sv > $(TAP_DIR)/peq_tap_ring_bad.sv
	@! cmp -s rtl/peq_tap_ring.sv $(TAP_DIR)/peq_tap_ring_bad.sv || { echo "tap-bench-fails: the update select was not found"; exit 1; }
	@if ( $(call tap_bench,$(TAP_BAD_RTL),+seed=1,$(TAP_DIR)/bad_update.log) ) > /dev/null; then \
	  echo "tap-bench passed with the update register one word off"; exit 1; \
	elif ! grep -q "release 1.2 gives" $(TAP_DIR)/bad_update.log; then \
	  echo "tap-bench failed with the update register one word off, but not on a difference"; exit 1; \
	else echo "tap-bench: the update register one word off is caught"; fi
	@if ( $(call tap_bench,$(TAP_RTL),+seed=1 +skip_cycle=5000,$(TAP_DIR)/skip_cycle.log) ) > /dev/null; then \
	  echo "tap-bench passed with ring_cycle skipping a place"; exit 1; \
	elif ! grep -q "ring_cycle check:" $(TAP_DIR)/skip_cycle.log; then \
	  echo "the ring cycle check missed ring_cycle skipping a place"; exit 1; \
	else echo "tap-bench: ring_cycle skipping a place is caught by the ring cycle check"; fi

# ----------------------------------------------------------------------------
# Block bench with the ring cycle check
# ----------------------------------------------------------------------------
# Every run of the block's bench, on the RTL, with the ring cycle check
# bound into each lane. Runs go side by side under make -j.
LANE_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'))

lane-bench: $(LANE_TESTS:%=$(LANE_DIR)/bench/%.log)
	@echo "lane-bench: $(words $(LANE_TESTS)) runs of $(DESIGN) passed"

$(LANE_DIR)/bench/%.log: $(SIM_RTL_FILES) $(TAP_CHECK) $(BENCH_DIR)/douala_peq_tb.sv $(CASE_FILES)
	@mkdir -p $(@D)
	@( $(call bench_test,$(SIM_RTL_FILES) $(TAP_CHECK),$*,$@.run) ) && mv $@.run $@ && echo "lane-bench: $* passed"

# ----------------------------------------------------------------------------
# Synthesis against the baseline
# ----------------------------------------------------------------------------
# Both netlists are counted per unit, and the synthesis logs hold the paths
# into the tap registers.
TAP_UNIT_OPTIONS := $(if $(filter douala_peq_2lane,$(BLOCK)),--lanes 2 --wrapper u_peq,--lanes 1)
TAP_BASELINE_DIR := $(LANE_DIR)/synth_baseline

tap-synth:
	rm -rf $(TAP_BASELINE_DIR) && mkdir -p $(TAP_BASELINE_DIR)
	git archive $(TAP_BASELINE) rtl $(DESIGN_JSON) | tar -x -C $(TAP_BASELINE_DIR)
	$(call tap_synthesis,$(addprefix $(TAP_BASELINE_DIR)/,$(shell git show $(TAP_BASELINE):$(DESIGN_JSON) \
	  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')),$(TAP_BASELINE_DIR))
	$(call tap_synthesis,$(RTL_FILES),$(LANE_DIR)/synth)
	$(PYTHON) scripts/unit_cells.py $(TAP_BASELINE_DIR)/synth.v $(TAP_UNIT_OPTIONS) | grep "Unit\|lane\|total"
	$(PYTHON) scripts/unit_cells.py $(LANE_DIR)/synth/synth.v $(TAP_UNIT_OPTIONS) | grep "Unit\|lane\|total"

.DEFAULT_GOAL := $(lane_default_goal)
