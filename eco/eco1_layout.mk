# ----------------------------------------------------------------------------
# eco1_layout.mk  ECO 1 layout stage on the release's routed database
# ----------------------------------------------------------------------------
# Each step reads the database of the step before it and writes its own
# into $(ECO_DIR), so that make starts again from the step whose inputs
# changed. FLOW_DIR points the stage scripts' save_stage at $(ECO_DIR), and
# the release's databases are only read.
ECO_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ECO_LIBERTY    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_NET_LISTS  := $(ECO_DIR)/import_nets.txt $(ECO_DIR)/stitch_nets.txt
eco_layout      = FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) $(call layout,$(1),$(2))

.PHONY: eco1-layout eco1-figures

eco1-layout: $(ECO_DIR)/final.odb

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
$(ECO_DIR)/cones.stamp: $(ECO_DIR)/synth.v $(ECO_DIR)/start.checked FORCE
	$(call stamp,$(ECO_DIR)/synth.v $(FLOW_DIR)/synth.v $(FLOW_DIR)/eco.v eco/cone_diff.py,)
$(ECO_DIR)/import.stamp: $(ECO_DIR)/cones.txt FORCE
	$(call stamp,$(ECO_DIR)/cones.txt $(ECO_START_DEF) eco/import_cones.tcl flow/load.tcl $(SDC_SOURCES),Clock Scan)
$(ECO_DIR)/place.stamp: $(ECO_DIR)/import.odb FORCE
	$(call stamp,$(ECO_DIR)/import.def eco/place_cells.tcl flow/load.tcl $(SDC_SOURCES),Placement)
$(ECO_DIR)/stitch.stamp: $(ECO_DIR)/place.odb FORCE
	$(call stamp,$(ECO_DIR)/place.def $(ECO_DIR)/removed_flops.txt $(FLOW_DIR)/scan_chains.txt eco/stitch_scan.tcl flow/load.tcl $(SDC_SOURCES),Scan)
$(ECO_DIR)/route.stamp: $(ECO_DIR)/stitch.odb FORCE
	$(call stamp,$(ECO_DIR)/stitch.def $(ECO_NET_LISTS) eco/route_cells.tcl flow/load.tcl $(SDC_SOURCES),Routing)
$(ECO_DIR)/route_spef.stamp: $(ECO_DIR)/route.odb FORCE
	$(call stamp,$(ECO_DIR)/route.def flow/extract.tcl flow/parasitics.tcl,)
$(ECO_DIR)/repair.stamp: $(ECO_DIR)/route.odb $(ECO_DIR)/route.spef FORCE
	$(call stamp,$(ECO_DIR)/route.def $(ECO_DIR)/route.spef $(ECO_NET_LISTS) eco/repair_route.tcl flow/load.tcl \
	  flow/parasitics.tcl $(SDC_SOURCES),Clock Routing ECO)
$(ECO_DIR)/repair_spef.stamp: $(ECO_DIR)/repair.odb FORCE
	$(call stamp,$(ECO_DIR)/repair.def flow/extract.tcl flow/parasitics.tcl,)
$(ECO_DIR)/final.stamp: $(ECO_DIR)/repair.odb $(ECO_DIR)/repair.spef FORCE
	$(call stamp,$(ECO_DIR)/repair.def $(ECO_DIR)/repair.spef $(ECO_NET_LISTS) $(ECO_DIR)/repair_nets.txt \
	  $(ECO_DIR)/repair_cells.txt eco/repair_route.tcl flow/load.tcl flow/parasitics.tcl $(SDC_SOURCES),Clock Routing ECO)
$(ECO_DIR)/final_spef.stamp: $(ECO_DIR)/final.odb FORCE
	$(call stamp,$(ECO_DIR)/final.def flow/extract.tcl flow/parasitics.tcl,)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Changed cones between the release's and the patched synthesis
$(ECO_DIR)/cones.txt: $(ECO_DIR)/cones.stamp
	$(PYTHON) eco/cone_diff.py --old $(FLOW_DIR)/synth.v --new $(ECO_DIR)/synth.v --database $(FLOW_DIR)/eco.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) -o $@.new --report $(ECO_DIR)/changed_endpoints.txt \
	  > $(ECO_DIR)/cones.log 2>&1 || { tail -20 $(ECO_DIR)/cones.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/cones.log

# New cells, removed registers and the sweep of dead gates, on a start
# database whose checksum start.checked has found to be release 1.1's
$(ECO_DIR)/import.odb $(ECO_DIR)/import_nets.txt $(ECO_DIR)/removed_flops.txt &: $(ECO_DIR)/import.stamp | $(ECO_DIR)/start.checked
	IN_DB=$(ECO_START_DB) ECO_CONES=$(ECO_DIR)/cones.txt $(call eco_layout,eco/import_cones.tcl,$(ECO_DIR)/import.log)
	grep "^ECO:" $(ECO_DIR)/import.log

$(ECO_DIR)/place.odb: $(ECO_DIR)/place.stamp
	IN_DB=$(ECO_DIR)/import.odb $(call eco_layout,eco/place_cells.tcl,$(ECO_DIR)/place.log)
	grep "^ECO:" $(ECO_DIR)/place.log

$(ECO_DIR)/stitch.odb $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/stitch_nets.txt &: $(ECO_DIR)/stitch.stamp
	IN_DB=$(ECO_DIR)/place.odb START_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  $(call eco_layout,eco/stitch_scan.tcl,$(ECO_DIR)/stitch.log)
	grep "^ECO:" $(ECO_DIR)/stitch.log

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.stamp
	IN_DB=$(ECO_DIR)/stitch.odb ECO_NETS="$(ECO_NET_LISTS)" $(call eco_layout,eco/route_cells.tcl,$(ECO_DIR)/route.log)
	grep "^ECO:\|^Routing:" $(ECO_DIR)/route.log

# Two repair rounds, each on the parasitics extracted from the routes of the
# step before it. The second round also takes the cells and nets that the
# first one added or changed as its own.
$(ECO_DIR)/repair.odb $(ECO_DIR)/repair_cells.txt $(ECO_DIR)/repair_nets.txt &: $(ECO_DIR)/repair.stamp
	IN_DB=$(ECO_DIR)/route.odb ROUTED_SPEF=$(ECO_DIR)/route.spef ECO_NETS="$(ECO_NET_LISTS)" REPAIR_STAGE=repair \
	  $(call eco_layout,eco/repair_route.tcl,$(ECO_DIR)/repair.log)
	grep "^ECO:\|^Timing:\|^Routing:" $(ECO_DIR)/repair.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	IN_DB=$(ECO_DIR)/repair.odb ROUTED_SPEF=$(ECO_DIR)/repair.spef ECO_NETS="$(ECO_NET_LISTS) $(ECO_DIR)/repair_nets.txt" \
	  ECO_CELLS=$(ECO_DIR)/repair_cells.txt REPAIR_STAGE=final $(call eco_layout,eco/repair_route.tcl,$(ECO_DIR)/final.log)
	grep "^ECO:\|^Timing:\|^Routing:" $(ECO_DIR)/final.log

# Routed parasitics from the same extraction as the release's
$(ECO_DIR)/%.spef: $(ECO_DIR)/%_spef.stamp
	IN_DEF=$(ECO_DIR)/$*.def OUT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(ECO_DIR)/$*_spef.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/$*_spef.log; exit 1; }
	grep "RCX-0045" $(ECO_DIR)/$*_spef.log

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $@ --top $(DESIGN) > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	grep "^GDS merge:" $(ECO_DIR)/gds.log

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Timing in the functional mode with routed parasitics, of the start and of
# the final database, and the changes between their DEF files. The start's
# files are read through a stamp, never made, so that no rule here writes
# into the release's folder.
$(ECO_DIR)/start_timing.stamp: $(ECO_DIR)/start.checked FORCE
	$(call stamp,$(ECO_START_DEF) $(FLOW_DIR)/eco.spef flow/report_timing.tcl flow/load.tcl flow/parasitics.tcl $(SDC_SOURCES),)

$(ECO_DIR)/start_func_timing.txt: $(ECO_DIR)/start_timing.stamp
	IN_DB=$(ECO_START_DB) SDC_FILE=$(FUNC_SDC) ROUTED_SPEF=$(FLOW_DIR)/eco.spef TIMING_SUMMARY=$@ \
	  $(call eco_layout,flow/report_timing.tcl,$(ECO_DIR)/start_func_timing.log)

$(ECO_DIR)/final_func_timing.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/report_timing.tcl flow/load.tcl \
  flow/parasitics.tcl $(SDC_SOURCES)
	IN_DB=$(ECO_DIR)/final.odb SDC_FILE=$(FUNC_SDC) ROUTED_SPEF=$(ECO_DIR)/final.spef TIMING_SUMMARY=$@ \
	  $(call eco_layout,flow/report_timing.tcl,$(ECO_DIR)/final_func_timing.log)

eco1-figures: $(ECO_DIR)/start_func_timing.txt $(ECO_DIR)/final_func_timing.txt $(ECO_DIR)/final.odb
	@cat $(ECO_DIR)/cones.log
	@grep -h "^ECO:\|^Routing:" $(ECO_DIR)/import.log $(ECO_DIR)/place.log $(ECO_DIR)/stitch.log \
	  $(ECO_DIR)/route.log $(ECO_DIR)/repair.log $(ECO_DIR)/final.log
	$(PYTHON) eco/eco_figures.py --start $(ECO_START_DEF) --final $(ECO_DIR)/final.def \
	  --timing $(ECO_DIR)/start_func_timing.txt $(ECO_DIR)/final_func_timing.txt
