# ----------------------------------------------------------------------------
# eco1.mk  ECO 1 sources, synthesis and layout rules
# ----------------------------------------------------------------------------
# Release 1.1's RTL, bench and cases stay as they are. The ECO's changes are
# patches that are applied here to a copy in the block's build folder, and the
# ECO's layout starts from the block's final database of release 1.1.
ECO_DIR         := $(BUILD_DIR)/eco1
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
# patched generator, with the reference model of this checkout.
ifeq ($(BLOCK),douala_peq_2lane)
ECO_CASE_ARGS   := --lanes 2 --out tests/cases/two_lane
else
ECO_CASE_ARGS   := --lanes 1
endif

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) model/peq_model.py $(wildcard rtl/*.sv tb/*.sv tests/cases/*.py tests/bist_fault/*.sv),,$(ECO_CASE_ARGS))

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases tests/bist_fault $(ECO_SRC)/tests/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO_BENCH_PATCH)
	cd $(ECO_SRC) && PYTHONPATH=$(CURDIR)/model $(PYTHON) tests/cases/gen_cases.py $(ECO_CASE_ARGS) > ../cases.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	touch $@

.PHONY: eco1-src eco1-synth eco1-equivalence

eco1-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as the release's synthesis, so that registers keep
# their names and the changed cones can be found by comparison.
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(BLOCK_SETTINGS) tools/synth.tcl tools/tools.mk $(SDC_SOURCES),Synthesis,$(RTL_PARAMETERS))

$(ECO_DIR)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	rm -rf $(ECO_DIR)/synth_stages
	FLOW_DIR=$(ECO_DIR) $(call synthesize,$(ECO_DIR)/synth.log)
	grep -A3 "Chip area\|Design area" $(ECO_DIR)/synth.log | head -8

eco1-synth: $(ECO_DIR)/synth.v

# The patched netlist against the patched RTL, in a folder of its own
eco1-equivalence: RTL_FILES := $(ECO_RTL_FILES)
eco1-equivalence: EQUIV_DIR = $(realpath build)$(patsubst build%,%,$(ECO_DIR))/equivalence
eco1-equivalence: $(ECO_DIR)/synth.v
	$(call equivalence_synthesis,$(abspath $(ECO_DIR))/synth.v,$(ECO_DIR)/synth_stages)

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
# Release 1.1's sign-off stands for the start only if make rebuilt the same
# final DEF, so its checksum must be the recorded one. The release's stages
# build the start when it is missing, and their content stamps leave it as
# it is otherwise.
$(ECO_DIR)/start.checked: $(ECO_START_DB) $(FLOW_DIR)/eco.spef $(ECO_START_LIST) FORCE
	@mkdir -p $(ECO_DIR)
	@expected=$$(awk '$$1 == "$(DESIGN)" { print $$2 }' $(ECO_START_LIST)); \
	actual=$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	  echo "ECO start: $(ECO_START_DEF) has md5 $$actual, release 1.1's is $${expected:-not recorded}"; exit 1; fi; \
	echo "ECO start: $(ECO_START_DEF) is release 1.1's final DEF ($$actual)" | tee $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
include eco/eco1_layout.mk

# ----------------------------------------------------------------------------
# Frozen-check exceptions
# ----------------------------------------------------------------------------
# The committed exceptions of the ECO configuration must be those that the
# final layout gives, so the list is written again and compared.
ECO_FROZEN_LIST := signoff/$(DESIGN)_eco1.frozen.toml

.PHONY: eco1-frozen-list eco1-frozen-list-update

$(ECO_DIR)/frozen.toml: $(ECO_DIR)/final.odb eco/frozen_except.py
	$(PYTHON) eco/frozen_except.py --start $(ECO_START_DEF) --final $(ECO_DIR)/final.def \
	  --config signoff/$(DESIGN)_eco1.toml -o $@

eco1-frozen-list: $(ECO_DIR)/frozen.toml
	@if cmp -s $< $(ECO_FROZEN_LIST); then echo "Frozen exceptions: $(ECO_FROZEN_LIST) is the layout's"; \
	else echo "Frozen exceptions: $(ECO_FROZEN_LIST) differs from the layout's list in $<"; exit 1; fi

eco1-frozen-list-update: $(ECO_DIR)/frozen.toml
	cp $< $(ECO_FROZEN_LIST)

# Each failing input must stop its check: a committed list that lacks one
# exception, and a start whose recorded checksum is not the DEF's.
ECO_FAILS_DIR := $(ECO_DIR)/fails

.PHONY: eco1-fails

eco1-fails: $(ECO_DIR)/frozen.toml
	@rm -rf $(ECO_FAILS_DIR) && mkdir -p $(ECO_FAILS_DIR)
	@head -n -2 $(ECO_FROZEN_LIST) > $(ECO_FAILS_DIR)/short.toml && tail -n 1 $(ECO_FROZEN_LIST) >> $(ECO_FAILS_DIR)/short.toml
	@if $(MAKE) --no-print-directory eco1-frozen-list ECO_FROZEN_LIST=$(ECO_FAILS_DIR)/short.toml > $(ECO_FAILS_DIR)/list.log 2>&1; then \
	  echo "eco1-fails: a list without its last exception passed"; exit 1; fi
	@grep -q "differs from the layout's list" $(ECO_FAILS_DIR)/list.log && echo "eco1-fails: a list without its last exception is caught"
	@sed 's/^\($(DESIGN) *\)[0-9a-f]*/\100000000000000000000000000000000/' eco/start_databases.txt > $(ECO_FAILS_DIR)/start_databases.txt
	@if awk '$$1 == "$(DESIGN)" { print $$2 }' $(ECO_FAILS_DIR)/start_databases.txt | grep -qx "$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1)"; then \
	  echo "eco1-fails: the wrong checksum was not written"; exit 1; fi
	@if $(MAKE) --no-print-directory $(ECO_FAILS_DIR)/start.checked ECO_DIR=$(ECO_FAILS_DIR) ECO_START_LIST=$(ECO_FAILS_DIR)/start_databases.txt \
	  > $(ECO_FAILS_DIR)/start.log 2>&1; then echo "eco1-fails: a wrong start checksum passed"; exit 1; fi
	@grep -q "release 1.1's is 0000" $(ECO_FAILS_DIR)/start.log && echo "eco1-fails: a wrong start checksum is caught"
