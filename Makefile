# ----------------------------------------------------------------------------
# Makefile  Implementation flow of douala_peq
# ----------------------------------------------------------------------------
# Two hardened blocks build from this repository, each in a build folder of
# its own: douala_peq (release 1.0, one lane) and douala_peq_2lane.
BLOCK          ?= douala_peq
DESIGN         := $(BLOCK)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifneq ($(wildcard rtl/files.f),)
RTL_FILES      := $(shell sed -e 's/\#.*//' rtl/files.f | grep -v '^ *+incdir' | grep .)
RTL_INCLUDES   := $(shell sed -n 's/^ *+incdir+\(.*\)/\1/p' rtl/files.f)
else
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
endif

ifeq ($(BLOCK),douala_peq)
BUILD_DIR      := build
DESIGN_JSON    := design.json
BLOCK_SETTINGS :=
BENCH_DEFINES  :=
# One lane: the first synthesis gave 32,200 logic cells with one lane and
# 42,685 with two, and one comes nearer the planned 33,000.
NUM_LANES      ?= 1
RTL_PARAMETERS := NUM_LANES=$(NUM_LANES)
else ifeq ($(BLOCK),douala_peq_2lane)
BUILD_DIR      := build/2lane
DESIGN_JSON    := design_2lane.json
BLOCK_SETTINGS := flow/douala_peq_2lane.tcl
BENCH_DEFINES  := +define+PEQ_CASES=\"tests/cases/two_lane\"
RTL_FILES      += rtl/douala_peq_2lane.sv
RTL_PARAMETERS :=
else
$(error BLOCK is douala_peq or douala_peq_2lane, not $(BLOCK))
endif
FLOW_DIR       := $(BUILD_DIR)/flow
# The benches instantiate the block that the build names
TOP_DEFINE     := +define+PEQ_TOP=$(DESIGN)
SETTINGS_FILES := flow/settings.tcl $(BLOCK_SETTINGS)
SDC_FILE       := constraints/flow.sdc
FUNC_SDC       := constraints/func.sdc
SDC_SOURCES    := $(wildcard constraints/*.sdc constraints/*.tcl)
SPARE_SCRIPTS  := scripts/spare_sites.py scripts/spare_common.py scripts/unit_cells.py scripts/check_floorplan.py

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FINAL_STEM     := $(FLOW_DIR)/eco
FINAL_GDS      := $(FLOW_DIR)/$(DESIGN).gds
SCAN_CHAINS    := $(FLOW_DIR)/scan_chains.txt
CHECK_DIR      := $(BUILD_DIR)
COMMITTED_DIR  := views
SIM_RTL_FILES   = $(RTL_FILES)
BENCH_DIR      := tb
CASE_FILES      = $(wildcard tests/cases/*.hex tests/cases/two_lane/*.hex)
FINAL_DB       := $(FINAL_STEM).odb
FINAL_DEF      := $(FINAL_STEM).def
FINAL_SPEF     := $(FINAL_STEM).spef
FINAL_NETLIST  := $(FINAL_STEM).v
PYTHON         ?= python3
PYTHON_EXE     ?= python3
THREADS        := 8

export FLOW_DIR FLOW_HOME PDK_ROOT THREADS SDC_FILE BLOCK_SETTINGS DESIGN BUILD_DIR SIGNOFF_CONFIG

include tools/tools.mk
include tools/scan.mk
include tests/post/post.mk
include tools/post.mk
include tests/lane/lane.mk
include tools/lane.mk
include tests/capture/capture.mk
include tools/capture.mk
include tests/lane/tap_proofs.mk
include tools/tap_proofs.mk
include tests/trace/trace.mk
include tools/trace.mk
include tests/survivors/survivors.mk
include tools/survivors.mk

.DEFAULT_GOAL := synth

.PHONY: ci xcheck xcheck-fails bist-fault bist-fault-fails model-tests function listed-equivalence listed-placed-wns listed-fails \
        synth floorplan pdn scan place spares stitch dpl cts route eco gds views gds-fails views-fails signoff ci-flow equivalence early \
        check-floorplan check-floorplan-fails check-flow-fails clock-report clock-report-fails l-utilization l-utilization-fails \
        routed-timing abstract-route picture-spares scan-shift scan-shift-fails tm2-spacing tm2-spacing-fails ir-em-report ir-em-report-fails picture picture-route clean FORCE

synth:     $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
scan:      $(FLOW_DIR)/scan.odb
place:     $(FLOW_DIR)/place.odb
spares:    $(FLOW_DIR)/spares.odb
stitch:    $(FLOW_DIR)/stitch.odb
dpl:       $(FLOW_DIR)/dpl.odb $(FLOW_DIR)/dpl_func_timing.txt
cts:       $(FLOW_DIR)/cts.odb
route:     $(FLOW_DIR)/route.odb
eco:       $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef
gds:       $(FLOW_DIR)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp lists the checksums of a stage's inputs and is written again only
# when one of them changes, so a stage is redone for content, not for dates.
# Each stage reads the settings of the common section and its own sections.
settings_of = awk '{ if (ruled && /^\# [A-Z]/) title = $$2; else if (title != "" && /^\# ---/) { keep = index("Common $(1)", title) > 0; title = "" } else title = ""; ruled = /^\# ---/ } keep' $(SETTINGS_FILES) \
  | sha1sum | sed 's/-$$/flow\/settings.tcl: $(1)/'

define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); $(call settings_of,$(2)); echo "$(3)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# The floorplan places the edge pins from the committed pin order, whose
# table rows count, and not its header.
PIN_ROWS = $(shell grep -E '^ +[^ ]+ +(in|out) ' views/$(DESIGN)_pins.rst | sha1sum | cut -c1-40)

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(BLOCK_SETTINGS) tools/synth.tcl tools/tools.mk $(SDC_SOURCES),Synthesis,$(RTL_PARAMETERS))
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$(FLOW_DIR)/synth.v flow/floorplan.tcl flow/load.tcl $(SDC_SOURCES),Floorplan Pins Scan,$(PIN_ROWS))
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.def flow/pdn.tcl flow/load.tcl $(SDC_SOURCES),Floorplan Power)
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/pdn.def flow/scan_replace.tcl flow/load.tcl $(SDC_SOURCES),Scan)
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan.def flow/place_global.tcl flow/load.tcl $(SDC_SOURCES),Placement)
$(FLOW_DIR)/spares.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.def flow/spares.tcl flow/load.tcl $(SPARE_SCRIPTS) $(SDC_SOURCES),Spares)
$(FLOW_DIR)/stitch.stamp: $(FLOW_DIR)/spares.odb FORCE
	$(call stamp,$(FLOW_DIR)/spares.def flow/scan_stitch.tcl flow/load.tcl $(SDC_SOURCES),Scan)
$(FLOW_DIR)/dpl.stamp: $(FLOW_DIR)/stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/stitch.def flow/place_detail.tcl flow/load.tcl $(SDC_SOURCES),Placement)
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/dpl.odb FORCE
	$(call stamp,$(FLOW_DIR)/dpl.def flow/cts.tcl flow/load.tcl tools/layout_hooks.tcl $(SDC_SOURCES),Clock)
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.def flow/route.tcl flow/load.tcl $(SDC_SOURCES),Clock Routing)
$(FLOW_DIR)/route_spef.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.def flow/extract.tcl flow/parasitics.tcl,)
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef FORCE
	$(call stamp,$(FLOW_DIR)/route.def $(FLOW_DIR)/route.spef flow/eco.tcl flow/load.tcl flow/parasitics.tcl $(SDC_SOURCES),Clock Routing ECO)
$(FLOW_DIR)/eco_spef.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/eco.def flow/extract.tcl flow/parasitics.tcl,)
$(FLOW_DIR)/timing.stamp: $(FLOW_DIR)/dpl.odb FORCE
	$(call stamp,$(FLOW_DIR)/dpl.def flow/report_timing.tcl flow/load.tcl $(SDC_SOURCES),Placement)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "Synthesis: neither rtl/files.f nor design.json lists a source"; exit 1; }
	rm -rf $(FLOW_DIR)/synth_stages
	$(call synthesize,$(FLOW_DIR)/synth.log)
	grep -A3 "Chip area\|Design area" $(FLOW_DIR)/synth.log | head -8

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	NETLIST=$(FLOW_DIR)/synth.v $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
	grep "^Floorplan:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	IN_DB=$(FLOW_DIR)/floorplan.odb $(call layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)
	grep "^Power grid:\|PSM-0040" $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	IN_DB=$(FLOW_DIR)/pdn.odb $(call layout,flow/scan_replace.tcl,$(FLOW_DIR)/scan.log)
	grep "^Scan:" $(FLOW_DIR)/scan.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	IN_DB=$(FLOW_DIR)/scan.odb $(call layout,flow/place_global.tcl,$(FLOW_DIR)/place.log)
	grep -i "worst slack\|tns\|overflow" $(FLOW_DIR)/place.log | tail -4

# The sites come from the placed cells and the distance rules, and the
# clusters are built on them ahead of scan stitching.
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.stamp
	$(PYTHON) scripts/spare_sites.py --def $(FLOW_DIR)/place.def -o $(FLOW_DIR)/spare_sites.txt \
	  > $(FLOW_DIR)/spare_sites.log 2>&1 || { tail -5 $(FLOW_DIR)/spare_sites.log; exit 1; }
	tail -1 $(FLOW_DIR)/spare_sites.log
	IN_DB=$(FLOW_DIR)/place.odb SPARE_SITES=$(FLOW_DIR)/spare_sites.txt $(call layout,flow/spares.tcl,$(FLOW_DIR)/spares.log)
	grep "^Spares:" $(FLOW_DIR)/spares.log

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.stamp
	IN_DB=$(FLOW_DIR)/spares.odb $(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/stitch.log)
	grep "^Scan:" $(FLOW_DIR)/stitch.log

$(FLOW_DIR)/dpl.odb: $(FLOW_DIR)/dpl.stamp
	IN_DB=$(FLOW_DIR)/stitch.odb $(call layout,flow/place_detail.tcl,$(FLOW_DIR)/dpl.log)
	grep "^Placement check\|PSM-0040\|Constraints:" $(FLOW_DIR)/dpl.log

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	IN_DB=$(FLOW_DIR)/dpl.odb $(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)
	grep "^Capture clocks:\|^Timing:" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	IN_DB=$(FLOW_DIR)/cts.odb $(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)
	grep "^Global route:\|^Timing:\|^Routing:" $(FLOW_DIR)/route.log

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	IN_DB=$(FLOW_DIR)/route.odb $(call layout,flow/eco.tcl,$(FLOW_DIR)/eco.log)
	grep "^ECO:\|^Timing:\|^Routing:" $(FLOW_DIR)/eco.log

# Routed parasitics come from the open extractor that sign-off runs, since
# the layout tool's own extraction gave 3% more wire capacitance and 0.11 ns
# less setup slack than sign-off on the same layout.
EXTRACT_RUN := openroad -threads $(THREADS) -no_splash -exit

$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%_spef.stamp
	IN_DEF=$(FLOW_DIR)/$*.def OUT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(FLOW_DIR)/$*_spef.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$*_spef.log; exit 1; }
	grep "RCX-0045" $(FLOW_DIR)/$*_spef.log

# The GDS merge reads the final DEF with the kit's LEF and cell layouts
$(FLOW_DIR)/$(DESIGN).gds: $(FLOW_DIR)/eco.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/eco.def $@ --top $(DESIGN) > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	grep "^GDS merge:" $(FLOW_DIR)/gds.log

$(FLOW_DIR)/dpl_func_timing.txt: $(FLOW_DIR)/timing.stamp $(FLOW_DIR)/dpl.odb
	IN_DB=$(FLOW_DIR)/dpl.odb SDC_FILE=$(FUNC_SDC) TIMING_SUMMARY=$@ \
	  $(call layout,flow/report_timing.tcl,$(FLOW_DIR)/dpl_func_timing.log)
	head -5 $@

# Routed timing of the final database in each mode, at both corners
TIMING_MODES := func shift bist

routed-timing: $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/eco_$(mode)_timing.txt)

$(FLOW_DIR)/eco_%_timing.txt: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef flow/report_timing.tcl flow/load.tcl \
  flow/parasitics.tcl $(SDC_SOURCES)
	IN_DB=$(FLOW_DIR)/eco.odb SDC_FILE=constraints/$*.sdc ROUTED_SPEF=$(FLOW_DIR)/eco.spef TIMING_SUMMARY=$@ \
	  $(call layout,flow/report_timing.tcl,$(FLOW_DIR)/eco_$*_timing.log)
	head -5 $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The layout netlist is the placed one in CI, and any later one on request
EQUIV_STAGE ?= dpl

equivalence: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	$(call equivalence,$(abspath $(FLOW_DIR))/synth.v,$(abspath $(FLOW_DIR))/$(EQUIV_STAGE).v,$(FLOW_DIR)/synth_stages)

early: $(FLOW_DIR)/dpl.odb $(PORT_B_BENCH)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/dpl.def

check-floorplan: $(FLOW_DIR)/dpl.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/dpl.def \
	  --chains $(FLOW_DIR)/scan_chains.txt --settings flow/settings.tcl

check-floorplan-fails: $(FLOW_DIR)/dpl.odb
	$(PYTHON) tests/check_floorplan_fails.py $(FLOW_DIR)/dpl.def $(FLOW_DIR)/scan_chains.txt

check-flow-fails: $(FLOW_DIR)/stitch.odb
	LAYOUT="$(LAYOUT_RUN)" tests/flow_checks_fail.sh

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory dpl listed-placed-wns listed-equivalence early check-floorplan check-floorplan-fails check-flow-fails \
	  spare-check-placed spare-check-placed-fails \
	  && echo "ci-flow: passed in $$(( $$(date +%s) - start )) s" \
	  || { echo "ci-flow: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }

# ----------------------------------------------------------------------------
# Routed clocks and utilization
# ----------------------------------------------------------------------------
# The final database is the one after the ECO round. The clock report gives
# insertion delay, skew and slew, and fails on an unclocked register, a clock
# without propagated sinks or a limit given in ns on the command line.
CLOCK_DIR           := $(CHECK_DIR)/clocks
CLOCK_MODES         := func shift bist
CLOCK_CORNERS       := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_MAX_OFFSET    ?=
CLOCK_MAX_INSERTION ?=
CLOCK_MAX_SLEW      ?=
L_UTILIZATION_MIN   := 45
L_UTILIZATION_MAX   := 60

clock-report: $(FINAL_DB) $(FINAL_SPEF)
	@mkdir -p $(CLOCK_DIR) && rm -f $(CLOCK_DIR)/summary.txt
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  ( CLOCK_MAX_OFFSET="$(CLOCK_MAX_OFFSET)" CLOCK_MAX_INSERTION="$(CLOCK_MAX_INSERTION)" CLOCK_MAX_SLEW="$(CLOCK_MAX_SLEW)" \
	    IN_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_TABLE=$(CLOCK_DIR)/$${mode}_$${corner}.txt CLOCK_SUMMARY=$(CLOCK_DIR)/summary.txt \
	    $(call layout,flow/clock_report.tcl,$(CLOCK_DIR)/$${mode}_$${corner}.log) ) || status=1; \
	done; done; cat $(CLOCK_DIR)/summary.txt; exit $$status

clock-report-fails: $(FINAL_DB) $(FINAL_SPEF)
	LAYOUT="$(LAYOUT_RUN)" BUILD_DIR=$(CHECK_DIR) tests/clock_report_fails.sh $(FINAL_DB) $(FINAL_SPEF)

l-utilization: $(FINAL_DB)
	$(PYTHON) scripts/l_utilization.py --def $(FINAL_DEF) --settings flow/settings.tcl \
	  --min $(L_UTILIZATION_MIN) --max $(L_UTILIZATION_MAX)

l-utilization-fails: $(FINAL_DB)
	PYTHON=$(PYTHON) BUILD_DIR=$(CHECK_DIR) tests/l_utilization_fails.sh $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Scan shift, TopMetal2 spacing, IR and EM
# ----------------------------------------------------------------------------
# The scan shift runs every chain on the final netlist; the simulator command
# reaches the driver with the netlist and folder as shell variables.
SCAN_SIM     = $(call scan_shift_sim,$$SCAN_NETLIST,$$SCAN_FOLDER)

scan-shift: $(FINAL_DB)
	SCAN_SIM='$(SCAN_SIM)' $(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan/final

scan-shift-fails: $(FINAL_DB)
	SCAN_SIM='$(SCAN_SIM)' BUILD_DIR=$(CHECK_DIR) tests/scan_shift_fails.sh $(FINAL_NETLIST) $(SCAN_CHAINS)

tm2-spacing: $(FINAL_DB)
	$(PYTHON) scripts/check_tm2_spacing.py $(FINAL_DEF) --report $(CHECK_DIR)/tm2_spacing.txt

tm2-spacing-fails: $(FINAL_DB)
	PYTHON=$(PYTHON) BUILD_DIR=$(CHECK_DIR) tests/tm2_spacing_fails.sh $(FINAL_DEF)

# Sign-off's power and ir checks run once per corner, the corner given as
# power_corner. A run's own verdict goes into the report, which judges every
# corner, so only a run that wrote no report.json stops here.
IR_EM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
IR_EM_DIR     := $(CHECK_DIR)/signoff
IR_EM_RUNS    := $(foreach corner,$(IR_EM_CORNERS),$(IR_EM_DIR)/power_$(corner))
IR_EM_REPORT  := $(IR_EM_DIR)/ir_em_report.rst
IR_EM_SUMMARY := $(IR_EM_DIR)/ir_em_report.json
GRID_REPORT   := $(CHECK_DIR)/views/$(DESIGN)_grid.rst

.PHONY: grid-report

# The workload is the bench's sustained run, so its bench and cases count too.
POWER_BENCH   := $(DESIGN_JSON) $(wildcard tb/*.sv) $(CASE_FILES)

$(IR_EM_DIR)/power_%/report.json: $(FINAL_DB) $(FINAL_GDS) $(SIGNOFF_CONFIG) $(POWER_BENCH) | $(PORT_B_BENCH)
	@mkdir -p $(IR_EM_DIR)
	signoff run $(SIGNOFF_CONFIG) -D power_corner=$* --only power,ir -j $(THREADS) --out $(@D) > $(IR_EM_DIR)/power_$*.log 2>&1; \
	  tail -3 $(IR_EM_DIR)/power_$*.log; test -s $@

# A limit that is missed still leaves a whole report and summary, and
# ir-em-report fails on its verdict.
$(IR_EM_SUMMARY): $(IR_EM_RUNS:%=%/report.json) scripts/ir_em_report.py
	@rm -f $@ $(IR_EM_REPORT)
	$(PYTHON) scripts/ir_em_report.py $(IR_EM_RUNS) --config $(SIGNOFF_CONFIG) \
	  --corners $(subst $(space),$(comma),$(IR_EM_CORNERS)) --report $(IR_EM_REPORT) --summary $@ \
	  > $(IR_EM_DIR)/ir_em_report.log 2>&1; test $$? -le 1 || { tail -3 $(IR_EM_DIR)/ir_em_report.log; exit 1; }

ir-em-report: $(IR_EM_SUMMARY)
	@sed -n '/^Figures of every corner/,/^The specification/p' $(IR_EM_REPORT); tail -1 $(IR_EM_REPORT)
	@grep -q "^IR and EM report: PASS" $(IR_EM_REPORT)

ir-em-report-fails: $(IR_EM_RUNS:%=%/report.json) $(FINAL_DB)
	PYTHON=$(PYTHON) IR_EM_WORK=$(IR_EM_DIR)/ir_em_fails tests/ir_em_report_fails.sh $(SIGNOFF_CONFIG) $(FINAL_DEF) $(IR_EM_RUNS)

grid-report: $(IR_EM_SUMMARY) $(FINAL_DB)
	$(PYTHON) scripts/grid_report.py --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG) --summary $(IR_EM_SUMMARY) -o $(GRID_REPORT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Abstract LEF, netlist and one SDC per mode in one session, then SPEF and
# Liberty in a session per corner, since with several corners loaded the fast
# model would get the slow corner's delays.
VIEWS_DIR    := $(CHECK_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift bist
PIN_ORDER    := $(VIEWS_DIR)/$(DESIGN)_pins.rst
SPARE_SITES  := $(FLOW_DIR)/spare_sites.txt
SPARE_VIEW   := $(VIEWS_DIR)/$(DESIGN)_spares.rst

.PHONY: pin-order views-check committed-views view-corners view-corners-fails

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(PIN_ORDER) $(SPARE_VIEW)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(VIEWS_DIR)/$(DESIGN)_func_undriven.sdc &: $(FINAL_DB) flow/views.tcl flow/settings.tcl $(SDC_SOURCES)
	@mkdir -p $(VIEWS_DIR)
	IN_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(VIEWS_DIR)/views.log)
	grep "^Views:" $(VIEWS_DIR)/views.log

$(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN)_func_undriven.sdc \
  flow/views.tcl flow/settings.tcl flow/parasitics.tcl
	IN_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)
	grep "^Views:" $(VIEWS_DIR)/views_$*.log

# The pin order takes each pin's domain from the first mode's constraints. It
# is written aside and moved into place only once every port is found in it.
pin-order: $(PIN_ORDER)

$(PIN_ORDER): $(FINAL_DB) scripts/pin_order.py flow/views.tcl flow/settings.tcl $(SDC_SOURCES)
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/pin_order.py --def $(FINAL_DEF) --settings flow/settings.tcl \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=constraints/$(mode).sdc) -o $@.new
	IN_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEW_TABLES=pins VIEW_PIN_ORDER=$@.new \
	  $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_pins.log)
	grep "^Views:" $(VIEWS_DIR)/views_pins.log
	mv $@.new $@

# The grid report comes from scripts/grid_report.py and is checked where it is
# committed, so this fails until views/ holds it.
views-check: $(PIN_ORDER)
	IN_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEW_TABLES="pins grid" VIEW_GRID_REPORT=$(COMMITTED_DIR)/$(DESIGN)_grid.rst \
	  $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_tables.log)
	grep "^Views:" $(VIEWS_DIR)/views_tables.log

# Copies the abstract, the timing models and the pin order to views/, where
# they are committed and sign-off's rebuilt check compares them.
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.rst \
                   $(DESIGN)_grid.rst $(DESIGN)_spares.rst

# The committed timing models must order every delay fast, typical, slow.
view-corners:
	$(PYTHON) scripts/check_view_corners.py --fast $(COMMITTED_DIR)/$(DESIGN)_fast_1p32V_m40C.lib \
	  --typ $(COMMITTED_DIR)/$(DESIGN)_typ_1p20V_25C.lib --slow $(COMMITTED_DIR)/$(DESIGN)_slow_1p08V_125C.lib

view-corners-fails:
	PYTHON=$(PYTHON) BUILD_DIR=$(CHECK_DIR) tests/view_corners_fails.sh $(DESIGN)

committed-views: views grid-report
	@mkdir -p $(COMMITTED_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_DIR)/

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The spare check holds the clusters to their planned sites, the distance
# rules and the tie, chain and clock rules, on the placed layout in CI and on
# the final one at sign-off, where a spare flop must hang on the tree.
.PHONY: spare-check spare-check-fails spare-check-placed spare-check-placed-fails spare-view

spare-check-placed: $(FLOW_DIR)/dpl.odb
	$(PYTHON) scripts/check_spares.py --def $(FLOW_DIR)/dpl.def --sites $(SPARE_SITES) --chains $(SCAN_CHAINS)

spare-check-placed-fails: $(FLOW_DIR)/dpl.odb
	$(PYTHON) tests/spare_check_fails.py $(FLOW_DIR)/dpl.def $(SPARE_SITES) $(SCAN_CHAINS)

spare-check: $(FINAL_DB)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --sites $(SPARE_SITES) --chains $(SCAN_CHAINS) --tree

spare-check-fails: $(FINAL_DB)
	$(PYTHON) tests/spare_check_fails.py $(FINAL_DEF) $(SPARE_SITES) $(SCAN_CHAINS) --tree

spare-view: $(SPARE_VIEW)

$(SPARE_VIEW): $(FINAL_DB) scripts/spare_view.py scripts/check_spares.py scripts/spare_common.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/spare_view.py --def $(FINAL_DEF) --sites $(SPARE_SITES) --chains $(SCAN_CHAINS) \
	  --design $(DESIGN) -o $@

# A chip-level trial: a neighbour in the notch drives the symbol pins, and
# the router must reach them through the committed abstract.
abstract-route:
	tests/abstract_route.sh

gds-fails: $(FINAL_GDS)
	PYTHON=$(PYTHON_EXE) ROUTED_DEF=$(FINAL_DEF) BUILD_DIR=$(CHECK_DIR) tests/gds_fails.sh

views-fails: views
	LAYOUT="$(LAYOUT_RUN)" FINAL_DB=$(FINAL_DB) FINAL_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) PYTHON=$(PYTHON) \
	  tests/views_fails.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The extra bench of BIST's port B is held to release 1.4's ID, version 2.
# Sign-off runs a copy in build/ whose ID check takes version 3, and the copy
# must differ from the bench in that one line alone. Each make writes it
# through a file of its own, since both blocks' sign-offs may make it at once.
PORT_B_BENCH := build/bench/bist_port_b_tb.sv

$(PORT_B_BENCH): tests/bist_fault/bist_port_b_tb.sv
	@mkdir -p $(@D)
	copy=$@.$$$$.new; \
	  sed "s/id_value\[31:4\] !== 28'h5045512/id_value[31:4] !== 28'h5045513/" $< > $$copy; \
	  if [ "$$(diff $< $$copy | grep -c '^[<>]')" -ne 2 ]; then echo "$@: the ID check was not found once"; rm -f $$copy; exit 1; fi; \
	  mv $$copy $@

# Builds the GDS, runs every check of the sign-off command and then the
# project's own checks of the final layout, each of them even when an earlier
# one fails. RECORD=--record writes the run's figures to runs/signoff.csv,
# and RELEASE=--release holds the run to the release bars.
OWN_CHECKS := scan-shift tm2-spacing ir-em-report clock-report l-utilization xcheck views-check port-trace \
              view-corners spare-check
OWN_FAILS  := scan-shift-fails tm2-spacing-fails ir-em-report-fails clock-report-fails \
              l-utilization-fails xcheck-fails gds-fails views-fails port-trace-fails view-corners-fails \
              spare-check-fails
RECORD     ?=
RELEASE    ?=

signoff: $(FINAL_GDS) views grid-report $(PORT_B_BENCH)
	@status=0; signoff run $(SIGNOFF_CONFIG) $(RECORD) $(RELEASE) || status=1; \
	for target in $(OWN_CHECKS) $(OWN_FAILS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "== $$target FAILED"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Picture and cleaning
# ----------------------------------------------------------------------------
picture: $(FLOW_DIR)/dpl.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FLOW_DIR))/dpl.def \
	  PICTURE_PNG=$(realpath $(FLOW_DIR))/placed.png PICTURE_WIDTH=900 \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "wrote $(FLOW_DIR)/placed.png"

# The README's picture is the final layout at a small width
ROUTED_PICTURE_WIDTH ?= 600

picture-route: $(FINAL_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FINAL_DEF)) \
	  PICTURE_PNG=$(realpath $(CHECK_DIR))/routed.png PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" \
	  openroad -no_splash -exit flow/picture.tcl > $(CHECK_DIR)/picture_route.log 2>&1
	@echo "wrote $(CHECK_DIR)/routed.png"

# The final GDS with a marker over each spare cluster
picture-spares: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(FINAL_GDS) --def $(FINAL_DEF) -o $(CHECK_DIR)/spares.png

clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The derivative's own checks stand in signoff/pending under keys that begin
# with its name.
LISTED_PREFIX := $(if $(filter douala_peq,$(BLOCK)),,$(BLOCK)_)

# An own check that misses stands in signoff/pending under its own key, and
# the run goes on only while it is listed there.
listed-equivalence: $(FLOW_DIR)/dpl.odb
	scripts/listed.sh $(LISTED_PREFIX)equivalence $(MAKE) --no-print-directory equivalence

listed-fails:
	tests/listed_fails.sh
	tests/placed_wns_fails.sh

# Placement target of func setup WNS at slow_1p08V_125C, about 5% of the period
PLACED_WNS_LIMIT := -0.41

listed-placed-wns: $(FLOW_DIR)/dpl_func_timing.txt
	scripts/listed.sh $(LISTED_PREFIX)placed_wns scripts/check_placed_wns.sh $(FLOW_DIR)/dpl_func_timing.txt $(PLACED_WNS_LIMIT)

# No control output may be unknown after reset, from an unknown start.
xcheck: $(CASE_FILES)
	@mkdir -p $(CHECK_DIR)/xcheck
	$(call xcheck,,$(CHECK_DIR)/xcheck/sim.log)

xcheck-fails:
	@mkdir -p $(CHECK_DIR)/xcheck
	@if ( $(call xcheck,+define+HOLD_CORE_RESET_UNKNOWN,$(CHECK_DIR)/xcheck/sim_bad.log) ) > /dev/null; then \
	  echo "xcheck passed with the core reset held unknown"; exit 1; \
	else echo "xcheck: the unknown core reset is caught"; fi

# The equivalence proof takes a read past an array's end as any value, so no
# test may take one. Each failing input is a copy of an RTL module with one
# index pushed past its array's end.
X_CHECKS      := $(BENCH_DIR)/peq_x_checks.sv
X_CHECK_DIR   := $(CHECK_DIR)/verif/x_checks
X_CHECK_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'))

.PHONY: x-checks x-checks-fails

x-checks: $(CASE_FILES)
	@mkdir -p $(X_CHECK_DIR)
	@status=0; for test in $(X_CHECK_TESTS); do \
	  ( $(call bench_test,$(SIM_RTL_FILES),$$test,$(X_CHECK_DIR)/$$test.log) ) || { echo "x-checks: $$test failed"; status=1; }; \
	done; test $$status -eq 0 && echo "x-checks: $(words $(X_CHECK_TESTS)) tests passed"

x-checks-fails:
	@X_CHECK_SIM='$(call bench_test,$$X_CHECK_RTL,$$X_CHECK_TEST,$$X_CHECK_LOG)' RTL_FILES='$(RTL_FILES)' \
	  tests/x_checks_fail.sh

# BIST must find a stuck bit on a buffer's port B, which only its last March
# element reads. The failing input is the RTL with port B never selected,
# which sign-off's mutants check catches only with its extra bench
# bist_port_b_tb, and not with the main bench.
BIST_FAULT_DIR := $(CHECK_DIR)/bist_fault

bist-fault: $(CASE_FILES)
	@mkdir -p $(BIST_FAULT_DIR)
	$(call bist_fault,$(SIM_RTL_FILES),$(BIST_FAULT_DIR)/sim.log)

bist-fault-fails:
	@mkdir -p $(BIST_FAULT_DIR)
	sed "s/bist_port_b <= running && (element == LAST_ELEMENT);/bist_port_b <= 1'b0;/" rtl/peq_mbist.sv \
	  > $(BIST_FAULT_DIR)/peq_mbist.sv
	@! cmp -s rtl/peq_mbist.sv $(BIST_FAULT_DIR)/peq_mbist.sv || { echo "bist-fault-fails: the port B select was not found"; exit 1; }
	@if ( $(call bist_fault,$(subst rtl/peq_mbist.sv,$(BIST_FAULT_DIR)/peq_mbist.sv,$(RTL_FILES)),$(BIST_FAULT_DIR)/sim_bad.log) ) > /dev/null; then \
	  echo "bist-fault passed with port B never selected"; exit 1; \
	else echo "bist-fault: port B never selected is caught"; fi

model-tests:
	$(PYTHON) -m pytest -q tests/model

function: $(CASE_FILES) $(PORT_B_BENCH)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/signoff/function

# The committed cases must come out of the reference model unchanged.
CASES_CHECK_DIR := build/verif/cases_check

.PHONY: cases-check ci-one ci-two

cases-check:
	rm -rf $(CASES_CHECK_DIR) && mkdir -p $(CASES_CHECK_DIR)/tests $(CASES_CHECK_DIR)/rtl
	cp -r tests/cases $(CASES_CHECK_DIR)/tests/
	cp rtl/douala_peq.sv $(CASES_CHECK_DIR)/rtl/
	cd $(CASES_CHECK_DIR) && PYTHONPATH=$(CURDIR)/model $(PYTHON) tests/cases/gen_cases.py > gen1.log 2>&1 \
	  && PYTHONPATH=$(CURDIR)/model $(PYTHON) tests/cases/gen_cases.py --lanes 2 --out tests/cases/two_lane > gen2.log 2>&1
	diff -r -q $(CASES_CHECK_DIR)/tests/cases tests/cases && echo "cases-check: the cases regenerate unchanged"

# The function checks, the unit benches and proofs of release 1.3's gates,
# and the flow to placement of each block. The checks' failing inputs run
# once, on douala_peq.
ci-one:
	$(MAKE) --no-print-directory model-tests cases-check listed-fails function xcheck xcheck-fails x-checks x-checks-fails \
	  bist-fault bist-fault-fails port-trace port-trace-fails tap-bench tap-bench-fails busy-bench busy-bench-fails \
	  busy-proofs busy-proofs-fails gate-proofs gate-proofs-fails survivor-tests survivor-tests-fails view-corners \
	  view-corners-fails ci-flow

ci-two:
	$(MAKE) --no-print-directory BLOCK=douala_peq_2lane function xcheck x-checks bist-fault port-trace busy-bench \
	  survivor-tests view-corners dpl listed-placed-wns listed-equivalence early check-floorplan spare-check-placed

# The parts run side by side, each with its own log, printed once it ends.
CI_PARTS := ci-one ci-two

ci:
	@start=$$(date +%s); mkdir -p build; pids=""; \
	for part in $(CI_PARTS); do $(MAKE) --no-print-directory $$part > build/$$part.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; set -- $(CI_PARTS); for pid in $$pids; do \
	  if wait $$pid; then echo "$$1: passed" >> build/ci_parts.log; else echo "$$1: FAILED" >> build/ci_parts.log; status=1; fi; shift; \
	done; \
	for part in $(CI_PARTS); do cat build/$$part.log; done; cat build/ci_parts.log; rm -f build/ci_parts.log; \
	if [ $$status -eq 0 ]; then echo "ci: passed in $$(( $$(date +%s) - start )) s"; \
	else echo "ci: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; fi
