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

# hand-off SDC against sign-off, one level, mode and corner a run: the working
# SDC on the final database as sign-off reads it, then the hand-off file alone
# on the views, compared with both that session and sign-off's report
CHECK_HANDOFF_RUNS := $(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,check-handoff-sdc-$(level)-$(mode)-$(corner))))
HANDOFF_CHECKS := $(CHECKS)/handoff_sdc

.PHONY: check-handoff-sdc check-faults-handoff-sdc $(CHECK_HANDOFF_RUNS)
checks: check-handoff-sdc
check-faults: check-faults-handoff-sdc

check-handoff-sdc: $(CHECK_HANDOFF_RUNS)

# $1: level, $2: mode, $3: corner, $4: the SDC to read, $5: folder of the run
define handoff_sdc_session
	LEVEL=$1 MODE=$2 CORNER=$3 VIEWS=build/$1/views TILE_VIEWS=$(TILE)/views OUT=$5 KIT_LIB_DIR=$(KIT_LIB_DIR) \
		$(if $(filter working,$6),ROLE=working SDC=constraints/$1.$2.sdc \
			DESIGN=$(if $(filter trg_tile,$1),$(CHECK_TILE_DB),$(CHECK_TOP_DB)) $(CHECK_OPENROAD), \
		ROLE=handoff SDC=$4 REPORT=build/signoff/$1/report.json SPECIFICATION=doc/specification.rst \
			sta -no_init -no_splash -threads 1 -exit) scripts/checks/handoff_sdc.tcl
endef

$(CHECK_HANDOFF_RUNS): check-handoff-sdc-%: $(KIT_LIB_DIR)/.prepared
	$(eval run := $(subst -, ,$*))
	$(eval folder := $(HANDOFF_CHECKS)/$*)
	@mkdir -p $(folder)
	$(call handoff_sdc_session,$(word 1,$(run)),$(word 2,$(run)),$(word 3,$(run)),,$(folder),working) \
		> $(folder)/working.log 2>&1 || { tail -3 $(folder)/working.log; exit 1; }
	$(call handoff_sdc_session,$(word 1,$(run)),$(word 2,$(run)),$(word 3,$(run)),build/$(word 1,$(run))/views/$(word 1,$(run))_$(word 3,$(run)).$(word 2,$(run)).sdc,$(folder)) \
		> $(folder)/handoff.log 2>&1 || { grep 'FAIL' $(folder)/handoff.log; tail -1 $(folder)/handoff.log; exit 1; }
	@grep '^handoff_sdc:' $(folder)/handoff.log

# Bad inputs: the tile's func file at SS with the reference register of clk
# moved to the earliest of its registers, once for every port and once for
# smp_data[0] alone, and the same file sourcing the sign-off command's helper.
# Each must fail for its own reason.
HANDOFF_FAULTS := $(CHECKS)/faults/handoff_sdc
HANDOFF_FAULT_SDC := $(TILE)/views/trg_tile_SS.func.sdc

check-faults-handoff-sdc: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(HANDOFF_FAULTS)
	test -f $(HANDOFF_FAULT_SDC)
	earliest=$$(awk '$$1 == "clk" && $$3 !~ /[][{}]/ { print $$3; exit }' $(TILE)/handoff/trg_tile_SS.func.registers); \
		test -n "$$earliest"; \
		sed 's#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {'"$$earliest"'}]#' $(HANDOFF_FAULT_SDC) > $(HANDOFF_FAULTS)/reference.sdc; \
		sed '/get_ports {smp_data\[0\]}/ s#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {'"$$earliest"'}]#' $(HANDOFF_FAULT_SDC) > $(HANDOFF_FAULTS)/port.sdc
	! cmp -s $(HANDOFF_FAULT_SDC) $(HANDOFF_FAULTS)/reference.sdc
	! cmp -s $(HANDOFF_FAULT_SDC) $(HANDOFF_FAULTS)/port.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_FAULT_SDC); } > $(HANDOFF_FAULTS)/source.sdc
	$(call handoff_sdc_session,trg_tile,func,SS,,$(HANDOFF_FAULTS),working) > $(HANDOFF_FAULTS)/working.log 2>&1 \
		|| { tail -3 $(HANDOFF_FAULTS)/working.log; exit 1; }
	$(call expect_failure,handoff_sdc_reference,$(call handoff_sdc_session,trg_tile,func,SS,$(HANDOFF_FAULTS)/reference.sdc,$(HANDOFF_FAULTS)))
	grep -q '^handoff_sdc: .* FAIL, ' $(CHECKS)/faults/handoff_sdc_reference.log
	$(call expect_failure,handoff_sdc_port,$(call handoff_sdc_session,trg_tile,func,SS,$(HANDOFF_FAULTS)/port.sdc,$(HANDOFF_FAULTS)))
	grep -q '^handoff_sdc: .* FAIL, ' $(CHECKS)/faults/handoff_sdc_port.log
	$(call expect_failure,handoff_sdc_source,$(call handoff_sdc_session,trg_tile,func,SS,$(HANDOFF_FAULTS)/source.sdc,$(HANDOFF_FAULTS)))
	grep -q 'reaches outside the file' $(CHECKS)/faults/handoff_sdc_source.log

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
# The bad input's own verdict is printed indented under "bad input:", so that
# no summary that reads the checks' verdict lines takes it for one of them.
define expect_failure
	@if $2 > $(CHECKS)/faults/$1.log 2>&1; then \
		echo "$1: passed a bad input, see $(CHECKS)/faults/$1.log"; exit 1; \
	else \
		echo "$1: failed on its bad input, as it must (see $(CHECKS)/faults/$1.log)"; \
		tail -2 $(CHECKS)/faults/$1.log | sed 's/^/    bad input: /'; \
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

# capture cycle timing across both levels, one corner a session
# Each session reads both levels flat, about 8 GB.
CHECK_CAPTURE_RUNS := check-capture-SS check-capture-FF
CAPTURE_CLASSES := 17

.PHONY: check-capture check-faults-capture $(CHECK_CAPTURE_RUNS)

checks: check-capture

check-capture: $(CHECK_CAPTURE_RUNS)

$(CHECK_CAPTURE_RUNS): check-capture-%: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/capture
	CORNER=$* OUT=$(CHECKS)/capture/$* KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/capture_timing.tcl > $(CHECKS)/capture/$*.log 2>&1 \
		|| { grep '^capture_timing' $(CHECKS)/capture/$*.log; tail -3 $(CHECKS)/capture/$*.log; exit 1; }
	@grep '^capture_timing' $(CHECKS)/capture/$*.log
	@test $$(grep -c '^capture_timing: $* [a-z0-9_]* (.*: \(met\|listed for masking\)$$' $(CHECKS)/capture/$*.log) -eq $(CAPTURE_CLASSES) \
		|| { echo "capture_timing: $* printed no judged line for some of the $(CAPTURE_CLASSES) classes"; exit 1; }
	@grep -q '^capture_timing: PASS at $*$$' $(CHECKS)/capture/$*.log

# the bad input is the capture SDC with phases 1 and 2 swapped
check-faults: check-faults-capture

check-faults-capture: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/faults
	sed 's/{{1 5 9} {3 7 11} {5 9 13} {7 11 15}}/{{1 5 9} {5 9 13} {3 7 11} {7 11 15}}/' \
		constraints/trg_top.capture.sdc > $(CHECKS)/faults/capture_swapped.sdc
	! cmp -s constraints/trg_top.capture.sdc $(CHECKS)/faults/capture_swapped.sdc
	$(call expect_failure,capture_timing,CORNER=SS SDC=$(CHECKS)/faults/capture_swapped.sdc OUT=$(CHECKS)/faults/capture \
		KIT_LIB_DIR=$(KIT_LIB_DIR) sta -no_init -no_splash -threads 1 -exit scripts/checks/capture_timing.tcl)
	@grep -q 'the capture order gives' $(CHECKS)/faults/capture_timing.log \
		|| { echo "capture_timing: failed on its bad input for another reason"; exit 1; }

# top timing model against flat timing, one mode and corner a run, the flat
# session first
CHECK_TOP_MODEL_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,check-top-model-$(mode)-$(corner)))
CHECK_TOP_MODEL_DIR ?= $(TOP)/views

.PHONY: check-top-model check-faults-top-model $(CHECK_TOP_MODEL_RUNS)
checks: check-top-model
check-faults: check-faults-top-model

check-top-model: $(CHECK_TOP_MODEL_RUNS)

$(CHECK_TOP_MODEL_RUNS): check-top-model-%: $(KIT_LIB_DIR)/.prepared
	@mkdir -p $(CHECKS)/top_model
	$(eval run := $(subst -, ,$*))
	VIEW=flat MODE=$(word 1,$(run)) CORNER=$(word 2,$(run)) OUT=$(CHECKS)/top_model/$* KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/top_model.tcl > $(CHECKS)/top_model/$*_flat.log 2>&1 \
		|| { tail -3 $(CHECKS)/top_model/$*_flat.log; exit 1; }
	VIEW=model MODE=$(word 1,$(run)) CORNER=$(word 2,$(run)) OUT=$(CHECKS)/top_model/$* KIT_LIB_DIR=$(KIT_LIB_DIR) \
		MODEL_LIB=$(CHECK_TOP_MODEL_DIR)/trg_top_$(word 2,$(run)).lib \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/top_model.tcl > $(CHECKS)/top_model/$*_model.log 2>&1 \
		|| { grep '^top_model: [fs]' $(CHECKS)/top_model/$*_model.log || tail -3 $(CHECKS)/top_model/$*_model.log; exit 1; }
	@grep '^top_model: [fs]' $(CHECKS)/top_model/$*_model.log

# The bad input is the fast model with the rising setup arc of one lane input
# raised to 900 ps, judged on every class against the flat results of its run.
check-faults-top-model: check-top-model-func-FF
	@mkdir -p $(CHECKS)/faults/top_model
	sed '/pin("lane0_data\[0\]")/,$${/setup_rising/,/values/{s/values("[^"]*")/values("900.0")/;T;:a;n;ba}}' \
		$(CHECK_TOP_MODEL_DIR)/trg_top_FF.lib > $(CHECKS)/faults/top_model/trg_top_FF.lib
	! cmp -s $(CHECK_TOP_MODEL_DIR)/trg_top_FF.lib $(CHECKS)/faults/top_model/trg_top_FF.lib
	$(call expect_failure,top_model,VIEW=model MODE=func CORNER=FF OUT=$(CHECKS)/faults/top_model \
		FLAT=$(CHECKS)/top_model/func-FF MODEL_LIB=$(CHECKS)/faults/top_model/trg_top_FF.lib KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/top_model.tcl)

# hold from the tiles' outputs read with the tile's model against flat timing,
# each run a model session and then a flat session of about 8 GB
CHECK_TILE_MODEL_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,check-tile-model-$(mode)-$(corner)))
.PHONY: check-tile-model check-faults-tile-model $(CHECK_TILE_MODEL_RUNS)
checks: check-tile-model
check-faults: check-faults-tile-model

check-tile-model: $(CHECK_TILE_MODEL_RUNS)

$(CHECK_TILE_MODEL_RUNS): check-tile-model-%: $(KIT_LIB_DIR)/.prepared $(TILE)/views/trg_tile_SS.lib $(TILE)/views/trg_tile_FF.lib
	@mkdir -p $(CHECKS)/tile_model
	$(eval run := $(subst -, ,$*))
	for view in model flat; do \
		VIEW=$$view MODE=$(word 1,$(run)) CORNER=$(word 2,$(run)) OUT=$(CHECKS)/tile_model/$* KIT_LIB_DIR=$(KIT_LIB_DIR) \
			sta -no_init -no_splash -threads 1 -exit scripts/checks/tile_model_hold.tcl > $(CHECKS)/tile_model/$*.$$view.log 2>&1 \
			|| { tail -3 $(CHECKS)/tile_model/$*.$$view.log; exit 1; }; \
	done
	@grep '^tile_model_hold' $(CHECKS)/tile_model/$*.flat.log

# The bad input is the FF model without its early arcs, compared with the
# flat listing of check-tile-model-func-FF.
TILE_MODEL_FAULT := $(CHECKS)/faults/tile_model
check-faults-tile-model: check-tile-model-func-FF
	@mkdir -p $(TILE_MODEL_FAULT)/func_FF
	awk '/^      timing\(\) \{$$/ { group = $$0; inside = 1; next } \
		inside { group = group "\n" $$0; if ($$0 == "      }") { inside = 0; if (group !~ /sdf_cond : "early"/) print group }; next } \
		{ print }' $(TILE)/views/trg_tile_FF.lib > $(TILE_MODEL_FAULT)/trg_tile_FF_late.lib
	test $$(grep -c 'sdf_cond : "early"' $(TILE)/views/trg_tile_FF.lib) -gt 0
	test $$(grep -c 'sdf_cond : "early"' $(TILE_MODEL_FAULT)/trg_tile_FF_late.lib) -eq 0
	cp $(CHECKS)/tile_model/func-FF/flat.txt $(TILE_MODEL_FAULT)/func_FF/flat.txt
	VIEW=model MODE=func CORNER=FF OUT=$(TILE_MODEL_FAULT)/func_FF TILE_LIB=$(TILE_MODEL_FAULT)/trg_tile_FF_late.lib KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -threads 1 -exit scripts/checks/tile_model_hold.tcl > $(TILE_MODEL_FAULT)/model.log 2>&1
	$(call expect_failure,tile_model_hold,VIEW=compare MODE=func CORNER=FF OUT=$(TILE_MODEL_FAULT)/func_FF KIT_LIB_DIR=$(KIT_LIB_DIR) \
		sta -no_init -no_splash -exit scripts/checks/tile_model_hold.tcl)
