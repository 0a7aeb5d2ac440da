# Project checks

CHECKS := build/checks
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS = $(foreach master,$(SRAM_MASTERS),$(CHECK_KIT)/sg13g2_sram/verilog/$(master).v) \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Take the routed netlist once it exists, else write one from the placed database
CHECK_NETLIST ?= $(if $(wildcard $(BUILD)/final.v),$(BUILD)/final.v,$(CHECKS)/netlist/detail_place.v)

.PHONY: checks checks-bad equivalence equivalence-bad reset-check reset-check-routed reset-check-routed-bad \
    reset-check-bad scan-flush scan-flush-bad clock-report clock-report-bad tools-present

# Stop early when an implementation tool is missing
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "checks: required tool $$tool is missing"; exit 1; }; \
	done

checks: equivalence reset-check scan-flush clock-report
checks-bad: equivalence-bad reset-check-bad scan-flush-bad clock-report-bad

$(CHECKS)/netlist/detail_place.v: $(BUILD)/detail_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_COMMAND) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@echo "checks: wrote $@"

# Equivalence
# The netlist after layout is proved against the synthesized netlist register by register, and that one against
# the RTL with the stages of synthesis as hints. A direct proof of the layout against the RTL did not end in 40 minutes,
# because repair and the tree rebuild the logic that the hints describe.
EQ_DIR = $(CHECKS)/eqcheck
EQ_HINTS ?= $(BUILD)/synth/hints
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))
comma := ,
empty :=
space := $(empty) $(empty)

define eqcheck_job
	@rm -rf $(1) && mkdir -p $(1)/in
	@sed -e "s|@LIBERTY_FILES@|$(EQ_LIBERTY)|" -e "s|@TOP@|$(DESIGN)|" tools/eqcheck/$(2).yaml > $(1)/job.yaml
endef

define eqcheck_run
	@echo "checks: eqcheck $(2), log in $(1)/run.log"
	@cd "$$(realpath $(1))" && start=$$(date +%s) && \
	{ timeout 3600 eqcheck --config job.yaml > run.log 2>&1; code=$$?; } ; \
	grep -h 'Verdict:' run.log | tail -1 | sed "s/^.*Verdict:/eqcheck:/"; \
	echo "checks: eqcheck $(2) took $$(( $$(date +%s) - start )) s, exit $$code"; \
	test $$code -eq 0
endef

equivalence: $(BUILD)/synth.v $(CHECK_NETLIST) tools/eqcheck/reference.yaml tools/eqcheck/layout.yaml
	@test -f $(EQ_HINTS)/hints.lec || { echo "checks: no hints in $(EQ_HINTS), synthesize again"; exit 1; }
	$(call eqcheck_job,$(EQ_DIR)/reference,reference)
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(THREADS) \
	    --findings $(EQ_DIR)/reference/in/reference.findings -o $(EQ_DIR)/reference/in/reference.v $(RTL_FILES) \
	    > $(EQ_DIR)/reference/ref.log 2>&1 || { tail -20 $(EQ_DIR)/reference/ref.log; exit 1; }
	@python3 scripts/remove_ports.py $(FLOW_NETLIST) $(EQ_DIR)/reference/in/netlist.v --top $(DESIGN) --port scan_out
	@cp -r $(EQ_HINTS) $(EQ_DIR)/reference/in/hints
	$(call eqcheck_run,$(EQ_DIR)/reference,RTL against the synthesized netlist)
	$(call eqcheck_job,$(EQ_DIR)/layout,layout)
	@cp $(EQ_DIR)/reference/in/netlist.v $(EQ_DIR)/layout/in/synthesized.v
	@python3 scripts/remove_ports.py $(CHECK_NETLIST) $(EQ_DIR)/layout/in/netlist.v --top $(DESIGN) --port scan_out
	$(call eqcheck_run,$(EQ_DIR)/layout,synthesized netlist against $(CHECK_NETLIST))

# Both jobs must find a flip-flop whose reset is cut
equivalence-bad: $(BUILD)/synth.v $(CHECK_NETLIST) tools/eqcheck/reference.yaml tools/eqcheck/layout.yaml
	@test -f $(EQ_HINTS)/hints.lec || { echo "checks: no hints in $(EQ_HINTS), synthesize again"; exit 1; }
	$(call eqcheck_job,$(EQ_DIR)/reference_bad,reference)
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --threads $(THREADS) \
	    -o $(EQ_DIR)/reference_bad/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference_bad/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference_bad/ref.log; exit 1; }
	@python3 scripts/cut_reset.py $(BUILD)/synth.v $(EQ_DIR)/reference_bad/cut.v --port dma_valid
	@python3 scripts/remove_ports.py $(EQ_DIR)/reference_bad/cut.v $(EQ_DIR)/reference_bad/in/netlist.v \
	    --top $(DESIGN) --port scan_out
	@cp -r $(EQ_HINTS) $(EQ_DIR)/reference_bad/in/hints
	$(call eqcheck_job,$(EQ_DIR)/layout_bad,layout)
	@python3 scripts/remove_ports.py $(BUILD)/synth.v $(EQ_DIR)/layout_bad/in/synthesized.v --top $(DESIGN) --port scan_out
	@python3 scripts/cut_reset.py $(CHECK_NETLIST) $(EQ_DIR)/layout_bad/cut.v --port dma_valid
	@python3 scripts/remove_ports.py $(EQ_DIR)/layout_bad/cut.v $(EQ_DIR)/layout_bad/in/netlist.v --top $(DESIGN) --port scan_out
	@for job in reference_bad layout_bad; do \
	    if $(CHECK_MAKE) eqcheck-run EQ_RUN=$(EQ_DIR)/$$job; then \
	        echo "checks: eqcheck passed a netlist with a cut reset ($$job)"; exit 1; fi; \
	    grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ_DIR)/$$job/run.log \
	        || { echo "checks: eqcheck found no difference ($$job)"; exit 1; }; \
	done
	@echo "checks: eqcheck failed both netlists with a cut reset, as it must"

.PHONY: eqcheck-run
eqcheck-run:
	$(call eqcheck_run,$(EQ_RUN),$(notdir $(EQ_RUN)))

# Four-state reset check
RESET_DIR = $(CHECKS)/reset_check
RESET_TB = tests/reset_check/tb_reset_check.sv

define reset_run
	@mkdir -p $(RESET_DIR)
	@echo "checks: reset check of $(1), log in $(RESET_DIR)/$(1).log"
	@start=$$(date +%s); \
	timeout 900 poppy sim -DFUNCTIONAL -DDESIGN_TOP=$(DESIGN) -nospecify --threads $(THREADS) --top tb_reset_check $(2) \
	    $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(RESET_TB) > $(RESET_DIR)/$(1).log 2>&1; code=$$?; \
	grep -e '^reset check:' -e '^ERROR' $(RESET_DIR)/$(1).log; \
	echo "checks: reset check of $(1) took $$(( $$(date +%s) - start )) s, exit $$code"; \
	test $$code -eq 0 && grep -q '^reset check: [0-9]* passed, 0 failed' $(RESET_DIR)/$(1).log
endef

reset-check: $(BUILD)/synth.v $(RESET_TB)
	@failed=0; \
	$(CHECK_MAKE) reset-run RESET_NAME=rtl RESET_SOURCES="$(RTL_FILES)" || failed=1; \
	$(CHECK_MAKE) reset-run RESET_NAME=synthesized RESET_SOURCES=$(FLOW_NETLIST) || failed=1; \
	test $$failed -eq 0

# The same testbench on the routed netlist, with the spare cells, port buffers, tree and fill of the layout
reset-check-routed: $(BUILD)/final.v $(RESET_TB)
	@$(CHECK_MAKE) reset-run RESET_NAME=routed RESET_SOURCES=$(BUILD)/final.v

# The routed netlist with the reset of the dma_valid flip-flop cut, which the check must fail
reset-check-routed-bad: $(BUILD)/final.v $(RESET_TB)
	@mkdir -p $(RESET_DIR)
	@python3 scripts/cut_reset.py $(BUILD)/final.v $(RESET_DIR)/cut_routed.v --port dma_valid
	@if $(CHECK_MAKE) reset-run RESET_NAME=cut_routed RESET_SOURCES=$(RESET_DIR)/cut_routed.v; then \
	    echo "checks: the reset check passed a routed netlist with a cut reset"; exit 1; fi
	@grep -q '^reset check: dma_valid is' $(RESET_DIR)/cut_routed.log || { echo "checks: the cut reset was not seen"; exit 1; }
	@echo "checks: the reset check failed the routed netlist with a cut reset, as it must"

# Cut the reset of the dma_valid flip-flop, which holds its value while dma_ready is low
reset-check-bad: $(BUILD)/synth.v $(RESET_TB)
	@mkdir -p $(RESET_DIR)
	@python3 scripts/cut_reset.py $(FLOW_NETLIST) $(RESET_DIR)/cut.v --port dma_valid
	@if $(CHECK_MAKE) reset-run RESET_NAME=cut RESET_SOURCES=$(RESET_DIR)/cut.v; then \
	    echo "checks: the reset check passed a netlist with a cut reset"; exit 1; fi
	@grep -q '^reset check: dma_valid is' $(RESET_DIR)/cut.log || { echo "checks: the cut reset was not seen"; exit 1; }
	@echo "checks: the reset check failed the netlist with a cut reset, as it must"

.PHONY: reset-run
reset-run:
	$(call reset_run,$(RESET_NAME),$(RESET_SOURCES))

# Scan flush
SCAN_DIR = $(CHECKS)/scan_flush
SCAN_TB = tests/scan_flush/tb_scan_flush.sv tests/scan_flush/sg13g2_slgcp_1.v
SCAN_CHAINS = $(BUILD)/scan_chains.txt

# Simulate the cells from their Liberty functions, whose flip-flops load on the clock edge, because the kit's models
# let bits run through behind a clock tree without delays
$(SCAN_DIR)/cells.v:
	@mkdir -p $(@D)
	@gatesyn models --lib $(firstword $(SLOW_LIBS)) -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

define scan_run
	@python3 scripts/scan_lengths.py $(SCAN_CHAINS) $(SCAN_DIR)/$(1).f --netlist $(2) --chain-count 8
	@echo "checks: scan flush of $(2), log in $(SCAN_DIR)/$(1).log"
	@start=$$(date +%s); \
	timeout 900 poppy sim -DFUNCTIONAL -DDESIGN_TOP=$(DESIGN) --threads $(THREADS) --top tb_scan_flush -f $(SCAN_DIR)/$(1).f $(2) \
	    $(SCAN_DIR)/cells.v $(CHECK_SRAM_MODELS) $(SCAN_TB) > $(SCAN_DIR)/$(1).log 2>&1; code=$$?; \
	grep -e '^scan flush: .*chain' -e 'passed,' -e '^ERROR' $(SCAN_DIR)/$(1).log; \
	echo "checks: scan flush took $$(( $$(date +%s) - start )) s, exit $$code"; \
	test $$code -eq 0 && grep -q '^scan flush: [0-9]* passed, 0 failed' $(SCAN_DIR)/$(1).log
endef

scan-flush: $(CHECK_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v $(SCAN_TB)
	$(call scan_run,netlist,$(CHECK_NETLIST))

# Tie one scan input in the middle of chain 3 low
scan-flush-bad: $(CHECK_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v $(SCAN_TB)
	@python3 scripts/cut_scan.py $(CHECK_NETLIST) $(SCAN_DIR)/cut.v --chains $(SCAN_CHAINS) --chain 3 --position 1000
	@if $(CHECK_MAKE) scan-run SCAN_NAME=cut SCAN_NETLIST=$(SCAN_DIR)/cut.v; then \
	    echo "checks: the scan flush passed a broken chain"; exit 1; fi
	@grep -q 'chain 3 of [0-9]* flops failed' $(SCAN_DIR)/cut.log || { echo "checks: the broken chain was not seen"; exit 1; }
	@echo "checks: the scan flush failed the broken chain, as it must"

.PHONY: scan-run
scan-run:
	$(call scan_run,$(SCAN_NAME),$(SCAN_NETLIST))

# Clock report at both corners, on the routed database with its extraction
CLOCK_DIR = $(CHECKS)/clock_report
CLOCK_DB ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/detail_place.odb)
CLOCK_SPEF ?= $(if $(wildcard $(BUILD)/final.spef),$(BUILD)/final.spef)

define clock_run
	@mkdir -p $(CLOCK_DIR)
	@echo "checks: clock report of $(2) at the $(1) corner, log in $(CLOCK_DIR)/$(3)_$(1).log"
	@CLOCK_CORNER=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(4) CLOCK_SDC=$(SDC) $(PNR_COMMAND) scripts/clock_report.tcl \
	    > $(CLOCK_DIR)/$(3)_$(1).log 2>&1; code=$$?; \
	grep '^clock report:' $(CLOCK_DIR)/$(3)_$(1).log; \
	test $$code -eq 0 && grep -q '^clock report: [0-9]* passed, 0 failed' $(CLOCK_DIR)/$(3)_$(1).log
endef

clock-report: $(CLOCK_DB) scripts/clock_report.tcl
	@failed=0; \
	$(CHECK_MAKE) clock-run CLOCK_RUN_CORNER=slow CLOCK_RUN_NAME=layout || failed=1; \
	$(CHECK_MAKE) clock-run CLOCK_RUN_CORNER=fast CLOCK_RUN_NAME=layout || failed=1; \
	test $$failed -eq 0

# The placed database has ideal clocks and no extraction, so the report must fail on it
clock-report-bad: $(BUILD)/detail_place.odb scripts/clock_report.tcl
	@if $(CHECK_MAKE) clock-run CLOCK_RUN_CORNER=slow CLOCK_RUN_NAME=placed \
	    CLOCK_DB=$(BUILD)/detail_place.odb CLOCK_SPEF=; then \
	    echo "checks: the clock report passed a design without a tree"; exit 1; fi
	@grep -q 'no clock tree is built for clk' $(CLOCK_DIR)/placed_slow.log || { echo "checks: the missing tree was not seen"; exit 1; }
	@echo "checks: the clock report failed the design without a tree, as it must"

.PHONY: clock-run
clock-run:
	$(call clock_run,$(CLOCK_RUN_CORNER),$(CLOCK_DB),$(CLOCK_RUN_NAME),$(CLOCK_SPEF))

# Register inputs that a functional change alters: the equivalence job between the old and the new synthesized
# netlist (their new registers cut to inputs) must end NOT-EQUIVALENT with every difference listed and none undecided,
# or EQUIVALENT when the change alters nothing. The differences go to changed.txt as REGISTER:PIN.
# eqcheck may stop once it has found differences, with the rest of the points undecided and the list marked as cut
# short. The flip-flops whose inputs it found to differ are then taken out of both netlists, each output driven by a
# buffer from a new input of both (scripts/eco_diff.py cut-points), and the job runs again on the points left, for
# up to EQ_DIFF_ROUNDS rounds, until one ends with its list complete or EQUIVALENT. The union of the rounds, in the
# order of the registers in the new netlist, is the difference list; a list found in one round keeps eqcheck's order.
EQ_DIFF_ROUNDS ?= 8

# The judge of one round: $(1) report, $(2) exit code, $(3) the round's differences. Exit 0: the list is complete;
# 3: differences found, points left undecided; anything else fails.
eco_diff_judge = python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); code = int(sys.argv[2]); \
    said = r["exit_code"]; said == code or sys.exit(f"checks: the report says exit {said}, eqcheck ended with {code}"); \
    code == 0 and (open(sys.argv[3], "w").close(), sys.exit(0)); \
    d = r["diagnosis"]; c = r["comparison"]; \
    (d.get("unmatched") or d.get("open")) and sys.exit("checks: the difference list is not complete"); \
    d["failing"] or sys.exit("checks: NOT-EQUIVALENT with no difference listed"); \
    names = [f["golden"] for f in d["failing"]]; \
    open(sys.argv[3], "w").write("".join(n + "\n" for n in names)); \
    left = d.get("undecided") or c.get("differences_truncated"); \
    print(f"checks: {len(names)} register inputs differ" + (", points left undecided" if left else "")); \
    sys.exit(3 if left else 0)' $(1) $(2) $(3)

.PHONY: eco-diff-run
eco-diff-run:
	@rm -rf $(EQ_DIFF)/rounds $(EQ_DIFF)/changed.txt $(EQ_DIFF)/job_* $(EQ_DIFF)/in_* && mkdir -p $(EQ_DIFF)/rounds
	@round=1; inputs=$(EQ_DIFF)/in; job=$(EQ_DIFF)/job; cut=0; lists=""; \
	while :; do \
	    rm -rf $$job && mkdir -p $$job/in || exit 1; \
	    sed -e "s|@LIBERTY_FILES@|$(EQ_LIBERTY)|" -e "s|@TOP@|$(DESIGN)|" tools/eqcheck/layout.yaml > $$job/job.yaml; \
	    cp $$inputs/netlist.v $$job/in/netlist.v && cp $$inputs/synthesized.v $$job/in/synthesized.v || exit 1; \
	    echo "checks: eqcheck of the old against the new synthesized netlist, round $$round, log in $$job/run.log"; \
	    ( cd "$$(realpath $$job)" && timeout 3600 eqcheck --config job.yaml > run.log 2>&1 ); code=$$?; \
	    grep -h 'Verdict:' $$job/run.log | tail -1 | sed "s/^.*Verdict:/eqcheck:/"; \
	    case $$code in 0|1) ;; *) echo "checks: eqcheck gave no answer (exit $$code)"; exit 1;; esac; \
	    $(call eco_diff_judge,$$job/report.json,$$code,$(EQ_DIFF)/rounds/$$round.txt); status=$$?; \
	    lists="$$lists $(EQ_DIFF)/rounds/$$round.txt"; \
	    case $$status in 0) break;; 3) ;; *) exit 1;; esac; \
	    if [ $$round -ge $(EQ_DIFF_ROUNDS) ]; then echo "checks: points still undecided after $$round rounds"; exit 1; fi; \
	    next=$$((round + 1)); mkdir -p $(EQ_DIFF)/in_$$next; \
	    python3 scripts/eco_diff.py cut-points --old $$inputs/netlist.v --new $$inputs/synthesized.v \
	        --points $(EQ_DIFF)/rounds/$$round.txt --out-old $(EQ_DIFF)/in_$$next/netlist.v \
	        --out-new $(EQ_DIFF)/in_$$next/synthesized.v --start $$cut $(addprefix --lib ,$(SLOW_LIBS)) || exit 1; \
	    cut=$$((cut + $$(wc -l < $(EQ_DIFF)/rounds/$$round.txt))); \
	    inputs=$(EQ_DIFF)/in_$$next; job=$(EQ_DIFF)/job_$$next; round=$$next; \
	done; \
	if [ $$round -eq 1 ]; then cp $(EQ_DIFF)/rounds/1.txt $(EQ_DIFF)/changed.txt; \
	else python3 scripts/eco_diff.py order --new $(EQ_DIFF)/in/synthesized.v --points $$lists \
	    --out $(EQ_DIFF)/changed.txt || exit 1; fi; \
	echo "checks: $$(wc -l < $(EQ_DIFF)/changed.txt) register inputs differ, found in $$round rounds"
