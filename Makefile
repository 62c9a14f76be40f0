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

.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-cts tile-eco tile-check-floorplan top-synth top-floorplan clean-tile FORCE
FORCE:

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place-global: $(TILE)/3_1_place_global.odb
tile-place: $(TILE)/3_3_place_detail.odb
tile-cts: $(TILE)/4_cts.odb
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
$(KIT_LIB_DIR)/.unpacked:
	@mkdir -p $(KIT_LIB_DIR)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*; do \
		name=$$(basename $$lib .gz); \
		if [[ $$lib == *.gz ]]; then zcat $$lib > $(KIT_LIB_DIR)/$$name; else cp $$lib $(KIT_LIB_DIR)/$$name; fi; \
	done
	touch $@

FLOW_LIB := flow/lib/kit.tcl flow/lib/stage.tcl

# tile synthesis
$(TILE)/stamps/synth: FORCE
	$(call stamp,$@,rtl/trg_config.vh $(TILE_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/trg_tile/setup.tcl)

$(TILE)/1_synth.v: $(TILE)/stamps/synth $(KIT_LIB_DIR)/.unpacked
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

# tile clock tree, with the port budgets measured on it
$(TILE)/stamps/cts: $(TILE)/3_3_place_detail.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/clock.tcl flow/trg_tile/clock.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	$(call openroad_stage,trg_tile,$(TILE),4_cts,clock)

# tile repair round on the clock tree database
$(TILE)/stamps/eco: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/lib/eco.tcl flow/trg_tile/eco.tcl flow/trg_tile/setup.tcl constraints/trg_tile.func.sdc)

$(TILE)/5_eco.odb: export ECO_INPUT := $(TILE)/4_cts.odb
$(TILE)/5_eco.odb: $(TILE)/stamps/eco
	$(call openroad_stage,trg_tile,$(TILE),5_eco,eco)

# top synthesis, the tile a black box
$(TOP)/stamps/synth: FORCE
	$(call stamp,$@,rtl/trg_config.vh $(TOP_RTL) $(TILE_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/asap7_wrappers.v flow/trg_top/setup.tcl)

$(TOP)/1_synth.v: $(TOP)/stamps/synth $(KIT_LIB_DIR)/.unpacked
	@mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL=trg_top OUT=$(TOP) RTL_FILES="$(TOP_RTL) $(TILE_RTL)" $(TIME) -o $(TOP)/logs/1_synth.time \
		$(YOSYS) -c flow/lib/synth.tcl > $(TOP)/logs/1_synth.log
	@cat $(TOP)/logs/1_synth.time
	mv $@.tmp $@

# top floorplan on the tile's views
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v FORCE
	$(call stamp,$@,$< $(TILE)/views/trg_tile.lef $(TILE)/views/trg_tile_SS.lib $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/trg_top/setup.tcl flow/trg_top/floorplan.tcl constraints/trg_top.func.sdc)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,trg_top,$(TOP),2_floorplan,floorplan)

# floorplan targets, held on the globally placed tile that CI builds
tile-check-floorplan: $(TILE)/3_1_place_global.odb
	LEVEL=trg_tile ODB=$< $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

clean-tile:
	rm -rf $(TILE)
include flow/trg_top/top.mk
