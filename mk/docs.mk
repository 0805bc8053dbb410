# ---------------------------------------------------------------
# docs.mk  Pictures for the documents
# ---------------------------------------------------------------

.PHONY: readme-picture

# Small pictures of both routed levels, from their final DEFs. The top's shows where its
# logic stands: column, band, beat strip, band middle, spares and revision ties.
readme-picture: $(TOP_DIR)/final/5_finish.odb $(LANE_DIR)/final/5_finish.odb
	@mkdir -p doc/images
	$(PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/final/peu.def \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) $(LANE_ABSTRACT)) --out doc/images/peu_layout.png
	STAGE_DIR=$(LANE_DIR)/final DEF=$(LANE_DIR)/final/5_finish.def BLOCK_LEFS= \
	    PICTURE_OUT=doc/images/peu_lane_layout.png PICTURE_RESOLUTION=0.2 \
	    $(call picture_run,flow/common/readme_picture.tcl,$(LANE_DIR)/final/readme_picture.log)
