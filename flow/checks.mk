CHECKS := build/checks
CHECK_JOBS ?= 3
CHECK_TILE_DB ?= $(TILE)/6_final.odb
CHECK_TOP_DB ?= $(TOP)/6_final.odb
CHECK_TILE_CHAINS ?= $(TILE)/views/trg_tile.scan
CHECK_TOP_CHAINS ?= $(TOP)/views/trg_top.scan
CHECK_TILE_PLACED_DB ?= $(TILE)/3_4_place_scan.odb
PYTHON3 ?= python3
export PYTHONDONTWRITEBYTECODE := 1
CHECK_OPENROAD := KIT_LIB_DIR=$(KIT_LIB_DIR) $(OPENROAD) -no_init -exit -threads 1
CELL_MODELS := $(CHECKS)/cells.v scripts/checks/clock_gate.v

CHECK_LEVELS := trg_tile trg_top
CHECK_CLOCK_RUNS := $(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,check-clock-$(level)-$(mode)-$(corner))))
CHECK_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,check-flat-$(mode)-$(corner)))

.PHONY: checks check-scan-tile check-scan-top check-slvt check-clock check-flat check-power check-ir-tile check-ir-top \
	check-faults $(CHECK_CLOCK_RUNS) $(CHECK_FLAT_RUNS)

checks: check-scan-tile check-scan-top check-slvt check-clock check-flat check-power check-ir-tile check-ir-top

# cell models from the kit's Liberty
$(CHECKS)/cells.v: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(dir $@)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(wildcard $(KIT_LIB_DIR)/*_LVT_TT_*.lib) $(wildcard $(KIT_LIB_DIR)/*_SLVT_TT_*.lib); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# netlists written from the databases under test
$(CHECKS)/trg_tile.v: $(CHECK_TILE_DB) scripts/checks/netlist.tcl
	@mkdir -p $(dir $@)
	DESIGN=$< NETLIST=$@.tmp $(CHECK_OPENROAD) scripts/checks/netlist.tcl > $(CHECKS)/trg_tile.netlist.log
	mv $@.tmp $@

$(CHECKS)/trg_top.v: $(CHECK_TOP_DB) scripts/checks/netlist.tcl
	@mkdir -p $(dir $@)
	DESIGN=$< NETLIST=$@.tmp $(CHECK_OPENROAD) scripts/checks/netlist.tcl > $(CHECKS)/trg_top.netlist.log
	mv $@.tmp $@

# scan shift, which also gives the tile's shift load
check-scan-tile: $(CHECKS)/trg_tile.v $(CELL_MODELS)
	$(PYTHON3) scripts/checks/scan_shift.py trg_tile --netlist $< --chains $(CHECK_TILE_CHAINS) \
		--cells $(CELL_MODELS) --out $(CHECKS)/scan/trg_tile --vcd $(CHECKS)/scan/trg_tile/shift.vcd

# The top runs every tile's chains too, about half an hour in Icarus.
check-scan-top: $(CHECKS)/trg_top.v $(CHECKS)/trg_tile.v $(CELL_MODELS)
	$(PYTHON3) scripts/checks/scan_shift.py trg_top --netlist $< --chains $(CHECK_TOP_CHAINS) \
		--tile-netlist $(CHECKS)/trg_tile.v --tile-chains $(CHECK_TILE_CHAINS) --timeout 5400 \
		--cells $(CELL_MODELS) --out $(CHECKS)/scan/trg_top --vcd $(CHECKS)/scan/trg_top/shift.vcd

check-slvt:
	@mkdir -p $(CHECKS)/slvt
	DESIGN=$(CHECK_TILE_DB) $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl > $(CHECKS)/slvt/trg_tile.log 2>&1 \
		|| { tail -2 $(CHECKS)/slvt/trg_tile.log; exit 1; }
	@grep '^slvt_share' $(CHECKS)/slvt/trg_tile.log
	DESIGN=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl > $(CHECKS)/slvt/trg_top.log 2>&1 \
		|| { tail -2 $(CHECKS)/slvt/trg_top.log; exit 1; }
	@grep '^slvt_share' $(CHECKS)/slvt/trg_top.log

# clock tree, one corner and mode a session
check-clock: $(CHECK_CLOCK_RUNS)

$(CHECK_CLOCK_RUNS): check-clock-%: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/clock
	$(eval run := $(subst -, ,$*))
	LEVEL=$(word 1,$(run)) MODE=$(word 2,$(run)) CORNER=$(word 3,$(run)) \
		DESIGN=$(if $(filter trg_tile,$(word 1,$(run))),$(CHECK_TILE_DB),$(CHECK_TOP_DB)) \
		SPEF=$(basename $(if $(filter trg_tile,$(word 1,$(run))),$(CHECK_TILE_DB),$(CHECK_TOP_DB))).spef \
		$(CHECK_OPENROAD) scripts/checks/clock_report.tcl > $(CHECKS)/clock/$*.log 2>&1 \
		|| { tail -3 $(CHECKS)/clock/$*.log; exit 1; }
	@grep '^clock_report' $(CHECKS)/clock/$*.log

# flat timing across both levels, one corner and mode a session
check-flat: $(CHECK_FLAT_RUNS)

$(CHECK_FLAT_RUNS): check-flat-%: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/flat
	$(eval run := $(subst -, ,$*))
	MODE=$(word 1,$(run)) CORNER=$(word 2,$(run)) OUT=$(CHECKS)/flat/$* KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1 \
		|| { tail -3 $(CHECKS)/flat/$*.log; exit 1; }
	@grep '^flat_timing' $(CHECKS)/flat/$*.log

# settling of scan_en and test_mode across both levels, one corner a session,
# on the sign-off netlists and parasitics of each level
SETTLING_TILE ?= build/signoff/trg_tile
SETTLING_TOP ?= build/signoff/trg_top
CHECK_SETTLING_RUNS := check-settling-SS check-settling-FF
define settling_inputs
TILE_NETLIST=$(SETTLING_TILE)/layout/final.v TOP_NETLIST=$(SETTLING_TOP)/layout/final.v \
	TILE_SPEF=$(SETTLING_TILE)/parasitics/$1.spef TOP_SPEF=$(SETTLING_TOP)/parasitics/$1.spef
endef

.PHONY: check-settling check-faults-settling $(CHECK_SETTLING_RUNS)
checks: check-settling
check-faults: check-faults-settling

check-settling: $(CHECK_SETTLING_RUNS)

$(CHECK_SETTLING_RUNS): check-settling-%: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/settling
	CORNER=$* OUT=$(CHECKS)/settling/$* KIT_LIB_DIR=$(KIT_LIB_DIR) $(call settling_inputs,$*) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/settling.tcl > $(CHECKS)/settling/$*.log 2>&1 \
		|| { grep '^settling' $(CHECKS)/settling/$*.log; tail -3 $(CHECKS)/settling/$*.log; exit 1; }
	@grep '^settling' $(CHECKS)/settling/$*.log

# bad input: a chain of 100 hold buffers after the scan_en port
check-faults-settling: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/faults
	$(call expect_failure,settling,CORNER=SS FAULT=chain OUT=$(CHECKS)/faults/settling KIT_LIB_DIR=$(KIT_LIB_DIR) \
		$(call settling_inputs,SS) sta -no_init -no_splash -threads 1 -exit scripts/checks/settling.tcl)
	@grep -q '^settling: FAIL' $(CHECKS)/faults/settling.log \
		|| { echo "settling: the bad input failed on something other than the requirement"; exit 1; }

# idle against full load, from simulation of both netlists
check-power: $(CHECKS)/trg_top.v $(CHECKS)/trg_tile.v $(CELL_MODELS) $(TILE_VIEWS)/trg_tile_TT.lib
	KIT_LIB_DIR=$(KIT_LIB_DIR) $(PYTHON3) scripts/checks/idle_power.py --jobs $(CHECK_JOBS) \
		--top-design $(CHECK_TOP_DB) --top-netlist $(CHECKS)/trg_top.v \
		--tile-design $(CHECK_TILE_DB) --tile-netlist $(CHECKS)/trg_tile.v \
		--cells $(CELL_MODELS) --out $(CHECKS)/power

# static drop in both modes, the functional load from tile 0's window at full load
# Each map is drawn to the level's share of the drop limit at 0.7 V (0.6% in the
# tile, 1.8% in the top), so that both modes read on one scale.
TILE_IR_SCALE_MV := 4.2
TOP_IR_SCALE_MV := 12.6

define ir_images
	for mode in func shift; do for net in VDD VSS; do \
		$(PYTHON3) scripts/checks/ir_image.py $(CHECKS)/ir/$1/$${mode}_$${net}.csv $(CHECKS)/ir/$1/$${mode}_$${net}.png \
			--supply $$([ $$net = VDD ] && echo 0.7 || echo 0) --full-scale-mv $2; \
	done; done
endef

check-ir-tile: check-power check-scan-tile
	@mkdir -p $(CHECKS)/ir
	LEVEL=trg_tile DESIGN=$(CHECK_TILE_DB) MODE=func VCD=$(CHECKS)/power/armed.vcd \
		SCOPE=trg_top_power_tb/dut/u_tile0 OUT=$(CHECKS)/ir/trg_tile $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl \
		> $(CHECKS)/ir/trg_tile_func.log 2>&1 || { tail -3 $(CHECKS)/ir/trg_tile_func.log; exit 1; }
	LEVEL=trg_tile DESIGN=$(CHECK_TILE_DB) MODE=shift VCD=$(CHECKS)/scan/trg_tile/shift.vcd \
		SCOPE=scan_shift_tb/dut OUT=$(CHECKS)/ir/trg_tile $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl \
		> $(CHECKS)/ir/trg_tile_shift.log 2>&1 || { tail -3 $(CHECKS)/ir/trg_tile_shift.log; exit 1; }
	@grep -h '^ir_maps' $(CHECKS)/ir/trg_tile_func.log $(CHECKS)/ir/trg_tile_shift.log
	$(call ir_images,trg_tile,$(TILE_IR_SCALE_MV))
	MODE=compare OUT=$(CHECKS)/ir/trg_tile $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl | grep '^ir_maps'

check-ir-top: check-power check-scan-top check-ir-tile $(TILE_VIEWS)/trg_tile_TT.lib
	@mkdir -p $(CHECKS)/ir
	LEVEL=trg_top DESIGN=$(CHECK_TOP_DB) MODE=func TILE_LOADS=$(CHECKS)/ir/trg_tile VCD=$(CHECKS)/power/armed.vcd \
		SCOPE=trg_top_power_tb/dut OUT=$(CHECKS)/ir/trg_top $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl \
		> $(CHECKS)/ir/trg_top_func.log 2>&1 || { tail -3 $(CHECKS)/ir/trg_top_func.log; exit 1; }
	LEVEL=trg_top DESIGN=$(CHECK_TOP_DB) MODE=shift TILE_LOADS=$(CHECKS)/ir/trg_tile VCD=$(CHECKS)/scan/trg_top/shift.vcd \
		SCOPE=scan_shift_tb/dut OUT=$(CHECKS)/ir/trg_top $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl \
		> $(CHECKS)/ir/trg_top_shift.log 2>&1 || { tail -3 $(CHECKS)/ir/trg_top_shift.log; exit 1; }
	@grep -h '^ir_maps' $(CHECKS)/ir/trg_top_func.log $(CHECKS)/ir/trg_top_shift.log
	$(call ir_images,trg_top,$(TOP_IR_SCALE_MV))
	MODE=compare OUT=$(CHECKS)/ir/trg_top $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl | grep '^ir_maps'

# The IR pictures of doc/images, from the maps of check-ir-tile and
# check-ir-top: one a level and mode, VDD and VSS side by side at 1.25 times
# the higher load, red at the level's share of the limit at that load
# (specification, section Power grid: 3.8 mV in the tile, 11.3 mV in the top,
# times 1.25). Generated files, committed with this recipe as their generator.
.PHONY: ir-pictures
ir-pictures:
	$(PYTHON3) scripts/ir_pictures.py $(CHECKS)/ir/trg_tile trg_tile 4.75 1 doc/images > $(CHECKS)/ir/pictures.log
	$(PYTHON3) scripts/ir_pictures.py $(CHECKS)/ir/trg_top trg_top 14.1 1 doc/images >> $(CHECKS)/ir/pictures.log
	@cat $(CHECKS)/ir/pictures.log

# measured figures of the integration notes, one corner and mode a session
# The tile's own sessions come first, because the top's func sessions add the
# tile's insertion to T0 to the arrivals at the tiles' clock pins.
# INTEGRATION_TILE_VIEWS names a folder of the tile's Liberty views in place
# of the top's own copies.
INTEGRATION_OPENROAD := KIT_LIB_DIR=$(KIT_LIB_DIR) $(OPENROAD) -no_init -exit -threads 2
INTEGRATION_TILE_VIEWS ?=

.PHONY: integration-figures
integration-figures: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/integration
	for corner in SS TT FF; do \
		LEVEL=trg_tile MODE=func CORNER=$$corner DESIGN=$(CHECK_TILE_DB) SPEF=$(basename $(CHECK_TILE_DB)).spef \
			$(INTEGRATION_OPENROAD) scripts/integration_figures.tcl > $(CHECKS)/integration/trg_tile_func_$$corner.log 2>&1 \
			|| { tail -3 $(CHECKS)/integration/trg_tile_func_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do for corner in SS TT FF; do \
		LEVEL=trg_top MODE=$$mode CORNER=$$corner DESIGN=$(CHECK_TOP_DB) SPEF=$(basename $(CHECK_TOP_DB)).spef \
			TILE_FIGURES=$(CHECKS)/integration/trg_tile_func_$$corner.log \
			$(if $(INTEGRATION_TILE_VIEWS),TILE_LIB=$(INTEGRATION_TILE_VIEWS)/trg_tile_$$corner.lib) \
			$(INTEGRATION_OPENROAD) scripts/integration_figures.tcl > $(CHECKS)/integration/trg_top_$${mode}_$$corner.log 2>&1 \
			|| { tail -3 $(CHECKS)/integration/trg_top_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -h '^integration:' $(CHECKS)/integration/trg_tile_func_{SS,TT,FF}.log \
		$(CHECKS)/integration/trg_top_{func,shift}_{SS,TT,FF}.log

# Each check must fail on its bad input. A check that passes one stops here.
define expect_failure
	@if $2 > $(CHECKS)/faults/$1.log 2>&1; then \
		echo "$1: passed a bad input, see $(CHECKS)/faults/$1.log"; exit 1; \
	else \
		echo "$1: failed on its bad input"; tail -2 $(CHECKS)/faults/$1.log; \
	fi
endef

# the kit's libraries as shipped, the bad input of flat timing's gate check
$(CHECKS)/faults/kit/.unpacked:
	@mkdir -p $(dir $@)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*; do \
		name=$$(basename $$lib .gz); \
		if [[ $$lib == *.gz ]]; then zcat $$lib > $(dir $@)$$name; else cp $$lib $(dir $@)$$name; fi; \
	done
	touch $@

# the top's IR maps' bad input is a truncated copy of the tile's load profile
check-faults: $(CHECKS)/trg_tile.v $(CHECKS)/trg_top.v $(CELL_MODELS) $(CHECKS)/faults/kit/.unpacked check-ir-tile
	@mkdir -p $(CHECKS)/faults
	$(call expect_failure,slvt_share,DESIGN=tests/cases/slvt_over.def $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl)
	$(call expect_failure,clock_report,LEVEL=trg_tile MODE=func CORNER=SS DESIGN=$(CHECK_TILE_PLACED_DB) \
		$(CHECK_OPENROAD) scripts/checks/clock_report.tcl)
	$(call expect_failure,flat_timing,MODE=func CORNER=SS TILE_NETLIST=tests/cases/missing.v KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl)
	$(call expect_failure,flat_timing_gates,MODE=shift CORNER=SS SPEF=none OUT=$(CHECKS)/faults/flat_gates \
		TILE_NETLIST=$(CHECKS)/trg_tile.v TOP_NETLIST=$(CHECKS)/trg_top.v KIT_LIB_DIR=$(CHECKS)/faults/kit \
		sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl)
	$(call expect_failure,ir_maps,MODE=compare OUT=tests/cases/ir_shift_higher $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl)
	@mkdir -p $(CHECKS)/faults/ir_profile
	cp $(CHECKS)/ir/trg_tile/func.txt $(CHECKS)/faults/ir_profile/func.txt
	head -n 6 $(CHECKS)/ir/trg_tile/func_profile.txt > $(CHECKS)/faults/ir_profile/func_profile.txt
	$(call expect_failure,ir_maps_profile,LEVEL=trg_top DESIGN=$(CHECK_TOP_DB) MODE=func TILE_LOADS=$(CHECKS)/faults/ir_profile \
		VCD=$(CHECKS)/power/armed.vcd SCOPE=trg_top_power_tb/dut OUT=$(CHECKS)/faults/ir_top $(CHECK_OPENROAD) scripts/checks/ir_maps.tcl)
	$(call expect_failure,scan_shift,$(PYTHON3) scripts/checks/scan_shift.py trg_tile --fault \
		--netlist $(CHECKS)/trg_tile.v --chains $(CHECK_TILE_CHAINS) --cells $(CELL_MODELS) --out $(CHECKS)/faults/scan)
	$(call expect_failure,scan_shift_top,$(PYTHON3) scripts/checks/scan_shift.py trg_top --fault \
		--netlist $(CHECKS)/trg_top.v --chains $(CHECK_TOP_CHAINS) \
		--tile-netlist $(CHECKS)/trg_tile.v --tile-chains $(CHECK_TILE_CHAINS) \
		--cells $(CELL_MODELS) --out $(CHECKS)/faults/scan_top)
	$(call expect_failure,scan_shift_entry,$(PYTHON3) scripts/checks/scan_shift.py trg_top --entry --fault \
		--netlist $(CHECKS)/trg_top.v --chains $(CHECK_TOP_CHAINS) \
		--tile-netlist $(CHECKS)/trg_tile.v --tile-chains $(CHECK_TILE_CHAINS) \
		--cells $(CELL_MODELS) --out $(CHECKS)/faults/scan_entry)
	$(call expect_failure,idle_power,KIT_LIB_DIR=$(KIT_LIB_DIR) $(PYTHON3) scripts/checks/idle_power.py --fault \
		--top-design $(CHECK_TOP_DB) --top-netlist $(CHECKS)/trg_top.v \
		--tile-design $(CHECK_TILE_DB) --tile-netlist $(CHECKS)/trg_tile.v \
		--cells $(CELL_MODELS) --out $(CHECKS)/faults/power)

# Whole sign-off from a clean checkout: both levels to GDS and hand-off views, the
# command on each level, and the project's own checks. The tile's sign-off
# runs on TILE_SIGNOFF_CORES beside the top's flow (TOP_THREADS), which reads
# only the tile's views, and the four-state runs (RTL only, one core) beside
# both. The project's checks follow the top's sign-off: beside it, three flat
# timing sessions of 8 GB each left the kernel to kill the sign-off (make
# signoff run 4). Every part runs, and the target fails if any did.
# SIGNOFF_FLAGS reaches both sign-off runs (--record for a recorded run).
SIGNOFF_LOGS := build/signoff_logs
TILE_SIGNOFF_CORES ?= 6
# the checks run side by side, at up to 8 GB for each flat timing session
SIGNOFF_CHECK_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/four_state.rc $(SIGNOFF_LOGS)/four_state_fault.rc
	$(MAKE) tile-views
	$(MAKE) tile-image-routed
	@failed=""; \
	{ bash scripts/four_state.sh > $(SIGNOFF_LOGS)/four_state.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/four_state.rc; \
	  bash scripts/four_state.sh --fault > $(SIGNOFF_LOGS)/four_state_fault.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/four_state_fault.rc; } & four=$$!; \
	signoff run -j $(TILE_SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/trg_tile.toml > $(SIGNOFF_LOGS)/trg_tile.log 2>&1 & tile=$$!; \
	$(MAKE) top-gds top-final top-image top-handoff TILE_SOURCE=$(TILE)/6_final.odb > $(SIGNOFF_LOGS)/top_flow.log 2>&1 || failed="$$failed top_flow"; \
	wait $$tile || failed="$$failed trg_tile"; \
	tail -1 $(SIGNOFF_LOGS)/trg_tile.log; \
	wait $$four; \
	tail -1 $(SIGNOFF_LOGS)/four_state.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/four_state.rc 2>/dev/null)" = 0 ] || failed="$$failed four_state"; \
	[ "$$(cat $(SIGNOFF_LOGS)/four_state_fault.rc 2>/dev/null)" = 1 ] || failed="$$failed four_state_fault"; \
	if [ -n "$$failed" ] && [ "$$failed" != " trg_tile" ]; then tail -5 $(SIGNOFF_LOGS)/top_flow.log; echo "make signoff: failed:$$failed"; exit 1; fi; \
	signoff run $(SIGNOFF_FLAGS) signoff/trg_top.toml > $(SIGNOFF_LOGS)/trg_top.log 2>&1 || failed="$$failed trg_top"; \
	tail -1 $(SIGNOFF_LOGS)/trg_top.log; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) checks check-faults > $(SIGNOFF_LOGS)/checks.log 2>&1 || failed="$$failed checks"; \
	grep -h '^[a-z_]*: \|^[a-z_]*_share\|^clock_report\|^flat_timing\|^ir_maps\|^scan_shift\|^idle_power' $(SIGNOFF_LOGS)/checks.log || true; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"
