SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export THREADS ?= 8
export KIT_LIB_DIR := build/lib/asap7

# The timing-driven passes take ten of the eleven minutes of global placement.
# CI judges no slack there and can place without them (PLACE_TIMING_DRIVEN=0).
export PLACE_TIMING_DRIVEN ?= 1

YOSYS ?= yosys
OPENROAD ?= openroad
TIME := /usr/bin/time -f "%e s elapsed, %M kB peak"

TILE := build/trg_tile
TOP := build/trg_top
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.v))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/top/*.v))

.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-scan tile-cts tile-route-global tile-route tile-final tile-gds tile-views tile-eco tile-check-floorplan top-synth top-floorplan clean-tile FORCE
FORCE:

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place-global: $(TILE)/3_1_place_global.odb
tile-place: $(TILE)/3_3_place_detail.odb
tile-scan: $(TILE)/3_4_place_scan.odb
tile-cts: $(TILE)/4_cts.odb
tile-route-global: $(TILE)/5_1_global_route.odb
tile-route: $(TILE)/5_2_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-eco: $(TILE)/5_eco.odb
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb

# A stage is redone when the content of its inputs changes. Each stamp holds
# their hashes and is rewritten only when they differ, so fresh dates from a
# checkout rebuild nothing.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; $(if $(strip $3),echo '$(strip $3)';) } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; fi
endef

define openroad_stage
	@mkdir -p $2/logs $2/reports
	LEVEL=$1 OUT=$2 $(TIME) -o $2/logs/$3.time \
		$(OPENROAD) -no_init -exit -threads $(THREADS) -log $2/logs/$3.log flow/lib/$4.tcl > /dev/null
	@cat $2/logs/$3.time
endef

# kit libraries, unpacked at run time
# The clock arcs of the ICG cells carry the condition (ENA) + (!ENA * SE),
# under which OpenSTA passes no rising edge while a case analysis holds SE,
# and the top's 4,328 gated flip-flops went untimed in shift mode, in the flow
# and in flat timing alike (top sign-off reads the cells without it). The
# condition is removed from the run-time copies.
$(KIT_LIB_DIR)/.prepared:
	@mkdir -p $(KIT_LIB_DIR)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*; do \
		name=$$(basename $$lib .gz); \
		if [[ $$lib == *.gz ]]; then zcat $$lib > $(KIT_LIB_DIR)/$$name; else cp $$lib $(KIT_LIB_DIR)/$$name; fi; \
	done
	sed -i '/when : "(ENA) + (!ENA \* SE)";/d' $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*.lib
	test $$(cat $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*.lib | grep -c '(ENA) + (!ENA') -eq 0
	touch $@

FLOW_LIB := flow/lib/kit.tcl flow/lib/stage.tcl

# tile synthesis
$(TILE)/stamps/synth: FORCE
	$(call stamp,$@,rtl/trg_config.vh $(TILE_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/trg_tile/setup.tcl)

$(TILE)/1_synth.v: $(TILE)/stamps/synth $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(TILE)/logs $(TILE)/reports
	LEVEL=trg_tile OUT=$(TILE) RTL_FILES="$(TILE_RTL)" $(TIME) -o $(TILE)/logs/1_synth.time \
		$(YOSYS) -c flow/lib/synth.tcl > $(TILE)/logs/1_synth.log
	@cat $(TILE)/logs/1_synth.time
	mv $@.tmp $@

# tile floorplan, power grid and pins
$(TILE)/stamps/floorplan: $(TILE)/1_synth.v FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/trg_tile/setup.tcl flow/trg_tile/floorplan.tcl constraints/trg_tile.func.sdc)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(call openroad_stage,trg_tile,$(TILE),2_floorplan,floorplan)

# tile placement
$(TILE)/stamps/place_global: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/place_global.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc,timing_driven $(PLACE_TIMING_DRIVEN))

$(TILE)/3_1_place_global.odb: $(TILE)/stamps/place_global
	$(call openroad_stage,trg_tile,$(TILE),3_1_place_global,place_global)

$(TILE)/stamps/place_repair: $(TILE)/3_1_place_global.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/place_repair.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/3_2_place_repair.odb: $(TILE)/stamps/place_repair
	$(call openroad_stage,trg_tile,$(TILE),3_2_place_repair,place_repair)

$(TILE)/stamps/place_detail: $(TILE)/3_2_place_repair.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/place_detail.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/3_3_place_detail.odb: $(TILE)/stamps/place_detail
	$(call openroad_stage,trg_tile,$(TILE),3_3_place_detail,place_detail)

# tile scan chains, stitched by placement and traced from the database
$(TILE)/stamps/place_scan: $(TILE)/3_3_place_detail.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/place_scan.tcl flow/lib/stitch.tcl flow/lib/pins.tcl scripts/scan_chains.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/3_4_place_scan.odb: $(TILE)/stamps/place_scan
	$(call openroad_stage,trg_tile,$(TILE),3_4_place_scan,place_scan)
	LEVEL=trg_tile ODB=$@ CHAINS=$(TILE)/reports/3_4_scan_chains.txt \
		$(OPENROAD) -no_init -exit scripts/scan_chains.tcl > $(TILE)/logs/3_4_scan_chains.log
	@tail -1 $(TILE)/logs/3_4_scan_chains.log

# tile clock tree, with the port budgets measured on it
$(TILE)/stamps/cts: $(TILE)/3_4_place_scan.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/clock.tcl flow/lib/stitch.tcl flow/lib/corners.tcl flow/trg_tile/clock.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	$(call openroad_stage,trg_tile,$(TILE),4_cts,clock)

# tile routing, judged for congestion at global route before detailed routing
$(TILE)/stamps/route_global: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/route_global.tcl flow/lib/stitch.tcl flow/lib/corners.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/5_1_global_route.odb: $(TILE)/stamps/route_global
	$(call openroad_stage,trg_tile,$(TILE),5_1_global_route,route_global)

$(TILE)/stamps/route_detail: $(TILE)/5_1_global_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/route_detail.tcl flow/trg_tile/setup.tcl)

$(TILE)/5_2_route.odb: $(TILE)/stamps/route_detail
	$(call openroad_stage,trg_tile,$(TILE),5_2_route,route_detail)

# tile fill, final database, DEF, netlist and parasitics
$(TILE)/stamps/final: $(TILE)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/final.tcl flow/lib/stitch.tcl flow/lib/corners.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/6_final.odb: $(TILE)/stamps/final
	$(call openroad_stage,trg_tile,$(TILE),6_final,final)

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

# layout stream, the kit's cells kept as instances
TILE_STREAM_INPUTS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/lib/stream.py
	$(TIME) -o $(TILE)/logs/6_stream.time $(PYTHON_EXE) flow/lib/stream.py $(TILE)/6_final.def $@.tmp trg_tile \
		$(TILE_STREAM_INPUTS) > $(TILE)/logs/6_stream.log
	@tail -1 $(TILE)/logs/6_stream.log
	mv $@.tmp $@

# scan chain description of the final tile
$(TILE)/views/trg_tile.scan: $(TILE)/6_final.odb scripts/scan_chains.tcl
	@mkdir -p $(dir $@)
	LEVEL=trg_tile ODB=$< CHAINS=$@ $(OPENROAD) -no_init -exit scripts/scan_chains.tcl > $(TILE)/logs/scan_chains.log
	@tail -1 $(TILE)/logs/scan_chains.log

# tile hand-off views, from the final database and its extracted parasitics
TILE_LIBS := $(foreach corner,SS TT FF,$(TILE)/views/trg_tile_$(corner).lib)

tile-views: $(TILE)/views/trg_tile.lef $(TILE_LIBS) \
	$(TILE)/views/trg_tile.v $(TILE)/views/trg_tile.spef $(TILE_HANDOFF_SDC) \
	$(TILE)/views/trg_tile.scan $(TILE)/6_final.gds

$(TILE)/stamps/views: $(TILE)/6_final.odb FORCE
	$(call stamp,$@,$< $(TILE)/6_final.spef flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/abstract.tcl flow/lib/views.tcl flow/lib/model_config.tcl constraints/trg_tile.func.sdc)

$(TILE)/views/trg_tile.lef: $(TILE)/stamps/views
	@mkdir -p $(dir $@)
	LEVEL=trg_tile OUT=$(TILE) $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(TILE)/logs/views_abstract.log flow/lib/abstract.tcl > /dev/null

# one session a corner, since with several loaded every view gets the slow
# clock-to-output
$(TILE_LIBS): $(TILE)/views/trg_tile_%.lib: $(TILE)/stamps/views $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(dir $@)
	LEVEL=trg_tile OUT=$(TILE) CORNER=$* $(TIME) -o $(TILE)/logs/views_$*.time $(OPENROAD) -no_init -exit \
		-threads $(THREADS) -log $(TILE)/logs/views_$*.log flow/lib/views.tcl > /dev/null
	@cat $(TILE)/logs/views_$*.time

$(TILE)/views/trg_tile.v: $(TILE)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(TILE)/views/trg_tile.spef: $(TILE)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

# hand-off constraints, one file a corner and mode with every reference
# register resolved, written from that corner's session on the final database
# and parasitics. Each corner picks its own reference registers, as sign-off
# does.
# $1: level, $2: its build folder, $3: corner, $4: mode
define handoff_sdc
	@mkdir -p $2/handoff $2/logs $2/views
	LEVEL=$1 OUT=$2 CORNER=$3 MODE=$4 WORK=$2/handoff HANDOFF=$@ TILE_LIB_DIR=$(TILE)/views \
		KIT_LIB_DIR=$(KIT_LIB_DIR) $(OPENROAD) -no_init -exit -threads 2 \
		-log $2/logs/handoff_sdc_$3_$4.log flow/lib/handoff_sdc.tcl > /dev/null
	@grep -h '^handoff_sdc' $2/logs/handoff_sdc_$3_$4.log
endef

TILE_HANDOFF_SDC := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TILE)/views/trg_tile_$(corner).$(mode).sdc))

$(TILE)/stamps/handoff_sdc: $(TILE)/6_final.odb FORCE
	$(call stamp,$@,$< $(TILE)/6_final.spef constraints/trg_tile.func.sdc constraints/trg_tile.shift.sdc /opt/signoff/sdc.tcl flow/lib/handoff_sdc.tcl flow/lib/kit.tcl flow/trg_tile/setup.tcl)

$(TILE_HANDOFF_SDC): $(TILE)/views/trg_tile_%.sdc: $(TILE)/stamps/handoff_sdc $(KIT_LIB_DIR)/.prepared
	$(call handoff_sdc,trg_tile,$(TILE),$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)))

# tile repair round on the clock tree database
$(TILE)/stamps/eco: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/eco.tcl flow/trg_tile/eco.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/5_eco.odb: export ECO_INPUT := $(TILE)/4_cts.odb
$(TILE)/5_eco.odb: $(TILE)/stamps/eco
	$(call openroad_stage,trg_tile,$(TILE),5_eco,eco)

# top synthesis, the tile a black box
$(TOP)/stamps/synth: FORCE
	$(call stamp,$@,rtl/trg_config.vh $(TOP_RTL) $(TILE_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/asap7_wrappers.v flow/trg_top/setup.tcl)

$(TOP)/1_synth.v: $(TOP)/stamps/synth $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=trg_top OUT=$(TOP) RTL_FILES="$(TOP_RTL) $(TILE_RTL)" $(TIME) -o $(TOP)/logs/1_synth.time \
		$(YOSYS) -c flow/lib/synth.tcl > $(TOP)/logs/1_synth.log
	@cat $(TOP)/logs/1_synth.time
	mv $@.tmp $@

# top floorplan on the tile's views
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v FORCE
	$(call stamp,$@,$< $(TOP)/tile_views/trg_tile.lef $(TOP)/tile_views/trg_tile_SS.lib $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/trg_top/setup.tcl flow/trg_top/floorplan.tcl constraints/trg_top.func.sdc)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,trg_top,$(TOP),2_floorplan,floorplan)

# floorplan targets, held on the globally placed tile that CI builds
tile-check-floorplan: $(TILE)/3_1_place_global.odb
	LEVEL=trg_tile ODB=$< $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

clean-tile:
	rm -rf $(TILE)
include flow/trg_top/top.mk

include flow/checks.mk
include flow/views.mk

# picture of the placed tile for the README
TILE_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: tile-image tile-image-routed
tile-image-routed: $(TILE)/6_final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $< doc/images/trg_tile_routed.png 620 800

tile-image: $(TILE)/3_3_place_detail.odb scripts/layout_image.py
	ODB=$< DEF=$(TILE)/reports/3_3_place_detail.def $(OPENROAD) -no_init -exit scripts/write_def.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_image.py $(TILE)/reports/3_3_place_detail.def doc/images/trg_tile_placed.png 310 400 $(TILE_PICTURE_LEFS)
