TOP_THREADS ?= 6
TILE_VIEWS := $(TILE)/views
TILE_CORNERS := SS TT FF

# The tile's views follow, by content, the newest of its placed and later
# databases, so that no top target rebuilds the tile.
TILE_DATABASES = $(wildcard $(TILE)/3_3_place_detail.odb $(TILE)/4_cts.odb $(TILE)/5_eco.odb $(TILE)/6_final.odb)
TILE_SOURCE = $(if $(TILE_DATABASES),$(firstword $(shell ls -t $(TILE_DATABASES))))

TOP_FLOW := $(FLOW_LIB) flow/trg_top/stage.tcl flow/trg_top/setup.tcl constraints/trg_top.func.sdc \
	$(TILE_VIEWS)/trg_tile.lef $(TILE_VIEWS)/trg_tile_SS.lib

.PHONY: top-views top-place-global top-place

top-views: $(TILE_VIEWS)/trg_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/trg_tile_$(corner).lib)
top-place-global: $(TOP)/3_1_place_global.odb
top-place: $(TOP)/3_3_place_detail.odb $(TOP)/reports/3_3_place_detail.png

define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=trg_top OUT=$(TOP) THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/$1.time \
		$(OPENROAD) -no_init -exit -threads $(TOP_THREADS) flow/trg_top/$2.tcl > $(TOP)/logs/$1.log 2>&1
	@cat $(TOP)/logs/$1.time
endef

# tile abstract and timing views
$(TOP)/stamps/tile_views: FORCE
	@test -n "$(TILE_SOURCE)" || { echo "no placed tile database in $(TILE)"; exit 1; }
	$(call stamp,$@,$(TILE_SOURCE) flow/trg_top/abstract.tcl flow/trg_top/timing_model.tcl flow/lib/kit.tcl constraints/trg_tile.func.sdc)

$(TILE_VIEWS)/trg_tile.lef: $(TOP)/stamps/tile_views
	@mkdir -p $(TOP)/logs
	TILE_DB=$(TILE_SOURCE) TILE_LEF=$@ THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/tile_abstract.time \
		$(OPENROAD) -no_init -exit flow/trg_top/abstract.tcl > $(TOP)/logs/tile_abstract.log 2>&1
	@cat $(TOP)/logs/tile_abstract.time

# one session a corner, since a session with several corners gives every view
# the slow clock-to-output
$(TILE_VIEWS)/trg_tile_%.lib: $(TOP)/stamps/tile_views $(KIT_LIB_DIR)/.unpacked
	@mkdir -p $(TOP)/logs
	TILE_DB=$(TILE_SOURCE) TILE_LIB=$@ CORNER=$* THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/tile_model_$*.time \
		$(OPENROAD) -no_init -exit flow/trg_top/timing_model.tcl > $(TOP)/logs/tile_model_$*.log 2>&1
	@cat $(TOP)/logs/tile_model_$*.time

# the floorplan rule reads these views
$(TOP)/stamps/floorplan: $(TILE_VIEWS)/trg_tile.lef $(TILE_VIEWS)/trg_tile_SS.lib

# placement
$(TOP)/stamps/place_global: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW) flow/trg_top/place_global.tcl)

$(TOP)/3_1_place_global.odb: $(TOP)/stamps/place_global
	$(call top_stage,3_1_place_global,place_global)

$(TOP)/stamps/place_repair: $(TOP)/3_1_place_global.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW) flow/trg_top/place_repair.tcl)

$(TOP)/3_2_place_repair.odb: $(TOP)/stamps/place_repair
	$(call top_stage,3_2_place_repair,place_repair)

$(TOP)/stamps/place_detail: $(TOP)/3_2_place_repair.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW) flow/trg_top/place_detail.tcl flow/trg_top/report.tcl)

$(TOP)/3_3_place_detail.odb: $(TOP)/stamps/place_detail
	$(call top_stage,3_3_place_detail,place_detail)

# picture of the placed top
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(abspath $(TILE_VIEWS)/trg_tile.lef)

$(TOP)/reports/3_3_place_detail.png: $(TOP)/3_3_place_detail.odb flow/trg_top/image.py
	$(PYTHON_EXE) flow/trg_top/image.py $(TOP)/3_3_place_detail.def $@ $(TOP_PICTURE_LEFS)
