# ----------------------------------------------------------------------------
# eco2_masks.mk  Masks changed by ECO 2
# ----------------------------------------------------------------------------
MASK_HELD      := Metal5,TopMetal1,TopMetal2,Via4,TopVia1,TopVia2
MASK_FAILS_DIR := $(ECO_DIR)/masks_fails

.PHONY: eco2-masks eco2-masks-fails

eco2-masks: $(FLOW_DIR)/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/gds_mask_diff.py --held $(MASK_HELD) -o $(ECO_DIR)/masks.txt \
	  $(FLOW_DIR)/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds

# Edited copies of release 1.4's GDS in a scratch folder
eco2-masks-fails: $(FLOW_DIR)/$(DESIGN).gds
	$(PYTHON_EXE) tests/gds_mask_diff_fails.py --held $(MASK_HELD) $(FLOW_DIR)/$(DESIGN).gds $(MASK_FAILS_DIR)
