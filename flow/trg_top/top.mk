TOP_THREADS ?= 8
TILE_CORNERS := SS TT FF

# The top keeps its own copies of the tile's abstract and timing views, since
# the tile's hand-off views are made only from its final database. They follow,
# by content, the newest of the tile's placed and later databases, so that no
# top target rebuilds the tile. While the tile's back end runs, pin the source
# on the command line (TILE_SOURCE=...).
TILE_VIEWS := $(TOP)/tile_views
TILE_DATABASES = $(wildcard $(TILE)/3_3_place_detail.odb $(TILE)/4_cts.odb $(TILE)/5_eco.odb $(TILE)/6_final.odb)
TILE_SOURCE = $(if $(TILE_DATABASES),$(firstword $(shell ls -t $(TILE_DATABASES))))

TOP_FLOW := $(FLOW_LIB) flow/trg_top/stage.tcl flow/trg_top/setup.tcl constraints/trg_top.func.sdc \
	$(TILE_VIEWS)/trg_tile.lef $(TILE_VIEWS)/trg_tile_SS.lib

.PHONY: top-image top-views top-place-global top-place top-scan top-cts top-route-global top-route top-eco top-eco-final top-eco-electrical top-final top-gds

top-views: $(TILE_VIEWS)/trg_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/trg_tile_$(corner).lib)
top-place-global: $(TOP)/3_1_place_global.odb
top-place: $(TOP)/3_3_place_detail.odb $(TOP)/reports/3_3_place_detail.png
top-scan: $(TOP)/3_4_place_scan.odb $(TOP)/reports/3_4_scan_chains.txt
top-cts: $(TOP)/4_cts.odb
top-route-global: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-eco-final: $(TOP)/5_4_eco_final.odb
top-eco-electrical: $(TOP)/5_5_eco_electrical.odb
top-final: $(TOP)/6_final.odb $(TOP)/views/trg_top.scan
top-gds: $(TOP)/6_final.gds

define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=trg_top OUT=$(TOP) THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/$1.time \
		$(OPENROAD) -no_init -exit -threads $(TOP_THREADS) flow/trg_top/$2.tcl > $(TOP)/logs/$1.log 2>&1
	@cat $(TOP)/logs/$1.time
endef

# tile abstract and timing views
$(TOP)/stamps/tile_views: FORCE
	@test -n "$(TILE_SOURCE)" || { echo "no placed tile database in $(TILE)"; exit 1; }
	$(call stamp,$@,$(TILE_SOURCE) flow/trg_top/abstract.tcl flow/trg_top/timing_model.tcl flow/lib/model_config.tcl flow/lib/kit.tcl constraints/trg_tile.func.sdc)

$(TILE_VIEWS)/trg_tile.lef: $(TOP)/stamps/tile_views
	@mkdir -p $(TOP)/logs
	TILE_DB=$(TILE_SOURCE) TILE_LEF=$@ THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/tile_abstract.time \
		$(OPENROAD) -no_init -exit flow/trg_top/abstract.tcl > $(TOP)/logs/tile_abstract.log 2>&1
	@cat $(TOP)/logs/tile_abstract.time

# one session a corner, since a session with several corners gives every view
# the slow clock-to-output
$(TILE_VIEWS)/trg_tile_%.lib: $(TOP)/stamps/tile_views $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(TOP)/logs
	TILE_DB=$(TILE_SOURCE) TILE_LIB=$@ CORNER=$* THREADS=$(TOP_THREADS) $(TIME) -o $(TOP)/logs/tile_model_$*.time \
		$(OPENROAD) -no_init -exit flow/trg_top/timing_model.tcl > $(TOP)/logs/tile_model_$*.log 2>&1
	@cat $(TOP)/logs/tile_model_$*.time

# the floorplan rule reads these views, and the later stages the fast one too
$(TOP)/stamps/floorplan: $(TILE_VIEWS)/trg_tile.lef $(TILE_VIEWS)/trg_tile_SS.lib
$(TOP)/2_floorplan.odb: $(TILE_VIEWS)/trg_tile.lef $(TILE_VIEWS)/trg_tile_SS.lib
$(TOP)/stamps/clock_tree $(TOP)/stamps/cts $(TOP)/stamps/route_global $(TOP)/stamps/final: $(TILE_VIEWS)/trg_tile_FF.lib
$(TOP)/2_floorplan.odb: export THREADS := $(TOP_THREADS)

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

# Every scan flip-flop must see shift phase 0 alone in shift mode, which is
# checked before the chains are stitched.
$(TOP)/reports/3_3_shift_clocks.rpt: $(TOP)/3_3_place_detail.odb constraints/trg_top.shift.sdc flow/trg_top/check_shift_clocks.tcl
	LEVEL=trg_top OUT=$(TOP) THREADS=$(TOP_THREADS) ODB=$< SDC=constraints/trg_top.shift.sdc REPORT=$@ \
		$(OPENROAD) -no_init -exit -threads $(TOP_THREADS) flow/trg_top/check_shift_clocks.tcl > $(TOP)/logs/3_3_shift_clocks.log 2>&1
	@tail -1 $(TOP)/logs/3_3_shift_clocks.log

# the top's own chains, stitched by placement within each clock root
$(TOP)/stamps/place_scan: $(TOP)/3_3_place_detail.odb $(TOP)/reports/3_3_shift_clocks.rpt FORCE
	$(call stamp,$@,$< $(TOP_FLOW) flow/trg_top/corners.tcl flow/trg_top/place_scan.tcl flow/lib/stitch.tcl flow/lib/pins.tcl)

$(TOP)/3_4_place_scan.odb: $(TOP)/stamps/place_scan
	$(call top_stage,3_4_place_scan,place_scan)

# The tiles' cells on the chains come from the tile's description of the same
# stage.
define top_chains
	@mkdir -p $(dir $2)
	LEVEL=trg_top OUT=$(TOP) THREADS=$(TOP_THREADS) ODB=$1 CHAINS=$2 TILE_CHAINS=$4 \
		$(OPENROAD) -no_init -exit -threads $(TOP_THREADS) flow/trg_top/scan_chains.tcl > $(TOP)/logs/$3.log 2>&1
	@tail -1 $(TOP)/logs/$3.log
endef

$(TOP)/reports/3_4_scan_chains.txt: $(TOP)/3_4_place_scan.odb $(TILE)/reports/3_4_scan_chains.txt \
		flow/trg_top/scan_chains.tcl flow/trg_top/corners.tcl flow/lib/pins.tcl
	$(call top_chains,$<,$@,3_4_scan_chains,$(TILE)/reports/3_4_scan_chains.txt)

# clock trunks and trees, then repair at the slow and fast corners
TOP_CORNERS_FLOW := $(TOP_FLOW) flow/trg_top/corners.tcl $(TILE_VIEWS)/trg_tile_FF.lib

$(TOP)/stamps/clock_tree: $(TOP)/3_4_place_scan.odb FORCE
	$(call stamp,$@,$< $(TOP_CORNERS_FLOW) flow/trg_top/clock.tcl flow/trg_top/test_nets.tcl)

$(TOP)/4_1_clock_tree.odb: $(TOP)/stamps/clock_tree
	$(call top_stage,4_1_clock_tree,clock)

$(TOP)/stamps/cts: $(TOP)/4_1_clock_tree.odb FORCE
	$(call stamp,$@,$< $(TOP_CORNERS_FLOW) flow/trg_top/clock_repair.tcl flow/trg_top/shift_hold.tcl constraints/trg_top.shift.sdc)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call top_stage,4_cts,clock_repair)

# routing, judged for overflow at global route before detailed routing
$(TOP)/stamps/route_global: $(TOP)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_CORNERS_FLOW) flow/trg_top/route_global.tcl)

$(TOP)/5_1_global_route.odb: $(TOP)/stamps/route_global
	$(call top_stage,5_1_global_route,route_global)

$(TOP)/stamps/route_detail: $(TOP)/5_1_global_route.odb FORCE
	$(call stamp,$@,$< $(TOP_FLOW) flow/trg_top/route_detail.tcl)

$(TOP)/5_2_route.odb: $(TOP)/stamps/route_detail
	$(call top_stage,5_2_route,route_detail)

# parasitics of the routed database, in a session of their own. The ECO follows
# the extraction's inputs, since the SPEF carries the date of its writing.
$(TOP)/stamps/extract: $(TOP)/5_2_route.odb FORCE
	$(call stamp,$@,$< flow/trg_top/extract.tcl)

# $1: routed stage, extracted into $(TOP)/$1.spef
define top_extract
	LEVEL=trg_top OUT=$(TOP) THREADS=$(TOP_THREADS) EXTRACT_INPUT=$(TOP)/$1.odb EXTRACT_OUTPUT=$(TOP)/$1.spef $(TIME) -o $(TOP)/logs/$1_extract.time \
		$(OPENROAD) -no_init -exit -threads $(TOP_THREADS) flow/trg_top/extract.tcl > $(TOP)/logs/$1_extract.log 2>&1
	@cat $(TOP)/logs/$1_extract.time
endef

$(TOP)/5_2_route.spef: $(TOP)/stamps/extract
	$(call top_extract,5_2_route)

# post-route ECO on those parasitics
$(TOP)/stamps/eco: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef FORCE
	$(call stamp,$@,$< $(TOP)/stamps/extract $(TOP_CORNERS_FLOW) flow/trg_top/eco_session.tcl flow/trg_top/eco.tcl)

$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	$(call top_stage,5_3_eco,eco)

# second ECO round on the first round's routed database and its extraction
$(TOP)/stamps/extract_eco: $(TOP)/5_3_eco.odb FORCE
	$(call stamp,$@,$< flow/trg_top/extract.tcl)

$(TOP)/5_3_eco.spef: $(TOP)/stamps/extract_eco
	$(call top_extract,5_3_eco)

$(TOP)/stamps/eco_final: $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef FORCE
	$(call stamp,$@,$< $(TOP)/stamps/extract_eco $(TOP_CORNERS_FLOW) flow/trg_top/eco_session.tcl flow/trg_top/eco_final.tcl)

$(TOP)/5_4_eco_final.odb: $(TOP)/stamps/eco_final
	$(call top_stage,5_4_eco_final,eco_final)

# electrical limits on the second round's own routing and its extraction
$(TOP)/stamps/extract_eco_final: $(TOP)/5_4_eco_final.odb FORCE
	$(call stamp,$@,$< flow/trg_top/extract.tcl)

$(TOP)/5_4_eco_final.spef: $(TOP)/stamps/extract_eco_final
	$(call top_extract,5_4_eco_final)

$(TOP)/stamps/eco_electrical: $(TOP)/5_4_eco_final.odb $(TOP)/5_4_eco_final.spef FORCE
	$(call stamp,$@,$< $(TOP)/stamps/extract_eco_final $(TOP_CORNERS_FLOW) flow/trg_top/eco_session.tcl flow/trg_top/eco_electrical.tcl)

$(TOP)/5_5_eco_electrical.odb: $(TOP)/stamps/eco_electrical
	$(call top_stage,5_5_eco_electrical,eco_electrical)

# fill, final database, DEF, netlist and parasitics
$(TOP)/stamps/final: $(TOP)/5_5_eco_electrical.odb FORCE
	$(call stamp,$@,$< $(TOP_CORNERS_FLOW) flow/trg_top/final.tcl)

$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(call top_stage,6_final,final)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# The tile's final description is read but not made a prerequisite, so that
# no top target rebuilds the tile.
$(TOP)/views/trg_top.scan: $(TOP)/6_final.odb flow/trg_top/scan_chains.tcl flow/trg_top/corners.tcl flow/lib/pins.tcl
	$(call top_chains,$<,$@,6_scan_chains,$(TILE)/views/trg_tile.scan)

# layout stream, with the tile's own layout in each copy, which the tile's
# flow must have written
TOP_STREAM_INPUTS := $(TOP_PICTURE_LEFS) \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(TILE)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.def flow/lib/stream.py
	@test -f $(TILE)/6_final.gds || { echo "no tile layout in $(TILE)/6_final.gds"; exit 1; }
	$(TIME) -o $(TOP)/logs/6_stream.time $(PYTHON_EXE) flow/lib/stream.py $< $@.tmp trg_top \
		$(TOP_STREAM_INPUTS) > $(TOP)/logs/6_stream.log
	@tail -1 $(TOP)/logs/6_stream.log
	mv $@.tmp $@

# picture of the routed top for the README
top-image: $(TOP)/6_final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< doc/images/trg_top_routed.png 240 2000
