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

# top abstract and timing models
TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/trg_top_$(corner).lib)
TOP_MODEL_VIEWS := $(TOP)/views/trg_top.lef $(TOP_LIBS)
TOP_HANDOFF += $(TOP_MODEL_VIEWS)

# top-handoff's own list was expanded where it was defined
top-handoff: $(TOP_MODEL_VIEWS)

$(TOP)/stamps/abstract: $(TOP)/6_final.odb FORCE
	$(call stamp,$@,$< flow/trg_top/top_abstract.tcl)

$(TOP)/views/trg_top.lef: $(TOP)/stamps/abstract
	@mkdir -p $(dir $@) $(TOP)/logs
	TOP_DB=$(TOP)/6_final.odb TOP_LEF=$@ $(OPENROAD) -no_init -exit -threads 1 \
		flow/trg_top/top_abstract.tcl > $(TOP)/logs/views_abstract.log 2>&1 \
		|| { tail -3 $(TOP)/logs/views_abstract.log; exit 1; }
	@grep '^top abstract' $(TOP)/logs/views_abstract.log

# The models time every tile from the tile's netlist and parasitics views.
$(TOP)/stamps/model: $(TOP)/6_final.odb $(TILE)/views/trg_tile.v $(TILE)/views/trg_tile.spef FORCE
	$(call stamp,$@,$(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef $(TILE)/views/trg_tile.v \
		$(TILE)/views/trg_tile.spef flow/lib/kit.tcl flow/lib/model_config.tcl flow/trg_top/top_model.tcl \
		flow/trg_top/top_model_steps.tcl constraints/trg_top.func.sdc)

# One session a corner, since with several loaded every view gets the slow
# clock-to-output. Each takes about 8 GB, so the corners run one after another.
$(TOP_LIBS): $(TOP)/views/trg_top_%.lib: $(TOP)/stamps/model $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(dir $@) $(TOP)/logs
	CORNER=$* TOP_LIB=$@ TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
		TILE_NETLIST=$(TILE)/views/trg_tile.v TILE_SPEF=$(TILE)/views/trg_tile.spef \
		$(TIME) -o $(TOP)/logs/views_model_$*.time sta -no_init -no_splash -threads 2 -exit \
		flow/trg_top/top_model.tcl > $(TOP)/logs/views_model_$*.log 2>&1 \
		|| { tail -3 $(TOP)/logs/views_model_$*.log; exit 1; }
	@cat $(TOP)/logs/views_model_$*.time

$(TOP)/views/trg_top_TT.lib: | $(TOP)/views/trg_top_SS.lib
$(TOP)/views/trg_top_FF.lib: | $(TOP)/views/trg_top_TT.lib
