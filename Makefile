# chios_ofdr implementation

DESIGN := chios_ofdr
BUILD ?= build/$(DESIGN)
FILE_LIST ?= rtl/files.f
SDC ?= constraints/func.sdc

include tools/tools.mk
include tools/checks.mk

# Simulator command of the benches in tests/
export BENCH_VERILATE := $(SIM_VERILATE)
export SIM_FOUR_STATE

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
MACRO_LEFS := $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)

RTL_FILES := $(shell sed -e 's/\#.*//' $(FILE_LIST) 2>/dev/null)
FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) $(LEVEL_INPUTS) flow/session.tcl flow/parasitics.tcl $(SDC) $(TOOL_FILES)

export DESIGN_TOP := $(DESIGN)
export FLOW_LEVEL_SETTINGS := $(LEVEL_SETTINGS)
export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC)
export FLOW_NETLIST := $(BUILD)/synth.v

.PHONY: ci synth floorplan place cts route eco final gds picture pictures check-floorplan check-floorplan-bad signoff signoff-block idle-power \
	idle-power-cases check-power-sources grid-current grid-current-cases views check-views check-views-bad antenna-strict \
	antenna-strict-bad views-trial views-trial-bad bench-checks-bad signoff-home clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_NETLIST)
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts_repair.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Refresh a stage's input sum only when the content of its inputs changes
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

$(BUILD)/synth.sum: $(FILE_LIST) $(RTL_FILES) $(SDC) $(TOOL_FILES)

$(FLOW_NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	@echo "make: synthesis, log in $(BUILD)/logs/synth.log"
	@RTL_FILE_LIST=$(FILE_LIST) SYNTH_NETLIST=$@ SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=$(SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" \
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef CELL_LEF=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH_COMMAND) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@cat $(BUILD)/synth/unit_cells.rpt

# Each stage reads the database of the one before; a fourth argument gives another command
define stage_rule
$(BUILD)/$(1).sum: flow/$(1).tcl $(FLOW_COMMON) $(BUILD)/$(2).sum

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum | $(3)
	@mkdir -p $(BUILD)/logs
	@rm -f $$@
	@echo "make: $(1), log in $(BUILD)/logs/$(1).log"
	@start=$$$$(date +%s); \
	$(or $(4),$(PNR_COMMAND)) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	grep '^flow:' $(BUILD)/logs/$(1).log; echo "make: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@
endef

# A sub-make of the Release 1.1 checks (ECO_BUILD=1) reads the ECO's results and must never run the 1.0 stages on them
ifeq ($(ECO_BUILD),)
$(eval $(call stage_rule,floorplan,synth,$(FLOW_NETLIST)))
$(eval $(call stage_rule,macros,floorplan,$(BUILD)/floorplan.odb))
$(eval $(call stage_rule,pins,macros,$(BUILD)/macros.odb))
$(eval $(call stage_rule,pdn,pins,$(BUILD)/pins.odb))
$(eval $(call stage_rule,scan_swap,pdn,$(BUILD)/pdn.odb))
$(eval $(call stage_rule,global_place,scan_swap,$(BUILD)/scan_swap.odb))
$(eval $(call stage_rule,scan_stitch,global_place,$(BUILD)/global_place.odb))
$(eval $(call stage_rule,repair,scan_stitch,$(BUILD)/scan_stitch.odb))
$(eval $(call stage_rule,detail_place,repair,$(BUILD)/repair.odb))
$(eval $(call stage_rule,cts,detail_place,$(BUILD)/detail_place.odb,$(PNR_ROUTE_COMMAND)))
$(eval $(call stage_rule,cts_repair,cts,$(BUILD)/cts.odb,$(PNR_ROUTE_COMMAND)))
$(eval $(call stage_rule,global_route,cts_repair,$(BUILD)/cts_repair.odb,$(PNR_ROUTE_COMMAND)))
$(eval $(call stage_rule,detail_route,global_route,$(BUILD)/global_route.odb,$(PNR_ROUTE_COMMAND)))

# Fill and final database, then the extraction and timing on sign-off's libraries in a session of the open timer
# The router's own extraction and timer put endpoint slacks up to 0.076 ns above sign-off's on the same layout, and the
# open timer, which sign-off runs, gave its extraction and slacks exactly.
$(BUILD)/final.sum: flow/final.tcl flow/final_report.tcl $(FLOW_COMMON) $(BUILD)/eco.sum

$(BUILD)/final.odb: $(BUILD)/final.sum | $(BUILD)/eco.odb
	@mkdir -p $(BUILD)/logs
	@rm -f $@
	@echo "make: final, log in $(BUILD)/logs/final.log"
	@start=$$(date +%s); \
	$(PNR_COMMAND) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -30 $(BUILD)/logs/final.log; exit 1; }; \
	$(VIEW_COMMAND) flow/final_report.tcl > $(BUILD)/logs/final_report.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/final_report.log; rm -f $@; exit 1; }; \
	grep -h '^flow:' $(BUILD)/logs/final.log $(BUILD)/logs/final_report.log; \
	echo "make: final took $$(( $$(date +%s) - start )) s"
	@test -f $@

# The ECO stage's extractions (up to 1.7 GB a level), which no later step reads: the final stage extracts the layout
# again. They are removed once the stage has passed, unless KEEP_ECO_PARASITICS is set.
ECO_PARASITICS := $(foreach name,eco_basis eco_report eco,$(name).spef $(name)_fast.spef $(name)_slow.spef)

# Post-route ECO on extracted wires, then its timing in each mode, one session a mode. A level that repairs on
# sign-off's basis (eco_basis signoff in its settings) has the open timer extract the routed design first.
$(BUILD)/eco.sum: flow/eco.tcl flow/eco_extract.tcl flow/eco_report.tcl constraints/shift.sdc $(FLOW_COMMON) \
    $(BUILD)/detail_route.sum

$(BUILD)/eco.odb: $(BUILD)/eco.sum | $(BUILD)/detail_route.odb
	@mkdir -p $(BUILD)/logs
	@rm -f $@ $(BUILD)/eco_basis.spef
	@echo "make: eco, log in $(BUILD)/logs/eco.log"
	@start=$$(date +%s); \
	if [ -n "$(LEVEL_SETTINGS)" ] && grep -q '^set eco_basis signoff$$' $(LEVEL_SETTINGS) $(filter %.tcl,$(LEVEL_INPUTS)); then \
	    $(VIEW_COMMAND) flow/eco_extract.tcl > $(BUILD)/logs/eco_extract.log 2>&1 \
	        || { tail -30 $(BUILD)/logs/eco_extract.log; exit 1; }; \
	    grep -h '^flow:' $(BUILD)/logs/eco_extract.log; \
	fi; \
	$(PNR_ROUTE_COMMAND) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -30 $(BUILD)/logs/eco.log; exit 1; }; \
	for mode in func shift; do \
	    FLOW_MODE=$$mode $(VIEW_COMMAND) flow/eco_report.tcl > $(BUILD)/logs/eco_$$mode.log 2>&1 \
	        || { tail -30 $(BUILD)/logs/eco_$$mode.log; rm -f $@; exit 1; }; \
	done; \
	grep -h '^flow:' $(BUILD)/logs/eco.log $(BUILD)/logs/eco_func.log $(BUILD)/logs/eco_shift.log; \
	echo "make: eco took $$(( $$(date +%s) - start )) s"
	@test -f $@
	@if [ -z "$(KEEP_ECO_PARASITICS)" ]; then rm -f $(addprefix $(BUILD)/,$(ECO_PARASITICS)); fi

endif

$(BUILD)/detail_place.def $(BUILD)/final.def: $(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

$(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb
	@test -f $@

# Chain order for the scan flush test
ifeq ($(ECO_BUILD),)
$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb
	@test -f $@
else
$(BUILD)/scan_chains.txt $(BUILD)/final.odb $(BUILD)/detail_place.odb:
	@test -f $@ || { echo "make: $@ is missing; the ECO writes it"; exit 1; }
endif

# Routed layout merged with the kit's cell and SRAM layouts
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	@echo "make: GDS merge, log in $(BUILD)/logs/gds.log"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final.def --top $(DESIGN) \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    $(addprefix --gds ,$(KIT_GDS)) --output $@.new > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@mv $@.new $@ && tail -1 $(BUILD)/logs/gds.log

# Hand-off views of the routed block
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib .v .spef \
    _func.sdc _shift.sdc)

views: $(VIEW_FILES)

# One session a corner; the slow one also writes the abstract and the constraints
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.gds flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "make: $* views, log in $(BUILD)/logs/views_$*.log"
	@start=$$(date +%s); \
	FLOW_VIEW_CORNER=$* $(PNR_COMMAND) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/views_$*.log; exit 1; }; \
	grep '^flow:' $(BUILD)/logs/views_$*.log; echo "make: $* views took $$(( $$(date +%s) - start )) s"
	@test -s $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/$(DESIGN)_slow.lib
	@test -s $@

# Shift-mode models, one session a corner; the slow one also writes the shift constraints
$(VIEWS)/$(DESIGN)_shift_%.lib: $(BUILD)/final.gds flow/views.tcl constraints/shift.sdc $(FLOW_COMMON)
	@mkdir -p $(@D) $(BUILD)/logs
	@echo "make: $* shift views, log in $(BUILD)/logs/views_shift_$*.log"
	@FLOW_VIEW_CORNER=$* FLOW_VIEW_MODE=shift $(PNR_COMMAND) flow/views.tcl > $(BUILD)/logs/views_shift_$*.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/views_shift_$*.log; exit 1; }
	@grep '^flow:' $(BUILD)/logs/views_shift_$*.log
	@test -s $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_shift_slow.lib
	@test -s $@

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef: $(VIEWS)/$(DESIGN).%: $(BUILD)/final.%
	@mkdir -p $(@D)
	@cp $< $@.new && mv $@.new $@ && echo "make: copied $< to $@"

# Views against the routed design's outline and ports
check-views: $(VIEW_FILES) $(BUILD)/final.def scripts/check_views.py
	python3 scripts/check_views.py $(VIEWS) --def $(BUILD)/final.def --top $(DESIGN)

# The same check must fail on views with a pin left out of the abstract, the slow model copied as the fast one and a
# fast shift model without the arcs of scan_in[0]
VIEWS_BAD := build/views/bad

check-views-bad: $(VIEW_FILES) $(BUILD)/final.def scripts/check_views.py
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for view in .gds .v .spef _func.sdc _slow.lib _shift_slow.lib; do \
	    ln -s $(abspath $(VIEWS))/$(DESIGN)$$view $(VIEWS_BAD)/; done
	@awk '/^    pin\("scan_in\[0\]"\) \{$$/ { pin = 1 } pin && /^      timing\(\) \{$$/ { skip = 1 } !skip { print } \
	    skip && /^      \}$$/ { skip = 0 } pin && /^    \}$$/ { pin = 0 }' \
	    $(VIEWS)/$(DESIGN)_shift_fast.lib > $(VIEWS_BAD)/$(DESIGN)_shift_fast.lib
	@cp $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS_BAD)/$(DESIGN)_shift.sdc
	@cp $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS_BAD)/$(DESIGN)_fast.lib
	@sed -e '/^ *PIN dma_valid$$/,/^ *END dma_valid$$/d' $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	@if python3 scripts/check_views.py $(VIEWS_BAD) --def $(BUILD)/final.def --top $(DESIGN) \
	    > $(VIEWS_BAD)/check.log 2>&1; then \
	    cat $(VIEWS_BAD)/check.log; echo "make: the views check passed bad views"; exit 1; fi
	@grep 'FAIL' $(VIEWS_BAD)/check.log
	@grep -q 'FAIL.*abstract has no pin dma_valid' $(VIEWS_BAD)/check.log \
	    && grep -q 'FAIL.*same clk to dma_valid' $(VIEWS_BAD)/check.log \
	    && grep -q 'FAIL.*shift constraints give clk a period of 7.8125' $(VIEWS_BAD)/check.log \
	    && grep -q 'FAIL.*shift_fast.lib has no arc of scan_in\[0\]' $(VIEWS_BAD)/check.log \
	    || { echo "make: the views check missed a fault of the bad views"; exit 1; }
	@echo "make: the views check failed the bad views, as it must"

# Trial top on the views: the model against the routed netlist and SPEF, at each corner
TRIAL ?= build/views_trial
TRIAL_FILES := scripts/views_trial.py scripts/views_trial.tcl flow/settings.tcl flow/parasitics.tcl
# Largest difference in ns of a port's setup or hold slack between the model and the netlist. Half the 0.05 ns hold
# uncertainty of the constraints, so that a model error takes at most half of the only skew allowance between clk and
# aclk. Only table interpolation and the lumped load of each port's net inside the block should separate the two.
TRIAL_BOUND := 0.025
TRIAL_RUN = python3 scripts/views_trial.py --top $(DESIGN) --bound $(TRIAL_BOUND) --command "$(PNR_COMMAND)" \
    --timer "$(PNR_COMMAND)"

views-trial: $(VIEW_FILES) $(TRIAL_FILES)
	$(TRIAL_RUN) --out $(TRIAL)/good $(VIEW_FILES)

# The trial must fail on views with the corners swapped and the arcs of sweep_sync left out of the model given as fast
TRIAL_BAD_VIEWS := $(TRIAL)/bad_views
TRIAL_BAD_LOG := $(TRIAL)/bad.log

views-trial-bad: $(VIEW_FILES) $(TRIAL_FILES)
	@rm -rf $(TRIAL_BAD_VIEWS) $(TRIAL)/bad && mkdir -p $(TRIAL_BAD_VIEWS)
	@for view in $(abspath $(filter-out $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib,$(VIEW_FILES))); do \
	    ln -s $$view $(TRIAL_BAD_VIEWS)/; done
	@cp $(VIEWS)/$(DESIGN)_fast.lib $(TRIAL_BAD_VIEWS)/$(DESIGN)_slow.lib
	@awk '/^    pin\("sweep_sync"\) \{$$/ { pin = 1 } pin && /^      timing\(\) \{$$/ { skip = 1 } !skip { print } \
	    skip && /^      \}$$/ { skip = 0 } pin && /^    \}$$/ { pin = 0 }' \
	    $(VIEWS)/$(DESIGN)_slow.lib > $(TRIAL_BAD_VIEWS)/$(DESIGN)_fast.lib
	@if cmp -s $(VIEWS)/$(DESIGN)_slow.lib $(TRIAL_BAD_VIEWS)/$(DESIGN)_fast.lib; then \
	    echo "make: found no arc of sweep_sync to leave out of the slow model"; exit 1; fi
	@if $(TRIAL_RUN) --out $(TRIAL)/bad $(patsubst $(VIEWS)/%,$(TRIAL_BAD_VIEWS)/%,$(VIEW_FILES)) \
	    > $(TRIAL_BAD_LOG) 2>&1; then \
	    cat $(TRIAL_BAD_LOG); echo "make: the views trial passed bad views"; exit 1; fi
	@grep 'FAIL' $(TRIAL_BAD_LOG)
	@grep -q 'FAIL  func fast model sweep_sync setup untimed' $(TRIAL_BAD_LOG) \
	    && grep -q 'FAIL  func fast model is for 1.08 V 125 C' $(TRIAL_BAD_LOG) \
	    && grep -q 'FAIL  func slow dma_valid setup: .* over the bound' $(TRIAL_BAD_LOG) \
	    || { echo "make: the views trial missed a fault of the bad views"; exit 1; }
	@echo "make: the views trial failed the bad views, as it must"

# The fold order checker of the bench must fail a copy of the window unit that marks fold 300 of engine A as real
BENCH_BAD := build/bench_checks_bad

bench-checks-bad:
	@rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	@sed -e "s/fold_real_a <= sum_real;/fold_real_a <= sum_real | (sum_index == 20'd300);/" rtl/window/window_unit.v \
	    > $(BENCH_BAD)/window_unit.v
	@if cmp -s rtl/window/window_unit.v $(BENCH_BAD)/window_unit.v; then \
	    echo "make: found no fold flag to change in the window unit"; exit 1; fi
	@sed -e 's#^rtl/window/window_unit.v#$(BENCH_BAD)/window_unit.v#' rtl/files.f > $(BENCH_BAD)/files.f
	@echo "make: bench with a bad fold order, log in $(BENCH_BAD)/bench.log"
	@if BENCH_BUILD=$(BENCH_BAD)/bench RTL_FILES=$(BENCH_BAD)/files.f bash tests/run_bench.sh > $(BENCH_BAD)/bench.log 2>&1; \
	    then tail -5 $(BENCH_BAD)/bench.log; echo "make: the bench passed a bad fold order"; exit 1; fi
	@grep -m 1 'engine A fold 300 of frame .* is real after fold 299, which is not real' $(BENCH_BAD)/bench.log \
	    || { tail -5 $(BENCH_BAD)/bench.log; echo "make: the bench failed the bad fold order for another reason"; exit 1; }
	@echo "make: the fold order checker failed the bad fold order, as it must"

# Antenna check of the merged layout that counts a diode only from the layer where it joins the net
antenna-strict: $(BUILD)/final.gds scripts/antenna_strict.py
	python3 scripts/antenna_strict.py --gds $(BUILD)/final.gds --top $(DESIGN) --out $(BUILD)/antenna_strict

# The same check must pass the good case layout and fail both bad ones, the diode joined through Metal3 among them
ANTENNA_CASES := build/antenna_check/cases

antenna-strict-bad: scripts/antenna_strict.py tests/gen_antenna_case.py
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	@$(PYTHON_EXE) tests/gen_antenna_case.py --output $(ANTENNA_CASES)/cases.gds
	@python3 scripts/antenna_strict.py --gds $(ANTENNA_CASES)/cases.gds --top antenna_good --out $(ANTENNA_CASES)/good \
	    --timeout 600 > $(ANTENNA_CASES)/good.log 2>&1 || { grep '^antenna strict:' $(ANTENNA_CASES)/good.log; \
	    echo "make: the strict antenna check failed the good layout"; exit 1; }
	@tail -1 $(ANTENNA_CASES)/good.log
	@for top in diode_metal3 antenna_bad; do \
	    echo "make: strict antenna check on $$top"; \
	    if python3 scripts/antenna_strict.py --gds $(ANTENNA_CASES)/cases.gds --top $$top --out $(ANTENNA_CASES)/$$top \
	        --timeout 600 > $(ANTENNA_CASES)/$$top.log 2>&1; then \
	        tail -1 $(ANTENNA_CASES)/$$top.log; echo "make: the strict antenna check passed the bad layout $$top"; exit 1; fi; \
	    grep -E '^antenna strict: Ant\.[a-z]_?[A-Za-z0-9]* +[1-9][0-9]* FAIL$$' $(ANTENNA_CASES)/$$top.log \
	        || { tail -3 $(ANTENNA_CASES)/$$top.log; echo "make: the strict antenna check failed $$top on no antenna rule"; exit 1; }; \
	done
	@echo "make: the strict antenna check failed the bad layouts, as it must"

# Layout pictures of the placed and the routed design
picture: $(BUILD)/$(DESIGN).png
pictures: $(BUILD)/$(DESIGN).png $(BUILD)/$(DESIGN)_routed.png

$(BUILD)/$(DESIGN).png: $(BUILD)/detail_place.def scripts/picture.tcl
	@FLOW_DEF=$(BUILD)/detail_place.def FLOW_PICTURE=$@ $(VIEW_IMAGE_COMMAND) scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@test -s $@ && echo "make: picture in $@"

$(BUILD)/$(DESIGN)_routed.png: $(BUILD)/final.def scripts/picture.tcl
	@FLOW_DEF=$(BUILD)/final.def FLOW_PICTURE=$@ FLOW_ROUTED=1 $(VIEW_IMAGE_COMMAND) scripts/picture.tcl \
	    > $(BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }
	@test -s $@ && echo "make: picture in $@"

# Floorplan and scan rules on the placed design
check-floorplan: $(BUILD)/detail_place.def
	FLOW_DEF=$(BUILD)/detail_place.def $(VIEW_COMMAND) scripts/check_floorplan.tcl

# The same check must fail on a layout that breaks the rules
check-floorplan-bad: $(BUILD)/detail_place.def
	FLOW_DEF=$(BUILD)/detail_place.def FLOW_BAD_DEF=$(BUILD)/bad_floorplan.def \
	    $(VIEW_COMMAND) scripts/bad_floorplan.tcl
	@if FLOW_DEF=$(BUILD)/bad_floorplan.def $(VIEW_COMMAND) scripts/check_floorplan.tcl; then \
	    echo "make: the floorplan check passed a bad layout"; exit 1; \
	else echo "make: the floorplan check failed the bad layout, as it must"; fi

# Supply feed points at the SoC's strap crossings: the committed list must match the routed layout
POWER_SOURCES ?= signoff/power_sources.toml
check-power-sources: $(BUILD)/final.def
	python3 scripts/strap_crossings.py $(BUILD)/final.def $(BUILD)/power_sources.toml
	@if cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES); then echo "make: feed points match the layout"; \
	else echo "make: $(POWER_SOURCES) differs from the layout, run scripts/strap_crossings.py"; exit 1; fi

# Current density of the supply grid, from the segment currents of a sign-off IR run
IR_RUN ?= build/signoff/record/ir

grid-current:
	python3 scripts/grid_current.py $(IR_RUN) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

grid-current-cases:
	bash tests/grid_current_cases.sh

# Idle-power ratio: the sign-off power check on the idle and the sustained run of the final layout. The sustained
# figure comes from its own power-only run unless SUSTAINED_REPORT names a whole run's report.
POWER_IDLE ?= build/signoff/power_idle
POWER_SUSTAINED ?= build/signoff/power_sustained
SUSTAINED_REPORT ?= $(POWER_SUSTAINED)/report.json
# Files that both runs must have read alike; empty takes the 1.0 layout's
IDLE_INPUTS ?=

SIGNOFF_CONFIG ?= signoff/chios_ofdr.toml

idle-power: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only power -D workload=idle -D from=idle_start_ns -D to=idle_end_ns \
	    --out $(POWER_IDLE) > $(BUILD)/logs/power_idle.log 2>&1 || { tail -20 $(BUILD)/logs/power_idle.log; exit 1; }
	@if [ "$(SUSTAINED_REPORT)" = "$(POWER_SUSTAINED)/report.json" ]; then \
	    signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_SUSTAINED) \
	    > $(BUILD)/logs/power_sustained.log 2>&1 || { tail -20 $(BUILD)/logs/power_sustained.log; exit 1; }; fi
	python3 scripts/idle_power.py $(POWER_IDLE)/report.json $(SUSTAINED_REPORT) $(IDLE_INPUTS)

# Whole sign-off of the routed block, then the project's measures that rest on its results
SIGNOFF_RUN ?= build/signoff/chios_ofdr
# --record or --release, for a run that writes runs/signoff.csv or applies the release bars
SIGNOFF_FLAGS ?=

# The layout extractor of the LVS check crashes when HOME is unset; an empty folder serves
signoff-home:
	@if [ -z "$${HOME+set}" ]; then echo "make: set HOME before the sign-off, whose LVS extractor crashes without it"; exit 1; fi

# Every level: the block, its Release 1.1 ECO, the single-engine derivative and Release 1.3, one whole run at a time
signoff: signoff-block frame-skip-signoff single-signoff release-1-3-signoff release-1-4-signoff release-1-4-1-signoff

signoff-block: signoff-home $(BUILD)/final.gds
	@echo "make: whole sign-off, log in $(BUILD)/logs/signoff.log"
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN) > $(BUILD)/logs/signoff.log 2>&1; status=$$?; \
	    grep -v '^ *note:' $(BUILD)/logs/signoff.log; exit $$status
	$(MAKE) --no-print-directory idle-power SUSTAINED_REPORT=$(SIGNOFF_RUN)/report.json
	$(MAKE) --no-print-directory grid-current IR_RUN=$(SIGNOFF_RUN)/ir

# The ratio script must pass a good pair and fail every bad report
idle-power-cases:
	bash tests/idle_power_cases.sh

# Release 1.1, frame skip: a functional ECO on the Release 1.0 final database
#
# make applies the patches of eco/ to a copy of the sources in $(FS)/src, synthesizes the copy, finds the register
# inputs that the change alters by an equivalence job between the two synthesized netlists, writes the patch for the
# layout session, and runs the ECO stage on the 1.0 final database, which the 1.0 flow above builds unchanged.
FS := build/frame_skip
FS_SRC := $(FS)/src
FS_PATCHES := eco/frame_skip_rtl.patch eco/frame_skip_model.patch eco/frame_skip_bench.patch
FS_COPIED := rtl tb model tests/cases tests/units tests/gen_cases.py tests/run_bench.sh design.json
FS_COPIED_FILES := $(shell find $(FS_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
FS_MAKE = $(MAKE) --no-print-directory BUILD=$(FS) FILE_LIST=$(FS)/files.f CHECKS=$(FS)/checks ECO_BUILD=1 \
    SIGNOFF_CONFIG=signoff/chios_ofdr_eco.toml SIGNOFF_RUN=$(FS_SIGNOFF_RUN) POWER_IDLE=build/signoff/eco_power_idle \
    POWER_SUSTAINED=build/signoff/eco_power_sustained \
    IDLE_INPUTS="$(FS)/final.def constraints/func.sdc $(FS_SRC)/tb/tb_chios_ofdr.sv"
FS_SIGNOFF_RUN = build/signoff/chios_ofdr_eco
FS_LIBS = $(addprefix --lib ,$(SLOW_LIBS))
FS_SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
FS_CHAIN_CLOCKS = clk clk clk clk clk clk clk aclk

.PHONY: frame-skip-source frame-skip-synth frame-skip-bench frame-skip-units frame-skip-diff frame-skip frame-skip-gate \
    frame-skip-bad frame-skip-checks frame-skip-signoff frame-skip-views frame-skip-views-trial

ifeq ($(ECO_BUILD),)
$(FS)/src.sum: $(FS_PATCHES) $(FS_COPIED_FILES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the frame skip copy changed"; fi

# The patched copy, its case data from its own model, and its file list and design description from the root
$(FS)/files.f: $(FS)/src.sum
	@rm -rf $(FS_SRC) && mkdir -p $(FS_SRC) $(FS)/logs
	@mkdir -p $(FS_SRC)/tests && cp -a rtl tb model design.json $(FS_SRC)/ && cp -a tests/cases tests/units tests/gen_cases.py tests/run_bench.sh $(FS_SRC)/tests/
	@find $(FS_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(FS_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(FS_SRC) < $$patch || { echo "make: $$patch does not apply"; exit 1; }; \
	done
	@cd $(FS_SRC) && python3 tests/gen_cases.py > ../logs/cases.log 2>&1 || { tail -20 ../logs/cases.log; exit 1; }
	@grep -c 'written' $(FS)/logs/cases.log | sed 's/^/make: frame skip cases written: /'
	@python3 scripts/eco_design.py $(FS_SRC) $(FS)/design.json $(FS)/files.f
	@echo "make: patched copy in $(FS_SRC)"

frame-skip-source: $(FS)/files.f

frame-skip-synth: $(FS)/files.f
	@$(MAKE) --no-print-directory synth BUILD=$(FS) FILE_LIST=$(FS)/files.f ECO_BUILD=1

# The 12 bench runs and the unit benches on the patched RTL, from the copy's root
frame-skip-bench: $(FS)/files.f
	cd $(FS_SRC) && BENCH_BUILD=../bench bash tests/run_bench.sh

frame-skip-units: $(FS)/files.f
	@cd $(FS_SRC) && failed=0; for unit in tests/units/*/run.sh; do \
	    echo "make: unit $$unit of the patched copy"; sh $$unit > ../logs/unit_$$(basename $$(dirname $$unit)).log 2>&1 \
	    && grep -i -E "pass|fail" ../logs/unit_$$(basename $$(dirname $$unit)).log | tail -1 || { tail -5 ../logs/unit_$$(basename $$(dirname $$unit)).log; failed=1; }; \
	done; rm -rf build; test $$failed -eq 0

# Register inputs that the change alters: the new registers cut to inputs of both synthesized netlists, then compared
$(FS)/diff/changed.txt: $(FS)/synth.v $(FLOW_NETLIST) scripts/eco_diff.py scripts/eco_netlist.py scripts/remove_ports.py
	@rm -rf $(FS)/diff && mkdir -p $(FS)/diff/in
	@python3 scripts/remove_ports.py $(FLOW_NETLIST) $(FS)/diff/old.v --top $(DESIGN) --port scan_out
	@python3 scripts/remove_ports.py $(FS)/synth.v $(FS)/diff/new.v --top $(DESIGN) --port scan_out
	@python3 scripts/eco_diff.py cut --old $(FS)/diff/old.v --new $(FS)/diff/new.v --out-old $(FS)/diff/in/netlist.v \
	    --out-new $(FS)/diff/in/synthesized.v --registers $(FS)/diff/new_registers.txt $(FS_LIBS)
	@$(MAKE) --no-print-directory eco-diff-run EQ_DIFF=$(FS)/diff
	@test -s $@

$(FS)/synth.v: $(FS)/files.f
	@$(MAKE) --no-print-directory synth BUILD=$(FS) FILE_LIST=$(FS)/files.f ECO_BUILD=1

frame-skip-diff: $(FS)/diff/changed.txt

# The patch for the layout session, against the 1.0 final netlist, places and scan chains
$(FS)/eco/patch.tcl: $(FS)/diff/changed.txt $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/scan_chains.txt scripts/eco_diff.py
	@mkdir -p $(@D)
	python3 scripts/eco_diff.py patch --new $(FS)/synth.v --db $(BUILD)/final.v --def $(BUILD)/final.def \
	    --chains $(BUILD)/scan_chains.txt --chains-out $(FS)/eco/scan_chains.txt --changed $(FS)/diff/changed.txt \
	    --registers $(FS)/diff/new_registers.txt $(FS_LIBS) --scan-twins $(FS_SCAN_TWINS) \
	    --chain-clocks $(FS_CHAIN_CLOCKS) --synchronizers u_core_reset_sync u_axi_reset_sync \
	    --out $@.new --summary $(FS)/eco/patch.json
	@mv $@.new $@

# The ECO stage on the 1.0 final database, then its timing in each mode, one session a mode
ECO_FS_INPUTS := flow/eco_frame_skip.tcl flow/eco_frame_skip_report.tcl constraints/shift.sdc $(FLOW_COMMON)

$(FS)/final.odb: $(FS)/eco/patch.tcl $(BUILD)/final.odb $(ECO_FS_INPUTS)
	@mkdir -p $(FS)/logs $(FS)/reports
	@rm -f $@
	@echo "make: frame skip ECO, log in $(FS)/logs/eco_frame_skip.log"
	@start=$$(date +%s); \
	FLOW_BUILD=$(FS) ECO_START_DB=$(BUILD)/final.odb ECO_PATCH=$(FS)/eco/patch.tcl $(PNR_ROUTE_COMMAND) \
	    flow/eco_frame_skip.tcl > $(FS)/logs/eco_frame_skip.log 2>&1 || { tail -30 $(FS)/logs/eco_frame_skip.log; rm -f $@; exit 1; }; \
	for mode in func shift; do \
	    FLOW_BUILD=$(FS) FLOW_MODE=$$mode $(VIEW_COMMAND) flow/eco_frame_skip_report.tcl > $(FS)/logs/eco_$$mode.log 2>&1 \
	        || { tail -30 $(FS)/logs/eco_$$mode.log; rm -f $@; exit 1; }; \
	done; \
	grep -h '^flow:' $(FS)/logs/eco_frame_skip.log $(FS)/logs/eco_func.log $(FS)/logs/eco_shift.log; \
	echo "make: frame skip ECO took $$(( $$(date +%s) - start )) s"
	@cp $(FS)/eco/scan_chains.txt $(FS)/scan_chains.txt
	@test -f $@

$(FS)/final.def $(FS)/final.v $(FS)/final.spef: $(FS)/final.odb
	@test -f $@

$(FS)/final.gds: $(FS)/final.def scripts/gds_merge.py
	@$(MAKE) --no-print-directory BUILD=$(FS) ECO_BUILD=1 $@

frame-skip: $(FS)/final.gds

# The ECO's gate: its report, and the layout checks that the 1.0 flow gate makes
frame-skip-gate: $(FS)/final.odb
	python3 tests/eco_gate.py $(FS)

# The stage must stop on a patch that moves a start cell
FS_BAD := $(FS)/bad
frame-skip-bad: $(FS)/eco/patch.tcl $(BUILD)/final.odb $(ECO_FS_INPUTS)
	@rm -rf $(FS_BAD) && mkdir -p $(FS_BAD)/reports
	@cp $(FS)/eco/patch.tcl $(FS_BAD)/patch.tcl
	@printf '%s\n' '# deliberate test fault: a start cell moves by 4.8 um' \
	    'set bad [find_inst {u_axi.cfg_frame_limit\[0\]$$_DFFE_PP0P_}]' \
	    '$$bad setLocation [expr {[lindex [$$bad getLocation] 0] + 4800}] [lindex [$$bad getLocation] 1]' \
	    >> $(FS_BAD)/patch.tcl
	@if FLOW_BUILD=$(FS_BAD) ECO_START_DB=$(BUILD)/final.odb ECO_PATCH=$(FS_BAD)/patch.tcl $(PNR_ROUTE_COMMAND) \
	    flow/eco_frame_skip.tcl > $(FS_BAD)/eco.log 2>&1; then \
	    echo "make: the frame skip ECO ran through with a moved start cell"; exit 1; fi
	@grep -m 1 'flow: eco_frame_skip moved 1 start cells at placement' $(FS_BAD)/eco.log \
	    || { tail -5 $(FS_BAD)/eco.log; echo "make: the frame skip ECO stopped for another reason"; exit 1; }
	@echo "make: the frame skip ECO stopped on the moved start cell, as it must"

# The project's own checks on the ECO's layout, against the patched copy
frame-skip-checks: $(FS)/final.gds
	@failed=0; \
	$(FS_MAKE) equivalence || failed=1; \
	$(FS_MAKE) reset-check || failed=1; \
	$(FS_MAKE) scan-flush || failed=1; \
	$(FS_MAKE) clock-report || failed=1; \
	test $$failed -eq 0

# Whole sign-off of the ECO, then the idle-power ratio and the grid current from its run
frame-skip-signoff: signoff-home $(FS)/final.gds
	@echo "make: whole sign-off of the frame skip ECO, log in $(FS)/logs/signoff.log"
	@signoff run signoff/chios_ofdr_eco.toml $(SIGNOFF_FLAGS) --out $(FS_SIGNOFF_RUN) > $(FS)/logs/signoff.log 2>&1; \
	    status=$$?; grep -v '^ *note:' $(FS)/logs/signoff.log; exit $$status
	$(FS_MAKE) idle-power SUSTAINED_REPORT=$(FS_SIGNOFF_RUN)/report.json
	$(FS_MAKE) grid-current IR_RUN=$(FS_SIGNOFF_RUN)/ir

# Release 1.1 hand-off views from the ECO's database, their check and the trial top
frame-skip-views: $(FS)/final.gds
	$(FS_MAKE) views check-views

frame-skip-views-trial: $(FS)/final.gds
	$(FS_MAKE) views-trial TRIAL=build/views_trial_eco
endif

# Single-engine derivative: the Release 1.1 copy with a derived top that defaults to one engine, its own bench, and
# its own synthesis, floorplan and layout by the block's stage scripts under the level's settings
SG := build/single
SG_SRC := $(SG)/src
SG_BUILD := build/chios_ofdr_single
SG_SETTINGS := flow/single.tcl
SG_SIGNOFF_RUN = build/signoff/chios_ofdr_single
SG_MAKE = $(MAKE) --no-print-directory DESIGN=chios_ofdr_single BUILD=$(SG_BUILD) FILE_LIST=$(SG)/files.f \
    LEVEL_SETTINGS=$(SG_SETTINGS) CHECKS=$(SG_BUILD)/checks SIGNOFF_CONFIG=signoff/chios_ofdr_single.toml \
    SIGNOFF_RUN=$(SG_SIGNOFF_RUN) POWER_IDLE=build/signoff/single_power_idle \
    POWER_SUSTAINED=build/signoff/single_power_sustained POWER_SOURCES=signoff/power_sources_single.toml \
    IDLE_INPUTS="$(SG_BUILD)/final.def constraints/func.sdc $(SG_SRC)/tb/tb_chios_ofdr_single.sv"

.PHONY: single-source single-synth single-floorplan single-place single-cts single-route single-final single
.PHONY: single-bench-source single-bench

ifeq ($(ECO_BUILD),)
$(SG)/src.sum: $(FS_PATCHES) $(FS_COPIED_FILES) scripts/single_top.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the single-engine RTL changed"; fi

# The Release 1.1 RTL with the derived top, and its file list from the root
$(SG)/files.f: $(SG)/src.sum
	@rm -rf $(SG_SRC) && mkdir -p $(SG_SRC)/tests $(SG)/logs
	@cp -a rtl tb model design.json $(SG_SRC)/ && cp -a tests/cases tests/units tests/gen_cases.py tests/run_bench.sh $(SG_SRC)/tests/
	@find $(SG_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(FS_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(SG_SRC) < $$patch || { echo "make: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/single_top.py $(SG_SRC)
	@sed -e 's/#.*//' -e '/^ *$$/d' -e 's#^#$(SG_SRC)/#' $(SG_SRC)/rtl/files.f > $@.new && mv $@.new $@
	@echo "make: single-engine RTL in $(SG_SRC), file list $@"

single-source: $(SG)/files.f

single-synth: $(SG)/files.f
	@$(SG_MAKE) synth

single-floorplan single-place single-cts single-route single-final: single-%: $(SG)/files.f
	@$(SG_MAKE) $*

single: $(SG)/files.f
	@$(SG_MAKE) gds

# The derivative's bench in the copy: single/bench.patch turns a copy of each bench file named below into the file
# with _single in its name, the derivative's design description takes the place of the block's, and the model with
# one engine writes the case data
SG_BENCH_FILES := tb/tb_chios_ofdr.sv tb/dma_sink.sv tb/fold_order_checks.sv tests/gen_cases.py tests/run_bench.sh
SG_BENCH_INPUTS := single/design.json single/bench.patch scripts/eco_design.py

$(SG)/bench.sum: $(SG_BENCH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the single-engine bench changed"; fi

# The derivative's design description and file list from the root, apart from the file list of its synthesis
$(SG)/design.json: $(SG)/files.f $(SG)/bench.sum
	@cd $(SG_SRC) && for file in $(SG_BENCH_FILES); do cp $$file $${file%.*}_single.$${file##*.}; done
	@patch -p1 -s --no-backup-if-mismatch -d $(SG_SRC) < single/bench.patch \
	    || { echo "make: single/bench.patch does not apply"; exit 1; }
	@cp single/design.json $(SG_SRC)/design.json
	@python3 -c 'import json, sys; listed = [line.split("#")[0].strip() for line in open(sys.argv[2])]; \
	    sys.exit(json.load(open(sys.argv[1]))["files"] != [name for name in listed if name])' \
	    single/design.json $(SG_SRC)/rtl/files.f || { echo "make: single/design.json differs from the copy's rtl/files.f"; exit 1; }
	@cd $(SG_SRC) && python3 tests/gen_cases_single.py > ../logs/cases_single.log 2>&1 \
	    || { tail -20 ../logs/cases_single.log; exit 1; }
	@grep -c 'written' $(SG)/logs/cases_single.log | sed 's/^/make: single-engine cases written: /'
	@python3 scripts/eco_design.py $(SG_SRC) $@ $(SG)/bench_files.f

single-bench-source: $(SG)/design.json

# The derivative's bench runs on its RTL, from the copy's root
single-bench: $(SG)/design.json
	cd $(SG_SRC) && BENCH_BUILD=../bench bash tests/run_bench_single.sh

# The derivative's unit benches (engine A's result control alone) on its RTL, from the root
.PHONY: single-units single-units-bad
SG_UNITS := build/single_units

single-units: $(SG)/files.f
	@mkdir -p $(SG_UNITS)/logs; failed=0; for unit in single/units/*/run.sh; do \
	    name=$$(basename $$(dirname $$unit)); log=$(SG_UNITS)/logs/unit_$$name.log; \
	    echo "make: unit $$name of the single-engine derivative"; \
	    SOURCE_DIR=$(SG_SRC) BUILD_DIR=$(SG_UNITS) sh $$unit > $$log 2>&1 \
	    && grep -i -E "pass|fail" $$log | tail -1 || { tail -5 $$log; failed=1; }; \
	done; test $$failed -eq 0

# The unit bench and the readout pace checks must fail their bad inputs, each in a patched copy of the derived sources
single-units-bad: $(SG)/design.json
	@bash single/units/bad_inputs.sh $(SG_SRC) build/single_units_bad
endif

# The derivative's layout checks, the project's own checks and its sign-off, by the block's rules under its settings
.PHONY: single-gate single-floorplan-rules single-early single-equivalence single-checks single-power-sources \
    single-picture single-signoff single-idle-power single-grid-current

single-gate: $(SG)/files.f
	@$(SG_MAKE) final
	python3 tests/flow_gate.py $(SG_BUILD) chios_ofdr_single

single-floorplan-rules: $(SG)/files.f
	@$(SG_MAKE) check-floorplan check-floorplan-bad

single-early: $(SG)/files.f $(SG)/design.json
	@$(SG_MAKE) place
	@mkdir -p $(SG_BUILD)/logs
	@signoff run signoff/chios_ofdr_single.toml -j $(THREADS) --early $(SG_BUILD)/detail_place.def \
	    --out build/signoff/single_early > $(SG_BUILD)/logs/signoff_early.log 2>&1; status=$$?; \
	    tail -n 12 $(SG_BUILD)/logs/signoff_early.log; test $$status -eq 0 \
	    && tail -n 1 $(SG_BUILD)/logs/signoff_early.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

single-equivalence: $(SG)/files.f
	@$(SG_MAKE) equivalence

single-checks: $(SG)/files.f
	@failed=0; \
	$(SG_MAKE) equivalence || failed=1; \
	$(SG_MAKE) reset-check || failed=1; \
	$(SG_MAKE) scan-flush || failed=1; \
	$(SG_MAKE) clock-report || failed=1; \
	test $$failed -eq 0

single-power-sources: $(SG)/files.f
	@$(SG_MAKE) check-power-sources

single-picture: $(SG)/files.f
	@$(SG_MAKE) pictures

# Whole sign-off of the derivative, then the idle-power ratio and the grid current from its run
single-signoff: signoff-home $(SG)/files.f $(SG)/design.json
	@$(SG_MAKE) gds
	@echo "make: whole sign-off of the single-engine derivative, log in $(SG_BUILD)/logs/signoff.log"
	@signoff run signoff/chios_ofdr_single.toml $(SIGNOFF_FLAGS) --out $(SG_SIGNOFF_RUN) \
	    > $(SG_BUILD)/logs/signoff.log 2>&1; status=$$?; grep -v '^ *note:' $(SG_BUILD)/logs/signoff.log; exit $$status
	$(MAKE) --no-print-directory single-idle-power single-grid-current

# The idle-power ratio and the grid current from the derivative's last whole run
single-idle-power: $(SG)/files.f
	$(SG_MAKE) idle-power SUSTAINED_REPORT=$(SG_SIGNOFF_RUN)/report.json

single-grid-current: $(SG)/files.f
	$(SG_MAKE) grid-current IR_RUN=$(SG_SIGNOFF_RUN)/ir

# The derivative's hand-off views with their check and trial, and the strict antenna check. The bad views and the
# antenna cases go under the derivative's build, clear of the block's.
.PHONY: single-views single-views-trial single-antenna-strict

single-views: $(SG)/files.f
	$(SG_MAKE) views check-views check-views-bad VIEWS_BAD=$(SG_BUILD)/views/bad

single-views-trial: $(SG)/files.f
	$(SG_MAKE) views-trial views-trial-bad TRIAL=build/views_trial_single

single-antenna-strict: $(SG)/files.f
	$(SG_MAKE) antenna-strict antenna-strict-bad ANTENNA_CASES=$(SG_BUILD)/antenna_strict/cases

# Release 1.3, power recovery: the Release 1.1 copy with the feedback lines of FFT stages 4 to 7 and the beat delay
# kept in place behind a clock gate per word, built from synthesis by the block's stage scripts under the level's
# settings, with the block's floorplan, outline and pins
R13 := build/release_1_3
R13_SRC := $(R13)/src
R13_BUILD := build/chios_ofdr_1_3
R13_SETTINGS := flow/release_1_3.tcl
R13_SIGNOFF_RUN = build/signoff/chios_ofdr_1_3
R13_UNITS := build/release_1_3_units
R13_SOURCES := release_1_3/rtl.patch $(shell find release_1_3/rtl -type f 2>/dev/null | sort)
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) FILE_LIST=$(R13)/files.f LEVEL_SETTINGS=$(R13_SETTINGS) \
    LEVEL_INPUTS=release_1_3/pins_1_1.txt \
    CHECKS=$(R13_BUILD)/checks SIGNOFF_CONFIG=signoff/chios_ofdr_1_3.toml SIGNOFF_RUN=$(R13_SIGNOFF_RUN) \
    POWER_IDLE=build/signoff/r13_power_idle POWER_SUSTAINED=build/signoff/r13_power_sustained \
    IDLE_INPUTS="$(R13_BUILD)/final.def constraints/func.sdc $(R13_SRC)/tb/tb_chios_ofdr.sv"

.PHONY: release-1-3-source release-1-3-synth release-1-3-floorplan release-1-3-place release-1-3-cts release-1-3-route \
    release-1-3-final release-1-3 release-1-3-bench release-1-3-units release-1-3-units-bad release-1-3-gate \
    release-1-3-checks release-1-3-signoff release-1-3-views release-1-3-views-trial release-1-3-pins \
    release-1-3-pins-bad release-1-3-picture release-1-3-floorplan-rules release-1-3-antenna-strict

ifeq ($(ECO_BUILD),)
$(R13)/src.sum: $(FS_PATCHES) $(FS_COPIED_FILES) $(R13_SOURCES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "make: inputs of the Release 1.3 copy changed"; fi

# The frame skip copy as the ECO makes it, then the plumbing patch and the new units over it
$(R13)/files.f: $(R13)/src.sum
	@rm -rf $(R13_SRC) && mkdir -p $(R13_SRC) $(R13)/logs
	@mkdir -p $(R13_SRC)/tests && cp -a rtl tb model design.json $(R13_SRC)/ && cp -a tests/cases tests/units tests/gen_cases.py tests/run_bench.sh $(R13_SRC)/tests/
	@find $(R13_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(FS_PATCHES) release_1_3/rtl.patch; do \
	    patch -p1 -s --no-backup-if-mismatch -d $(R13_SRC) < $$patch || { echo "make: $$patch does not apply"; exit 1; }; \
	done
	@cd release_1_3/rtl && for file in $$(find . -type f | sort); do \
	    if [ -f ../../rtl/$$file ] && ! cmp -s ../../rtl/$$file ../../$(R13_SRC)/rtl/$$file; then \
	        echo "make: a patch of the copy changed rtl/$$file, which release_1_3/rtl replaces"; exit 1; fi; \
	done
	@cp -a release_1_3/rtl/. $(R13_SRC)/rtl/
	@cd $(R13_SRC) && python3 tests/gen_cases.py > ../logs/cases.log 2>&1 || { tail -20 ../logs/cases.log; exit 1; }
	@grep -c 'written' $(R13)/logs/cases.log | sed 's/^/make: Release 1.3 cases written: /'
	@python3 scripts/eco_design.py $(R13_SRC) $(R13)/design.json $(R13)/files.f
	@echo "make: Release 1.3 copy in $(R13_SRC)"

release-1-3-source: $(R13)/files.f

release-1-3-synth: $(R13)/files.f
	@$(R13_MAKE) synth

release-1-3-floorplan release-1-3-place release-1-3-cts release-1-3-route release-1-3-final: release-1-3-%: $(R13)/files.f
	@$(R13_MAKE) $*

release-1-3: $(R13)/files.f
	@$(R13_MAKE) gds

# The Release 1.1 bench on the copy, from the copy's root
release-1-3-bench: $(R13)/files.f
	cd $(R13_SRC) && BENCH_BUILD=../bench bash tests/run_bench.sh

# The changed units against their Release 1.1 versions, cycle by cycle, and the planted faults that they must fail
release-1-3-units:
	@mkdir -p $(R13_UNITS)/logs; failed=0; for unit in release_1_3/units/*/run.sh; do \
	    name=$$(basename $$(dirname $$unit)); log=$(R13_UNITS)/logs/unit_$$name.log; \
	    echo "make: Release 1.3 unit $$name"; \
	    sh $$unit > $$log 2>&1 && grep -E "^$$name: (PASS|FAIL)" $$log | tail -1 || { tail -5 $$log; failed=1; }; \
	done; test $$failed -eq 0

release-1-3-units-bad:
	@bash release_1_3/units/bad_inputs.sh
endif

# The level's layout gate, checks and pictures by the block's rules under its settings
release-1-3-gate: $(R13)/files.f
	@$(R13_MAKE) final
	python3 tests/flow_gate.py $(R13_BUILD) chios_ofdr

release-1-3-floorplan-rules: $(R13)/files.f
	@$(R13_MAKE) check-floorplan check-floorplan-bad

release-1-3-checks: $(R13)/files.f
	@failed=0; \
	$(R13_MAKE) equivalence || failed=1; \
	$(R13_MAKE) reset-check || failed=1; \
	$(R13_MAKE) scan-flush || failed=1; \
	$(R13_MAKE) clock-report || failed=1; \
	test $$failed -eq 0

release-1-3-picture: $(R13)/files.f
	@$(R13_MAKE) pictures

release-1-3-antenna-strict: $(R13)/files.f
	$(R13_MAKE) antenna-strict

# Whole sign-off of Release 1.3, then the idle-power ratio and the grid current from its run
release-1-3-signoff: signoff-home $(R13)/files.f
	@$(R13_MAKE) gds
	@echo "make: whole sign-off of Release 1.3, log in $(R13_BUILD)/logs/signoff.log"
	@signoff run signoff/chios_ofdr_1_3.toml $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF_RUN) \
	    > $(R13_BUILD)/logs/signoff.log 2>&1; status=$$?; grep -v '^ *note:' $(R13_BUILD)/logs/signoff.log; exit $$status
	$(R13_MAKE) idle-power SUSTAINED_REPORT=$(R13_SIGNOFF_RUN)/report.json
	$(R13_MAKE) grid-current IR_RUN=$(R13_SIGNOFF_RUN)/ir

# Hand-off views with their check and trial
release-1-3-views: $(R13)/files.f
	$(R13_MAKE) views check-views check-views-bad VIEWS_BAD=$(R13_BUILD)/views/bad

release-1-3-views-trial: $(R13)/files.f
	$(R13_MAKE) views-trial views-trial-bad TRIAL=build/views_trial_1_3

# The abstract's pins and outline against Release 1.1's (release_1_3/pins_1_1.txt, written by scripts/lef_pins.py
# table from the Release 1.1 abstract), and a moved and a renamed pin that the comparison must fail
R13_PINS := release_1_3/pins_1_1.txt

release-1-3-pins: $(R13)/files.f
	@$(R13_MAKE) $(R13_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py compare $(R13_BUILD)/views/chios_ofdr.lef $(R13_PINS)

release-1-3-pins-bad: $(R13)/files.f
	@$(R13_MAKE) $(R13_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py bad-cases $(R13_BUILD)/views/chios_ofdr.lef $(R13_PINS) --work $(R13_BUILD)/pins_bad

# Release 1.4: Release 1.3's copy and synthesis laid out again with spare cell islands and every port buffered at
# its pin, on the block's stage scripts under the level's settings
R14_BUILD := build/chios_ofdr_1_4
R14_SETTINGS := flow/release_1_4.tcl
R14_SIGNOFF_RUN = build/signoff/chios_ofdr_1_4
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) FILE_LIST=$(R13)/files.f LEVEL_SETTINGS=$(R14_SETTINGS) \
    LEVEL_INPUTS="release_1_3/pins_1_1.txt flow/release_1_3.tcl flow/spares.tcl flow/port_buffers.tcl" \
    CHECKS=$(R14_BUILD)/checks SIGNOFF_CONFIG=signoff/chios_ofdr_1_4.toml SIGNOFF_RUN=$(R14_SIGNOFF_RUN) \
    POWER_IDLE=build/signoff/r14_power_idle POWER_SUSTAINED=build/signoff/r14_power_sustained \
    IDLE_INPUTS="$(R14_BUILD)/final.def constraints/func.sdc $(R13_SRC)/tb/tb_chios_ofdr.sv"

.PHONY: release-1-4-synth release-1-4-floorplan release-1-4-place release-1-4-cts release-1-4-route release-1-4-final \
    release-1-4 release-1-4-netlist release-1-4-gate release-1-4-floorplan-rules release-1-4-checks release-1-4-picture \
    release-1-4-antenna-strict release-1-4-signoff release-1-4-views release-1-4-views-trial release-1-4-pins \
    release-1-4-pins-bad release-1-4-ports release-1-4-ports-bad release-1-4-regions

release-1-4-synth: $(R13)/files.f
	@$(R14_MAKE) synth

release-1-4-floorplan release-1-4-place release-1-4-cts release-1-4-route release-1-4-final: release-1-4-%: $(R13)/files.f
	@$(R14_MAKE) $*

release-1-4: $(R13)/files.f
	@$(R14_MAKE) gds

# The level's netlist must be Release 1.3's: the same copy, constraints and synthesis
release-1-4-netlist: $(R13)/files.f
	@$(R13_MAKE) synth
	@$(R14_MAKE) synth
	@cmp $(R13_BUILD)/synth.v $(R14_BUILD)/synth.v && echo "make: Release 1.4's synthesized netlist equals Release 1.3's"

release-1-4-gate: $(R13)/files.f
	@$(R14_MAKE) final
	python3 tests/flow_gate.py $(R14_BUILD) chios_ofdr

release-1-4-floorplan-rules: $(R13)/files.f
	@$(R14_MAKE) check-floorplan check-floorplan-bad

release-1-4-checks: $(R13)/files.f
	@failed=0; \
	$(R14_MAKE) equivalence || failed=1; \
	$(R14_MAKE) reset-check reset-check-routed reset-check-routed-bad || failed=1; \
	$(R14_MAKE) scan-flush || failed=1; \
	$(R14_MAKE) clock-report || failed=1; \
	test $$failed -eq 0

release-1-4-picture: $(R13)/files.f
	@$(R14_MAKE) pictures gds
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(R14_BUILD)/final.gds --def $(R14_BUILD)/final.def \
	    --output $(R14_BUILD)/chios_ofdr_spares.png

release-1-4-antenna-strict: $(R13)/files.f
	$(R14_MAKE) antenna-strict

# Whole sign-off of Release 1.4, then the idle-power ratio and the grid current from its run
release-1-4-signoff: signoff-home $(R13)/files.f
	@$(R14_MAKE) gds
	@echo "make: whole sign-off of Release 1.4, log in $(R14_BUILD)/logs/signoff.log"
	@signoff run signoff/chios_ofdr_1_4.toml $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF_RUN) \
	    > $(R14_BUILD)/logs/signoff.log 2>&1; status=$$?; grep -v '^ *note:' $(R14_BUILD)/logs/signoff.log; exit $$status
	$(R14_MAKE) idle-power SUSTAINED_REPORT=$(R14_SIGNOFF_RUN)/report.json
	$(R14_MAKE) grid-current IR_RUN=$(R14_SIGNOFF_RUN)/ir

# Hand-off views of Release 1.4, their check, and the trial top on them
release-1-4-views: $(R13)/files.f
	$(R14_MAKE) views check-views check-views-bad VIEWS_BAD=$(R14_BUILD)/views/bad

release-1-4-views-trial: $(R13)/files.f
	$(R14_MAKE) views-trial views-trial-bad TRIAL=build/views_trial_1_4

# The abstract's pins and outline against Release 1.1's
release-1-4-pins: $(R13)/files.f
	@$(R14_MAKE) $(R14_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py compare $(R14_BUILD)/views/chios_ofdr.lef $(R13_PINS)

release-1-4-pins-bad: $(R13)/files.f
	@$(R14_MAKE) $(R14_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py bad-cases $(R14_BUILD)/views/chios_ofdr.lef $(R13_PINS) --work $(R14_BUILD)/pins_bad

# Spare islands and port buffers on the final layout, against the placed one
R14_PORTS = FLOW_LEVEL_SETTINGS=$(R14_SETTINGS) FLOW_PLACED_DEF=$(R14_BUILD)/detail_place.def
release-1-4-ports: $(R13)/files.f
	@$(R14_MAKE) $(R14_BUILD)/final.def $(R14_BUILD)/detail_place.def
	$(R14_PORTS) FLOW_DEF=$(R14_BUILD)/final.def $(VIEW_COMMAND) scripts/check_spares_ports.tcl

# The same check must fail a layout with a port buffer moved inward, a spare output on a net and a spare loosened
release-1-4-ports-bad: $(R13)/files.f
	@$(R14_MAKE) $(R14_BUILD)/final.def $(R14_BUILD)/detail_place.def
	@mkdir -p $(R14_BUILD)/ports_bad
	@python3 tests/bad_spares_ports.py $(R14_BUILD)/final.def $(R14_BUILD)/ports_bad/final.def
	@if $(R14_PORTS) FLOW_DEF=$(R14_BUILD)/ports_bad/final.def $(VIEW_COMMAND) scripts/check_spares_ports.tcl \
	    > $(R14_BUILD)/ports_bad/check.log 2>&1; then \
	    grep 'spares and ports' $(R14_BUILD)/ports_bad/check.log; echo "make: the spare and port check passed a bad layout"; exit 1; fi
	@grep 'FAIL' $(R14_BUILD)/ports_bad/check.log
	@grep -q 'FAIL  port buffers within' $(R14_BUILD)/ports_bad/check.log \
	    && grep -q 'FAIL  every spare output open' $(R14_BUILD)/ports_bad/check.log \
	    && grep -q 'FAIL  every spare is FIXED' $(R14_BUILD)/ports_bad/check.log \
	    || { echo "make: the spare and port check missed a fault of the bad layout"; exit 1; }
	@echo "make: the spare and port check failed the bad layout, as it must"

# The control units' regions of the spare islands, from Release 1.3's layout
release-1-4-regions: $(R13)/files.f
	@$(R13_MAKE) $(R13_BUILD)/final.def
	FLOW_DEF=$(R13_BUILD)/final.def $(VIEW_COMMAND) scripts/unit_regions.tcl

# Release 1.4 without its spare flip-flops, built beside it and judged by sign-off's power check alone, to weigh what
# the spare flip-flops cost (runs, Release 1.4 closure)
R14N_BUILD := build/chios_ofdr_1_4_no_spare_flops

.PHONY: release-1-4-no-spare-flops

release-1-4-no-spare-flops: signoff-home $(R13)/files.f
	@$(MAKE) --no-print-directory BUILD=$(R14N_BUILD) FILE_LIST=$(R13)/files.f \
	    LEVEL_SETTINGS=flow/release_1_4_no_spare_flops.tcl \
	    LEVEL_INPUTS="release_1_3/pins_1_1.txt flow/release_1_3.tcl flow/release_1_4.tcl flow/spares.tcl flow/port_buffers.tcl" gds
	signoff run signoff/chios_ofdr_1_4_no_spare_flops.toml --only power $(SIGNOFF_FLAGS) \
	    --out build/signoff/chios_ofdr_1_4_no_spare_flops

# Metal-only change on Release 1.4's routed layout: a change file of new gates on spares and moved loads, the changed
# RTL as a patch of the Release 1.3 copy, and the layout in a build folder of its own. The trial's change inverts the
# sense of STATUS bit 8; it is a trial of the stage, never a release.
METAL_ECO ?= build/metal_eco_trial
METAL_CHANGE ?= tests/cases/metal_eco/status_sense.change
METAL_PATCH ?= tests/cases/metal_eco/status_sense.patch
METAL_LAYOUT = $(METAL_ECO)/layout
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_LAYOUT) FILE_LIST=$(METAL_ECO)/files.f ECO_BUILD=1 \
    LEVEL_SETTINGS=$(R14_SETTINGS) LEVEL_INPUTS="release_1_3/pins_1_1.txt flow/release_1_3.tcl flow/spares.tcl flow/port_buffers.tcl" \
    CHECKS=$(METAL_ECO)/checks
METAL_ENV = DESIGN_TOP=$(DESIGN) FLOW_BUILD=$(METAL_LAYOUT) FLOW_SDC=$(SDC) FLOW_LEVEL_SETTINGS=$(R14_SETTINGS)
METAL_BASE_CHECK = $(PYTHON_EXE) scripts/base_layers.py --base-gds $(R14_BUILD)/final.gds --top $(DESIGN)

.PHONY: release-1-4-metal-eco release-1-4-metal-eco-checks release-1-4-base-layers release-1-4-base-layers-bad

$(METAL_ECO)/files.f: $(R13)/files.f $(METAL_PATCH)
	@rm -rf $(METAL_ECO)/src && mkdir -p $(METAL_ECO)/src
	@cp -a $(R13_SRC)/. $(METAL_ECO)/src/
	@patch -p1 -s --no-backup-if-mismatch -d $(METAL_ECO)/src < $(METAL_PATCH) || { echo "make: $(METAL_PATCH) does not apply"; exit 1; }
	@python3 scripts/eco_design.py $(METAL_ECO)/src $(METAL_ECO)/design.json $@
	@echo "make: changed copy in $(METAL_ECO)/src"

# The stage on the base's final database, then the open timer's extraction and timing, and the GDS
release-1-4-metal-eco: $(METAL_ECO)/files.f
	@$(R14_MAKE) gds
	@rm -rf $(METAL_LAYOUT) && mkdir -p $(METAL_LAYOUT)/logs
	@echo "make: metal-only change $(METAL_CHANGE), log in $(METAL_LAYOUT)/logs/metal_eco.log"
	@$(METAL_ENV) FLOW_BASE=$(R14_BUILD) FLOW_CHANGE=$(METAL_CHANGE) $(PNR_ROUTE_COMMAND) flow/metal_eco.tcl \
	    > $(METAL_LAYOUT)/logs/metal_eco.log 2>&1 || { tail -30 $(METAL_LAYOUT)/logs/metal_eco.log; exit 1; }
	@grep '^flow:' $(METAL_LAYOUT)/logs/metal_eco.log
	@$(METAL_ENV) $(VIEW_COMMAND) flow/final_report.tcl > $(METAL_LAYOUT)/logs/final_report.log 2>&1 \
	    || { tail -30 $(METAL_LAYOUT)/logs/final_report.log; exit 1; }
	@grep '^flow:' $(METAL_LAYOUT)/logs/final_report.log
	@$(METAL_MAKE) $(METAL_LAYOUT)/final.gds

# Equivalence of the changed layout with the changed RTL, and its GDS layers against the base's
release-1-4-metal-eco-checks: $(METAL_ECO)/files.f
	@failed=0; \
	$(METAL_MAKE) equivalence || failed=1; \
	$(METAL_BASE_CHECK) --gds $(METAL_LAYOUT)/final.gds --out $(METAL_ECO)/base_layers || failed=1; \
	test $$failed -eq 0

# A second trial of the stage in a build folder of its own: a spare flip-flop that keeps its clock from aclk's tree
# registers the sequencer's busy flag before the register file reads it
METAL_FLOP_VARIABLES = METAL_ECO=build/metal_eco_flop METAL_CHANGE=tests/cases/metal_eco/busy_register.change \
    METAL_PATCH=tests/cases/metal_eco/busy_register.patch

.PHONY: release-1-4-metal-flop
release-1-4-metal-flop:
	@$(MAKE) --no-print-directory $(METAL_FLOP_VARIABLES) release-1-4-metal-eco
	@$(MAKE) --no-print-directory $(METAL_FLOP_VARIABLES) release-1-4-metal-eco-checks

# The base-layer check on the base itself, and the moved cell, added Activ shape, missing and unreadable GDS that it must fail
release-1-4-base-layers:
	@$(R14_MAKE) gds
	$(METAL_BASE_CHECK) --gds $(R14_BUILD)/final.gds --out $(R14_BUILD)/base_layers

release-1-4-base-layers-bad:
	@$(R14_MAKE) gds
	PYTHON_EXE=$(PYTHON_EXE) bash tests/base_layers_cases.sh $(R14_BUILD)/final.gds $(R14_BUILD)/base_layers_cases $(DESIGN)

# Release 1.4.1: the end-of-sweep flag and OKAY counter reads in core reset, made on the metal layers alone on Release
# 1.4's routed database. The changed copy is Release 1.3's with the patches of eco/; its synthesis is compared with
# Release 1.4's (equal to Release 1.3's) to find the register inputs that change, and the change file
# (eco/release_1_4_1.change, written by scripts/metal_change.py) drives the metal-only stage.
R141 := build/release_1_4_1
R141_SRC := $(R141)/src
R141_BUILD := build/chios_ofdr_1_4_1
R141_PATCHES := $(wildcard eco/release_1_4_1_rtl.patch eco/release_1_4_1_model.patch eco/release_1_4_1_bench.patch)
R141_CHANGE := eco/release_1_4_1.change
R141_SIGNOFF_RUN = build/signoff/chios_ofdr_1_4_1
R141_MAKE = $(MAKE) --no-print-directory BUILD=$(R141_BUILD) FILE_LIST=$(R141)/files.f ECO_BUILD=1 \
    LEVEL_SETTINGS=$(R14_SETTINGS) LEVEL_INPUTS="release_1_3/pins_1_1.txt flow/release_1_3.tcl flow/spares.tcl flow/port_buffers.tcl" \
    CHECKS=$(R141_BUILD)/checks SIGNOFF_CONFIG=signoff/chios_ofdr_1_4_1.toml SIGNOFF_RUN=$(R141_SIGNOFF_RUN) \
    POWER_IDLE=build/signoff/r141_power_idle POWER_SUSTAINED=build/signoff/r141_power_sustained \
    IDLE_INPUTS="$(R141_BUILD)/final.def constraints/func.sdc $(R141_SRC)/tb/tb_chios_ofdr.sv"
R141_ENV = DESIGN_TOP=$(DESIGN) FLOW_BUILD=$(R141_BUILD) FLOW_SDC=$(SDC) FLOW_LEVEL_SETTINGS=$(R14_SETTINGS)

.PHONY: release-1-4-1-source release-1-4-1-synth release-1-4-1-diff release-1-4-1-change release-1-4-1 \
    release-1-4-1-bench release-1-4-1-mutants release-1-4-1-mutants-bad release-1-4-1-checks release-1-4-1-signoff release-1-4-1-base-layers \
    release-1-4-1-clock-compare release-1-4-1-clock-compare-bad release-1-4-1-antenna-strict \
    release-1-4-1-views release-1-4-1-views-trial release-1-4-1-views-compare release-1-4-1-views-compare-bad \
    release-1-4-1-pins release-1-4-1-pins-bad release-1-4-1-tables \
    release-1-4-1-paths release-1-4-1-paths-bad release-1-4-1-power-checks \
    release-1-4-1-picture

ifeq ($(ECO_BUILD),)
$(R141)/src.sum: $(R13)/files.f $(R141_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(R13)/src.sum $(R141_PATCHES) scripts/eco_design.py > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "make: inputs of the Release 1.4.1 copy changed"; fi

# Release 1.3's copy with the patches of the change, and its cases from its own model
$(R141)/files.f: $(R141)/src.sum
	@rm -rf $(R141_SRC) && mkdir -p $(R141_SRC) $(R141)/logs
	@cp -a $(R13_SRC)/. $(R141_SRC)/
	@for patch in $(R141_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(R141_SRC) < $$patch || { echo "make: $$patch does not apply"; exit 1; }; \
	done
	@cd $(R141_SRC) && python3 tests/gen_cases.py > ../logs/cases.log 2>&1 || { tail -20 ../logs/cases.log; exit 1; }
	@grep -c 'written' $(R141)/logs/cases.log | sed 's/^/make: Release 1.4.1 cases written: /'
	@python3 scripts/eco_design.py $(R141_SRC) $(R141)/design.json $@
	@echo "make: Release 1.4.1 copy in $(R141_SRC)"
endif

release-1-4-1-source: $(R141)/files.f

release-1-4-1-synth: $(R141)/files.f
	@$(R141_MAKE) synth

release-1-4-1-bench: $(R141)/files.f
	cd $(R141_SRC) && BENCH_BUILD=../bench bash tests/run_bench.sh

# The mutants of the change against the copy's bench, each of which must fail a run
release-1-4-1-mutants: $(R141)/files.f
	bash tests/release_1_4_1_mutants.sh $(R141_SRC) $(R141)/mutants

# A patch that changes only a comment must survive, and the run must then fail
release-1-4-1-mutants-bad: $(R141)/files.f
	@rm -rf $(R141)/mutants_bad && mkdir -p $(R141)/mutants_bad/patches
	@cd $(R141_SRC) && cp rtl/chios_ofdr.v /tmp/chios_ofdr_141_$$$$.v \
	    && sed -i 's|// Register file on the AXI4-Lite clock|// Register file on aclk|' /tmp/chios_ofdr_141_$$$$.v \
	    && { diff -u rtl/chios_ofdr.v /tmp/chios_ofdr_141_$$$$.v | sed -e '1s|^--- .*|--- a/rtl/chios_ofdr.v|' \
	        -e '2s|^+++ .*|+++ b/rtl/chios_ofdr.v|' > ../mutants_bad/patches/comment.patch; rm /tmp/chios_ofdr_141_$$$$.v; }
	@if JOBS=1 bash tests/release_1_4_1_mutants.sh $(R141_SRC) $(R141)/mutants_bad/work $(R141)/mutants_bad/patches \
	    > $(R141)/mutants_bad/run.log 2>&1; then cat $(R141)/mutants_bad/run.log; \
	    echo "make: the mutant run passed a patch that changes nothing"; exit 1; fi
	@grep -q 'mutant comment: SURVIVED' $(R141)/mutants_bad/run.log \
	    || { cat $(R141)/mutants_bad/run.log; echo "make: the mutant run failed for another reason"; exit 1; }
	@echo "make: the mutant run failed on a patch that changes nothing, as it must"

# Register inputs that the change alters: Release 1.4's synthesized netlist (equal to Release 1.3's) against the changed
# copy's, the new registers cut to inputs of both
$(R141)/diff/changed.txt: $(R141_BUILD)/synth.v $(R14_BUILD)/synth.v scripts/eco_diff.py scripts/eco_netlist.py \
    scripts/remove_ports.py
	@rm -rf $(R141)/diff && mkdir -p $(R141)/diff/in
	@python3 scripts/remove_ports.py $(R14_BUILD)/synth.v $(R141)/diff/old.v --top $(DESIGN) --port scan_out
	@python3 scripts/remove_ports.py $(R141_BUILD)/synth.v $(R141)/diff/new.v --top $(DESIGN) --port scan_out
	@python3 scripts/eco_diff.py cut --old $(R141)/diff/old.v --new $(R141)/diff/new.v \
	    --out-old $(R141)/diff/in/netlist.v --out-new $(R141)/diff/in/synthesized.v \
	    --registers $(R141)/diff/new_registers.txt $(FS_LIBS)
	@$(MAKE) --no-print-directory eco-diff-run EQ_DIFF=$(R141)/diff
	@test -s $@

ifeq ($(ECO_BUILD),)
$(R141_BUILD)/synth.v: $(R141)/files.f
	@$(R141_MAKE) synth
endif

release-1-4-1-diff: $(R141)/diff/changed.txt

# The change file from the two syntheses and Release 1.4's routed netlist, which must equal the committed one
R141_CHANGE_ARGS = --chains aclk=7 clk=0-6 --scan-enable scan_en --prefix done \
    --title "Release 1.4.1: STATUS.DONE and OKAY counter reads in core reset, on Release 1.4's spare cells"
$(R141)/change/release_1_4_1.change: $(R141)/diff/changed.txt $(R141_BUILD)/synth.v $(R14_BUILD)/final.v \
    scripts/metal_change.py scripts/eco_diff.py scripts/eco_netlist.py
	@mkdir -p $(@D)
	@python3 scripts/metal_change.py --new $(R141_BUILD)/synth.v --db $(R14_BUILD)/final.v \
	    --changed $(R141)/diff/changed.txt --registers $(R141)/diff/new_registers.txt $(FS_LIBS) $(R141_CHANGE_ARGS) \
	    --out $@.new > $(R141)/change/derive.log 2>&1 || { cat $(R141)/change/derive.log; exit 1; }
	@cat $(R141)/change/derive.log
	@mv $@.new $@

release-1-4-1-change: $(R141)/change/release_1_4_1.change
	@diff $(R141_CHANGE) $< > $(R141)/change/committed.diff \
	    || { head -20 $(R141)/change/committed.diff; echo "make: $(R141_CHANGE) differs from the derived change file"; exit 1; }
	@echo "make: $(R141_CHANGE) equals the change file derived from the syntheses"

# The metal-only stage on Release 1.4's final database with the committed change file, then the open timer's extraction
# and timing, and the GDS. The change's wires are routed on Metal2 and Metal3 alone.
R141_LAYERS := Metal2-Metal3
R141_STAGE_INPUTS := flow/metal_eco.tcl flow/final_report.tcl flow/settings.tcl flow/session.tcl flow/parasitics.tcl \
    $(R14_SETTINGS) release_1_3/pins_1_1.txt flow/release_1_3.tcl flow/spares.tcl flow/port_buffers.tcl $(SDC) \
    $(TOOL_FILES) $(R141_CHANGE)

ifeq ($(ECO_BUILD),)
$(R141_BUILD)/metal.sum: $(R141_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(R141_STAGE_INPUTS) $(R14_BUILD)/final.sum $(R14_BUILD)/scan_chains.txt > $@.new; \
	echo "layers $(R141_LAYERS)" >> $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the Release 1.4.1 stage changed"; fi

$(R141_BUILD)/final.odb: $(R141_BUILD)/metal.sum
	@mkdir -p $(R141_BUILD)/logs
	@rm -f $@
	@echo "make: metal-only change $(R141_CHANGE), log in $(R141_BUILD)/logs/metal_eco.log"
	@start=$$(date +%s); \
	$(R141_ENV) FLOW_BASE=$(R14_BUILD) FLOW_CHANGE=$(R141_CHANGE) FLOW_CHAINS=$(R14_BUILD)/scan_chains.txt \
	    FLOW_METAL_LAYERS=$(R141_LAYERS) $(PNR_ROUTE_COMMAND) flow/metal_eco.tcl > $(R141_BUILD)/logs/metal_eco.log 2>&1 \
	    || { tail -30 $(R141_BUILD)/logs/metal_eco.log; rm -f $@; exit 1; }; \
	grep '^flow:' $(R141_BUILD)/logs/metal_eco.log; \
	$(R141_ENV) $(VIEW_COMMAND) flow/final_report.tcl > $(R141_BUILD)/logs/final_report.log 2>&1 \
	    || { tail -30 $(R141_BUILD)/logs/final_report.log; rm -f $@; exit 1; }; \
	grep '^flow:' $(R141_BUILD)/logs/final_report.log; \
	echo "make: Release 1.4.1 stage took $$(( $$(date +%s) - start )) s"
	@test -f $@
endif

release-1-4-1: $(R141)/files.f
	@$(R14_MAKE) gds
	@$(R141_MAKE) synth
	@$(MAKE) --no-print-directory $(R141_BUILD)/final.odb
	@$(R141_MAKE) $(R141_BUILD)/final.gds

# Equivalence of the layout with the changed RTL in both steps, the four-state reset check on the RTL, synthesized and
# routed netlists, the scan flush at the new chain lengths, and the clock report. The layout step reads a copy of the
# routed netlist whose three used spare flip-flops carry the names of the registers they stand for, because the
# checker pairs registers by name and could not pair three renamed ones on its own.
release-1-4-1-checks: $(R141)/files.f
	@mkdir -p $(R141_BUILD)/checks
	@python3 scripts/spare_names.py $(R141_BUILD)/final.v $(R141_BUILD)/checks/named.v --change $(R141_CHANGE) \
	    --spares $(R141_BUILD)/spares_used.txt
	@failed=0; \
	$(R141_MAKE) equivalence CHECK_NETLIST=$(R141_BUILD)/checks/named.v || failed=1; \
	$(R141_MAKE) reset-check reset-check-routed reset-check-routed-bad || failed=1; \
	$(R141_MAKE) scan-flush || failed=1; \
	$(R141_MAKE) clock-report || failed=1; \
	test $$failed -eq 0

# Clock arrivals at every register and SRAM clock pin of Release 1.4.1 against Release 1.4's, at both corners. The
# change touches no clock net, so an arrival moves only with the coupling to the signal wires rerouted beside it: the
# first comparison, at a bound of 5 ps, failed 16 pins of aclk's ungated root at -6.4 ps, whose root net lost 1.0 fF of
# coupling (0.1175 to 0.1165 pF in the two extractions). A moved or rebuffered clock net shifts its sinks by tens of ps.
R141_CLOCK := $(R141_BUILD)/checks/clock_compare
R141_CLOCK_TOLERANCE := 0.010

define clock_arrivals
	CLOCK_CORNER=$(2) CLOCK_DB=$(1)/final.odb CLOCK_SPEF=$(1)/final.spef CLOCK_SDC=$(SDC) \
	    CLOCK_ARRIVALS=$(R141_CLOCK)/$(notdir $(1))_$(2).txt $(PNR_COMMAND) scripts/clock_report.tcl \
	    > $(R141_CLOCK)/$(notdir $(1))_$(2).log 2>&1 || { tail -5 $(R141_CLOCK)/$(notdir $(1))_$(2).log; exit 1; }
endef

$(R141_CLOCK)/%_slow.txt $(R141_CLOCK)/%_fast.txt: scripts/clock_report.tcl
	@mkdir -p $(R141_CLOCK)
	@$(call clock_arrivals,build/$*,slow)
	@$(call clock_arrivals,build/$*,fast)

release-1-4-1-clock-compare: $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	@rm -f $(R141_CLOCK)/*.txt
	@$(MAKE) --no-print-directory $(R141_CLOCK)/chios_ofdr_1_4_slow.txt $(R141_CLOCK)/chios_ofdr_1_4_1_slow.txt
	@failed=0; for corner in slow fast; do \
	    python3 scripts/clock_compare.py $(R141_CLOCK)/chios_ofdr_1_4_$$corner.txt \
	        $(R141_CLOCK)/chios_ofdr_1_4_1_$$corner.txt --tolerance $(R141_CLOCK_TOLERANCE) --corner $$corner || failed=1; \
	done; test $$failed -eq 0

# The comparison must fail when the changed layout's fast arrivals stand against the base's slow ones
release-1-4-1-clock-compare-bad:
	@if python3 scripts/clock_compare.py $(R141_CLOCK)/chios_ofdr_1_4_slow.txt $(R141_CLOCK)/chios_ofdr_1_4_1_fast.txt \
	    --tolerance $(R141_CLOCK_TOLERANCE) --corner mixed > $(R141_CLOCK)/bad.log 2>&1; then \
	    cat $(R141_CLOCK)/bad.log; echo "make: the clock comparison passed arrivals of another corner"; exit 1; fi
	@grep -q 'FAIL .* moved' $(R141_CLOCK)/bad.log || { cat $(R141_CLOCK)/bad.log; echo "make: the comparison failed for another reason"; exit 1; }
	@tail -1 $(R141_CLOCK)/bad.log; echo "make: the clock comparison failed arrivals of another corner, as it must"

# Setup and hold of every path through the change's spares, both modes, every corner, on the final extraction
release-1-4-1-paths: $(R141)/files.f
	@failed=0; for mode in func shift; do \
	    $(R141_ENV) FLOW_MODE=$$mode $(VIEW_COMMAND) scripts/change_paths.tcl > $(R141_BUILD)/logs/change_paths_$$mode.log 2>&1 \
	        || failed=1; grep '^change paths:' $(R141_BUILD)/logs/change_paths_$$mode.log; \
	done; test $$failed -eq 0

# The same report must fail on a list of spares that names one the layout lacks
release-1-4-1-paths-bad: $(R141)/files.f
	@mkdir -p $(R141_BUILD)/paths_bad
	@{ cat $(R141_BUILD)/spares_used.txt; echo "done_missing spare_99_99 sg13g2_inv_1"; } > $(R141_BUILD)/paths_bad/spares_used.txt
	@if $(R141_ENV) FLOW_MODE=func CHANGE_SPARES=$(R141_BUILD)/paths_bad/spares_used.txt $(VIEW_COMMAND) \
	    scripts/change_paths.tcl > $(R141_BUILD)/paths_bad/run.log 2>&1; then \
	    echo "make: the change's path report passed a missing spare"; exit 1; fi
	@grep -q 'FAIL  spare spare_99_99' $(R141_BUILD)/paths_bad/run.log \
	    || { tail -5 $(R141_BUILD)/paths_bad/run.log; echo "make: the report failed for another reason"; exit 1; }
	@echo "make: the change's path report failed on a missing spare, as it must"

# The change's GDS against Release 1.4's: the layers that differ, with their shape counts, none of them a base layer
release-1-4-1-base-layers: $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	$(METAL_BASE_CHECK) --gds $(R141_BUILD)/final.gds --out $(R141_BUILD)/base_layers

# The stricter antenna rules on the changed layout's GDS
release-1-4-1-antenna-strict: $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	$(R141_MAKE) antenna-strict

# Hand-off views of Release 1.4.1, their check, the trial top on them, and their ports and arcs against Release 1.4's
# views, with every table entry that moved by more than the trial's bound of 0.025 ns listed
R141_VIEW_TOLERANCE := 0.025

release-1-4-1-views: $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	$(R141_MAKE) views check-views check-views-bad VIEWS_BAD=$(R141_BUILD)/views/bad

release-1-4-1-views-trial: $(R141)/files.f
	$(R141_MAKE) views-trial views-trial-bad TRIAL=build/views_trial_1_4_1

release-1-4-1-views-compare: $(R141)/files.f
	@$(R14_MAKE) views
	@$(MAKE) --no-print-directory release-1-4-1-views
	@failed=0; for view in slow fast shift_slow shift_fast; do \
	    python3 scripts/views_compare.py $(R14_BUILD)/views/$(DESIGN)_$$view.lib $(R141_BUILD)/views/$(DESIGN)_$$view.lib \
	        --report $(R141_VIEW_TOLERANCE) || failed=1; \
	done; test $$failed -eq 0

# The comparison must fail a shift view against a functional one, whose ports have arcs that the shift view lacks
release-1-4-1-views-compare-bad:
	@if python3 scripts/views_compare.py $(R14_BUILD)/views/$(DESIGN)_slow.lib $(R141_BUILD)/views/$(DESIGN)_shift_slow.lib \
	    --report $(R141_VIEW_TOLERANCE) > $(R141_BUILD)/views/compare_bad.log 2>&1; then \
	    echo "make: the views comparison passed a shift view against a functional one"; exit 1; fi
	@grep -q "FAIL .* is only in the base's view" $(R141_BUILD)/views/compare_bad.log \
	    || { cat $(R141_BUILD)/views/compare_bad.log; echo "make: the comparison failed for another reason"; exit 1; }
	@echo "make: the views comparison failed a shift view against a functional one, as it must"

# The abstract's pins and outline against Release 1.1's
release-1-4-1-pins: $(R141)/files.f
	@$(R141_MAKE) $(R141_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py compare $(R141_BUILD)/views/chios_ofdr.lef $(R13_PINS)

release-1-4-1-pins-bad: $(R141)/files.f
	@$(R141_MAKE) $(R141_BUILD)/views/chios_ofdr.lef
	python3 scripts/lef_pins.py bad-cases $(R141_BUILD)/views/chios_ofdr.lef $(R13_PINS) --work $(R141_BUILD)/pins_bad

# The tables of the integration notes: the mask layers that change and the spares used, by region (runs/, written
# by scripts/base_layers.py and scripts/spare_usage.py)
release-1-4-1-tables: release-1-4-1-base-layers
	@sed 's|build/chios_ofdr_1_4_1/final.gds against build/chios_ofdr_1_4/final.gds|Release 1.4.1'"'"'s GDS against Release 1.4'"'"'s|' \
	    $(R141_BUILD)/base_layers/changed_layers.rst > runs/release_1_4_1_layers.rst
	python3 scripts/spare_usage.py --islands $(R14_BUILD)/reports/spares.txt --def $(R14_BUILD)/final.def \
	    --used $(R141_BUILD)/spares_used.txt --out runs/release_1_4_1_spares.rst

# Picture of the change's area: the islands (magenta) and the spares that the change used (green)
release-1-4-1-picture: $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(R141_BUILD)/final.gds --def $(R141_BUILD)/final.def \
	    --used $(R141_BUILD)/spares_used.txt --window 330 440 1230 1040 --output $(R141_BUILD)/chios_ofdr_change.png

# Whole sign-off of Release 1.4.1, then the idle-power ratio and the grid current from its run
release-1-4-1-signoff: signoff-home $(R141)/files.f
	@$(MAKE) --no-print-directory release-1-4-1
	@echo "make: whole sign-off of Release 1.4.1, log in $(R141_BUILD)/logs/signoff.log"
	@signoff run signoff/chios_ofdr_1_4_1.toml $(SIGNOFF_FLAGS) --out $(R141_SIGNOFF_RUN) \
	    > $(R141_BUILD)/logs/signoff.log 2>&1; status=$$?; grep -v '^ *note:' $(R141_BUILD)/logs/signoff.log; exit $$status
	@$(MAKE) --no-print-directory release-1-4-1-power-checks

# The idle-power ratio and the grid current from the whole sign-off's run
release-1-4-1-power-checks: $(R141)/files.f
	$(R141_MAKE) idle-power SUSTAINED_REPORT=$(R141_SIGNOFF_RUN)/report.json
	$(R141_MAKE) grid-current IR_RUN=$(R141_SIGNOFF_RUN)/ir

# Released layouts: Releases 1.0 (block), 1.1 (frame skip ECO), 1.2 (single-engine derivative), 1.3 (power
# recovery), 1.4 (spare cells and port buffers) and 1.4.1 (end-of-sweep flag on the metal layers) rebuilt from this
# checkout, each final DEF equal byte for byte to the release run's (tests/cases/released/final_defs.sha256, the
# sha256 of the release runs of commits b000545, 83e04c3, 2ffb346 and 8561fa1). The block's rtl/, the Release 1.1 patches and the Release 1.3 sources are those of the
# releases, and the stage scripts keep the released layouts at their settings' defaults. The thread counts are make's defaults, with which the
# released layouts were built.
RELEASED_DEFS := tests/cases/released/final_defs.sha256

.PHONY: released-check released-check-bad

released-check:
	@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory $(FS)/final.odb
	@$(MAKE) --no-print-directory single-final
	@$(MAKE) --no-print-directory release-1-3-final
	@$(MAKE) --no-print-directory release-1-4-final
	@$(MAKE) --no-print-directory release-1-4-1
	@sha256sum --check $(RELEASED_DEFS)

# The comparison must fail on a list with one digest changed
released-check-bad:
	@mkdir -p build/released_bad
	@sed '1 s/^./0/; 1 s/^00/10/' $(RELEASED_DEFS) > build/released_bad/final_defs.sha256
	@if sha256sum --check --quiet build/released_bad/final_defs.sha256 > build/released_bad/check.log 2>&1; then \
	    echo "make: the released layouts passed a changed digest"; exit 1; fi
	@grep -q 'build/chios_ofdr/final.def: FAILED' build/released_bad/check.log \
	    || { cat build/released_bad/check.log; echo "make: the changed digest failed for another reason"; exit 1; }
	@echo "make: the changed digest of Release 1.0 failed the comparison, as it must"

# Power and setup slack by unit of each level, from its whole sign-off run. The timing session runs in the open timer
# that the sign-off runs, because the router's timer put endpoint slacks up to 0.14 ns away from the sign-off's.
POWER_SLACK_RUNS ?= block=$(SIGNOFF_RUN) eco=$(FS_SIGNOFF_RUN) single=$(SG_SIGNOFF_RUN) r13=$(R13_SIGNOFF_RUN) r14=$(R14_SIGNOFF_RUN)
POWER_SLACK = python3 scripts/power_slack.py --command "$(VIEW_COMMAND)"
POWER_SLACK_BAD := build/power_slack/bad

.PHONY: power-slack power-slack-bad

power-slack: scripts/power_slack.py scripts/power_slack.tcl
	$(POWER_SLACK) --work build/power_slack $(POWER_SLACK_RUNS) --out runs/power_slack.rst

# The same script must stop on a copy of the derivative's run whose instances.tsv is cut short in a line
power-slack-bad: scripts/power_slack.py scripts/power_slack.tcl
	@rm -rf $(POWER_SLACK_BAD) && mkdir -p $(POWER_SLACK_BAD)/run/power
	@for entry in $(abspath $(SG_SIGNOFF_RUN))/*; do \
	    [ $${entry##*/} = power ] || ln -s $$entry $(POWER_SLACK_BAD)/run/; done
	@for entry in $(abspath $(SG_SIGNOFF_RUN))/power/*; do ln -s $$entry $(POWER_SLACK_BAD)/run/power/; done
	@rm $(POWER_SLACK_BAD)/run/power/instances.tsv
	@head -n 100000 $(SG_SIGNOFF_RUN)/power/instances.tsv | sed '$$ s/\t[^\t]*$$//' \
	    > $(POWER_SLACK_BAD)/run/power/instances.tsv
	@if $(POWER_SLACK) --work $(POWER_SLACK_BAD) single=$(POWER_SLACK_BAD)/run --out $(POWER_SLACK_BAD)/power_slack.rst \
	    > $(POWER_SLACK_BAD)/run.log 2>&1; then \
	    cat $(POWER_SLACK_BAD)/run.log; echo "make: power-slack passed a cut instances.tsv"; exit 1; fi
	@grep -m 1 'FAIL .*instances.tsv:100000: 5 fields, expected 6' $(POWER_SLACK_BAD)/run.log \
	    || { tail -5 $(POWER_SLACK_BAD)/run.log; echo "make: power-slack failed for another reason"; exit 1; }
	@echo "make: power-slack failed the cut instances.tsv, as it must"

clean:
	rm -rf $(BUILD) $(FS) $(SG) $(SG_BUILD) $(R13) $(R13_BUILD) $(R14_BUILD) $(R14N_BUILD) $(METAL_ECO) $(R141) $(R141_BUILD)

# Continuous integration: the test command of the README
ci:
	bash tests/ci.sh
