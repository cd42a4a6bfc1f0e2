# ----------------------------------------------------------------------------
# eco2.mk  ECO 2 sources, synthesis and layout rules
# ----------------------------------------------------------------------------
# Release 1.4's RTL, bench and cases stay as they are. The ECO's changes are
# patches that are applied here to a copy in the block's build folder, and the
# ECO's layout starts from the block's final database of release 1.4.
ECO_DIR         := $(BUILD_DIR)/eco2
ECO_SRC         := $(ECO_DIR)/src
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_BENCH_PATCH := eco/bench.patch
ECO_PATCHES     := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)
ECO_RTL_FILES   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_START_DB    := $(FLOW_DIR)/eco.odb
ECO_START_DEF   := $(FLOW_DIR)/eco.def
ECO_START_LIST  ?= eco/start_databases.txt

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The cases of the block's lane count are generated again in the copy by the
# patched generator and the patched reference model.
ifeq ($(BLOCK),douala_peq_2lane)
ECO_CASE_ARGS   := --lanes 2 --out tests/cases/two_lane
else
ECO_CASE_ARGS   := --lanes 1
endif

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) model/peq_model.py $(wildcard rtl/*.sv tb/*.sv tests/cases/*.py tests/bist_fault/*.sv),,$(ECO_CASE_ARGS))

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/bist_fault $(ECO_SRC)/tests/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_BENCH_PATCH)
	cd $(ECO_SRC) && PYTHONPATH=model $(PYTHON) tests/cases/gen_cases.py $(ECO_CASE_ARGS) > ../cases.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	touch $@

.PHONY: eco2-src

eco2-src: $(ECO_SRC)/patched

include eco/eco2_function.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the release's synthesis. The netlist is the
# reference of sign-off's equivalence check and of the change below.
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(BLOCK_SETTINGS) tools/synth.tcl tools/tools.mk $(SDC_SOURCES),Synthesis,$(RTL_PARAMETERS))

$(ECO_DIR)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	rm -rf $(ECO_DIR)/synth_stages
	FLOW_DIR=$(ECO_DIR) $(call synthesize,$(ECO_DIR)/synth.log)

.PHONY: eco2-synth eco2-layout eco2-timing

eco2-synth: $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# Release 1.4's sign-off stands for the start only if make rebuilt the same
# final DEF, so its checksum must be the recorded one. The release's stages
# build the start when it is missing and leave it as it is otherwise.
$(ECO_DIR)/start.checked: $(ECO_START_DB) $(FLOW_DIR)/eco.spef $(ECO_START_LIST) FORCE
	@mkdir -p $(ECO_DIR)
	@expected=$$(awk '$$1 == "$(DESIGN)" { print $$2 }' $(ECO_START_LIST)); \
	actual=$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	  echo "ECO start: $(ECO_START_DEF) has md5 $$actual, release 1.4's is $${expected:-not recorded}"; exit 1; fi; \
	echo "ECO start: $(ECO_START_DEF) is release 1.4's final DEF ($$actual)" > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@; cat $@

# A wrong recorded checksum must stop the start check
ECO_FAILS_DIR := $(ECO_DIR)/fails

.PHONY: eco2-start-fails

eco2-start-fails:
	@rm -rf $(ECO_FAILS_DIR) && mkdir -p $(ECO_FAILS_DIR)
	@sed 's/^\($(DESIGN) *\)[0-9a-f]*/\100000000000000000000000000000000/' $(ECO_START_LIST) > $(ECO_FAILS_DIR)/start_databases.txt
	@if $(MAKE) --no-print-directory ECO=eco2 $(ECO_FAILS_DIR)/start.checked ECO_DIR=$(ECO_FAILS_DIR) \
	  ECO_START_LIST=$(ECO_FAILS_DIR)/start_databases.txt > $(ECO_FAILS_DIR)/start.log 2>&1; then \
	  echo "eco2-start-fails: a wrong start checksum passed"; exit 1; fi
	@grep -q "release 1.4's is 0000" $(ECO_FAILS_DIR)/start.log && echo "eco2-start-fails: a wrong start checksum is caught"

# The patch script's own simulation must refuse a reference that lacks the
# change: release 1.4's synthesized netlist in place of the patched one.
.PHONY: eco2-patch-fails

eco2-patch-fails: $(ECO_DIR)/held_start.txt
	@mkdir -p $(ECO_FAILS_DIR)
	@if $(PYTHON) eco/eco2_patch.py --start $(FLOW_DIR)/eco.v --def $(ECO_START_DEF) --synthesized $(FLOW_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --held $(ECO_DIR)/held_start.txt --edits $(ECO_FAILS_DIR)/edits.txt \
	  --nets $(ECO_FAILS_DIR)/changed_nets.txt --report $(ECO_FAILS_DIR)/patch_report.txt --avoid eco/eco2_avoid.txt \
	  --block $(DESIGN) > $(ECO_FAILS_DIR)/patch.log 2>&1; then \
	  echo "eco2-patch-fails: the patch passed against release 1.4's own netlist"; exit 1; fi
	@grep "has the same next state\|differ" $(ECO_FAILS_DIR)/patch.log | tail -1
	@echo "eco2-patch-fails: a reference without the change is refused"

# Own checks that sign-off runs for the ECO beside the release's
ECO_OWN_CHECKS := eco2-counter-proof eco2-masks
ECO_OWN_FAILS  := eco2-counter-proof-fails eco2-masks-fails eco2-start-fails eco2-patch-fails

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each step writes its own files into $(ECO_DIR) and only reads the
# release's folder. The change is built from the spare gates of the start,
# routed in a scratch session below the held layers, and spliced into the
# start's DEF.
ECO_LIBERTY    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
eco_layout      = FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) $(call layout,$(1),$(2))

eco2-layout: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef

$(ECO_DIR)/held_start.txt: $(ECO_DIR)/start.checked eco/eco2_held.py
	$(PYTHON) eco/eco2_held.py $(ECO_START_DEF) $@

$(ECO_DIR)/patch.stamp: $(ECO_DIR)/synth.v $(ECO_DIR)/held_start.txt FORCE
	$(call stamp,$(ECO_DIR)/synth.v $(FLOW_DIR)/eco.v $(ECO_START_DEF) $(ECO_DIR)/held_start.txt eco/eco2_avoid.txt \
	  eco/eco2_patch.py eco/netsim.py,)

$(ECO_DIR)/edits.txt $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/patch_report.txt &: $(ECO_DIR)/patch.stamp
	$(PYTHON) eco/eco2_patch.py --start $(FLOW_DIR)/eco.v --def $(ECO_START_DEF) --synthesized $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --held $(ECO_DIR)/held_start.txt --edits $(ECO_DIR)/edits.txt \
	  --nets $(ECO_DIR)/changed_nets.txt --report $(ECO_DIR)/patch_report.txt --avoid eco/eco2_avoid.txt --block $(DESIGN) \
	  > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -v "^spare_" $(ECO_DIR)/patch.log

$(ECO_DIR)/route.stamp: $(ECO_DIR)/edits.txt FORCE
	$(call stamp,$(ECO_DIR)/edits.txt $(ECO_DIR)/changed_nets.txt $(ECO_START_DEF) eco/eco2_route.tcl eco/eco2_apply.tcl \
	  flow/settings.tcl $(BLOCK_SETTINGS),)

$(ECO_DIR)/route_scratch.def $(ECO_DIR)/held_nets.txt &: $(ECO_DIR)/route.stamp
	ECO_START_DEF=$(ECO_START_DEF) ECO_EDITS=$(ECO_DIR)/edits.txt ECO_NETS=$(ECO_DIR)/changed_nets.txt \
	  $(call eco_layout,eco/eco2_route.tcl,$(ECO_DIR)/route.log)
	grep "^ECO:\|^Routing:" $(ECO_DIR)/route.log

$(ECO_DIR)/route.def $(ECO_DIR)/rerouted.txt &: $(ECO_DIR)/route_scratch.def eco/eco2_splice.py
	$(PYTHON) eco/eco2_splice.py --start $(ECO_START_DEF) --scratch $(ECO_DIR)/route_scratch.def \
	  --held $(ECO_DIR)/held_nets.txt --nets $(ECO_DIR)/changed_nets.txt -o $(ECO_DIR)/route.def \
	  --rerouted $(ECO_DIR)/rerouted.txt

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/route.def eco/eco2_final.tcl
	$(call eco_layout,eco/eco2_final.tcl,$(ECO_DIR)/final.log)
	grep "^Routing:" $(ECO_DIR)/final.log

# Routed parasitics from the same extraction as the release's
$(ECO_DIR)/final.spef: $(ECO_DIR)/final.def flow/extract.tcl flow/parasitics.tcl
	IN_DEF=$(ECO_DIR)/final.def OUT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(ECO_DIR)/final_spef.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final_spef.log; exit 1; }
	grep "RCX-0045" $(ECO_DIR)/final_spef.log

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@ --top $(DESIGN) > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# Routed timing of every mode, as the release's routed-timing target gives it
eco2-timing: $(foreach mode,func shift bist,$(ECO_DIR)/final_$(mode)_timing.txt)
	@head -q -n 5 $^

$(ECO_DIR)/final_%_timing.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/report_timing.tcl flow/load.tcl \
  flow/parasitics.tcl $(SDC_SOURCES)
	IN_DB=$(ECO_DIR)/final.odb SDC_FILE=constraints/$*.sdc ROUTED_SPEF=$(ECO_DIR)/final.spef TIMING_SUMMARY=$@ \
	  $(call eco_layout,flow/report_timing.tcl,$(ECO_DIR)/final_$*_timing.log)
include eco/eco2_masks.mk
