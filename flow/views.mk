VIEW_CORNERS := SS TT FF
TILE_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TILE)/views/trg_tile_$(corner).spef)
TOP_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/trg_top_$(corner).spef)
TOP_HANDOFF_SDC := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,$(TOP)/views/trg_top_$(corner).$(mode).sdc))
TOP_HANDOFF := $(TOP)/6_final.gds $(TOP)/views/trg_top.v $(TOP_SPEFS) \
	$(TOP_HANDOFF_SDC) $(TOP)/views/trg_top.scan

.PHONY: views top-handoff

# The top's scan chain description reads the tile's, which top.mk leaves out of
# its prerequisites, so the tile's views are finished in a make of their own
# first.
views:
	$(MAKE) tile-views
	$(MAKE) top-handoff

tile-views: $(TILE_SPEFS)

top-handoff: $(TOP_HANDOFF)

# ASAP7 has one set of extraction rules, so each corner's SPEF is the final
# extraction, as sign-off reads it at every corner.
$(TILE_SPEFS): $(TILE)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_SPEFS): $(TOP)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP)/views/trg_top.v: $(TOP)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

# The top's sessions read the tile's Liberty views, which are hashed into the
# stamp but left out of the prerequisites, so that no top target rebuilds the
# tile.
$(TOP)/stamps/handoff_sdc: $(TOP)/6_final.odb FORCE
	$(call stamp,$@,$< $(TOP)/6_final.spef constraints/trg_top.func.sdc constraints/trg_top.shift.sdc /opt/signoff/sdc.tcl \
		$(foreach corner,$(VIEW_CORNERS),$(TILE)/views/trg_tile_$(corner).lib) flow/lib/handoff_sdc.tcl flow/lib/kit.tcl flow/trg_top/setup.tcl)

$(TOP_HANDOFF_SDC): $(TOP)/views/trg_top_%.sdc: $(TOP)/stamps/handoff_sdc $(KIT_LIB_DIR)/.prepared
	$(call handoff_sdc,trg_top,$(TOP),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)))
