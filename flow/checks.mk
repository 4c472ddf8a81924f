# Scan stitching and the checks of the layout, after tools/checks.mk

CHECKS_DIR := $(BUILD)/checks

.PHONY: bench_netlist bench_netlist_faults
.PHONY: stitch check_scan check_scan_faults scan_shift scan_shift_faults \
    reset_xcheck reset_xcheck_faults bist_tap bist_tap_faults report_slvt \
    report_hold_area report_utilization report_clock report_capture report_capture_fast report_faults checks \
    checks_faults bench_select_fault

# scan chains, stitched after global placement
SCAN_CHAINS := $(BUILD)/scan_chains.txt

$(eval $(call layout_stage,3_1_stitch,scan_stitch,$(BUILD)/3_1_global.odb $(FLOORPLAN_SETTINGS) flow/scan_common.tcl))

$(SCAN_CHAINS): $(BUILD)/3_1_stitch.odb

stitch: $(BUILD)/3_1_stitch.odb

# Each layout fault spoils a copy of a database, and of the chain file
# where there is one, and the check that its "check:" line names must then
# fail with the message on its "expect:" line, in the mode of its "mode:"
# line (func where it has none). $(1) is the list of faults, $(2) the
# database that they spoil.
define run_layout_faults
	@mkdir -p $(CHECKS_DIR)/faults
	@for fault in $(1); do \
	    name=$$(basename $$fault .tcl); \
	    out=$(CHECKS_DIR)/faults/$$name; \
	    check=$$(sed -n 's/^# check: //p' $$fault); \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    mode=$$(sed -n 's/^# mode: //p' $$fault); \
	    $(call layout_check,$$fault,$$out.make.log,FAULT_DB_IN=$(2) FAULT_CHAINS_IN=$(SCAN_CHAINS) \
	        FAULT_DB_OUT=$$out.odb FAULT_CHAINS_OUT=$$out.chains.txt) \
	        || { echo "$$name: the fault could not be made, see $$out.make.log"; exit 1; }; \
	    if $(call layout_check,$$check,$$out.log,CHECK_DB=$$out.odb CHECK_CHAINS=$$out.chains.txt CHECK_MODE=$${mode:-func}); then \
	        echo "$$name: $$check passed on a spoiled design"; exit 1; \
	    fi; \
	    grep -q "$$expect" $$out.log || { echo "$$name: failed without '$$expect', see $$out.log"; exit 1; }; \
	    echo "$$name: fails as it should: $$(grep -m1 "$$expect" $$out.log)"; \
	    rm -f $$out.odb; \
	done
endef

# scan chains against the targets and the chain file
CHECK_SCAN_DB ?= $(BUILD)/3_1_stitch.odb
SCAN_FAULTS := $(sort $(wildcard tests/faults/scan_*.tcl))

check_scan: $(CHECK_SCAN_DB) $(SCAN_CHAINS)
	$(call run_layout,flow/check_scan.tcl,check_scan,CHECK_DB=$(CHECK_SCAN_DB) CHECK_CHAINS=$(SCAN_CHAINS))
	@grep -E "^(ok|FAIL|check_scan)" $(BUILD)/logs/check_scan.log

check_scan_faults: $(CHECK_SCAN_DB) $(SCAN_CHAINS) flow/check_scan.tcl $(SCAN_FAULTS)
	$(call run_layout_faults,$(SCAN_FAULTS),$(CHECK_SCAN_DB))

# Gate-level simulations of the stitched netlist, later of the final one
SIM_DB ?= $(BUILD)/3_1_stitch.odb
SIM_NETLIST := $(CHECKS_DIR)/$(basename $(notdir $(SIM_DB))).v
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/models/cells_$(vt).v)
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
NETLIST_FAULT := tests/faults/netlist_fault.py

$(SIM_NETLIST): $(SIM_DB) flow/scan_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	$(call run_layout,flow/scan_netlist.tcl,scan_netlist,NETLIST_DB=$(SIM_DB) NETLIST_OUT=$@)

# The kit models only the regular threshold, so the low and super-low
# threshold cells are the same models under their own names.
$(CHECKS_DIR)/models/cells_%.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(dir $@)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# $(1) is the netlist, $(2) the testbench; the list goes to stdout.
file_list = printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) $(2)

scan_shift: $(SIM_NETLIST) $(CELL_MODELS) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv
	@$(call file_list,$(SIM_NETLIST),tests/scan/scan_shift_tb.sv) > $(CHECKS_DIR)/scan_shift.f
	@$(call simulate,$(CHECKS_DIR)/scan_shift.f,scan_shift_tb,+chains=$(SCAN_CHAINS),$(CHECKS_DIR)/scan_shift.log) \
	    || { tail -20 $(CHECKS_DIR)/scan_shift.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/scan_shift.log

reset_xcheck: $(SIM_NETLIST) $(CELL_MODELS) tests/scan/reset_xcheck_tb.sv
	@$(call file_list,$(SIM_NETLIST),tests/scan/reset_xcheck_tb.sv) > $(CHECKS_DIR)/reset_xcheck.f
	@$(call simulate,$(CHECKS_DIR)/reset_xcheck.f,reset_xcheck_tb,,$(CHECKS_DIR)/reset_xcheck.log) \
	    || { tail -20 $(CHECKS_DIR)/reset_xcheck.log; exit 1; }
	@tail -2 $(CHECKS_DIR)/reset_xcheck.log

# Each netlist fault with its testbench and the message that the run must
# fail with: fault:testbench:message, with + for a space in the message.
NETLIST_FAULTS_SHIFT := shift_skip:scan_shift_tb:chain+6:+bit shift_open:scan_shift_tb:came+out+as+x
NETLIST_FAULTS_RESET := ready_open:reset_xcheck_tb:s_axis_pix_tready+is idcode_lost:reset_xcheck_tb:not+IDCODE

define run_netlist_faults
	@mkdir -p $(CHECKS_DIR)/faults
	@for entry in $(1); do \
	    fault=$${entry%%:*}; rest=$${entry#*:}; bench=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr + ' '); \
	    out=$(CHECKS_DIR)/faults/$$fault; \
	    python3 $(NETLIST_FAULT) $$fault $(SIM_NETLIST) $(SCAN_CHAINS) $$out.v || exit 1; \
	    $(call file_list,$$out.v,tests/scan/$$bench.sv) > $$out.f; \
	    if $(call simulate,$$out.f,$$bench,+chains=$(SCAN_CHAINS),$$out.log); then \
	        echo "$$fault: $$bench passed on a spoiled netlist"; exit 1; \
	    fi; \
	    grep -q "$$expect" $$out.log || { echo "$$fault: failed without '$$expect', see $$out.log"; exit 1; }; \
	    echo "$$fault: fails as it should: $$(grep -m1 "$$expect" $$out.log | sed 's/^ *//')"; \
	    rm -f $$out.v; \
	done
endef

scan_shift_faults: $(SIM_NETLIST) $(CELL_MODELS) $(SCAN_CHAINS) $(NETLIST_FAULT) tests/scan/scan_shift_tb.sv
	$(call run_netlist_faults,$(NETLIST_FAULTS_SHIFT))

reset_xcheck_faults: $(SIM_NETLIST) $(CELL_MODELS) $(SCAN_CHAINS) $(NETLIST_FAULT) tests/scan/reset_xcheck_tb.sv
	$(call run_netlist_faults,$(NETLIST_FAULTS_RESET))

# BIST started and read through the TAP, once on clean macros and once for
# each macro here with bit 0 of its word 5 stuck at 1. An entry is the text
# that picks the macro's instance and the fail bit that must be set alone.
BIST_PLANTED := u_mem_s1b2:6 g_lane[2]:10

bist_tap: $(SIM_NETLIST) $(CELL_MODELS) tests/scan/bist_tap_tb.sv
	@$(call file_list,$(SIM_NETLIST),tests/scan/bist_tap_tb.sv) > $(CHECKS_DIR)/bist_tap.f
	@$(call simulate,$(CHECKS_DIR)/bist_tap.f,bist_tap_tb,,$(CHECKS_DIR)/bist_tap.log) \
	    || { tail -20 $(CHECKS_DIR)/bist_tap.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/bist_tap.log
	@for entry in $(BIST_PLANTED); do \
	    macro=$${entry%%:*}; bit=$${entry#*:}; \
	    out=$(CHECKS_DIR)/bist_tap_$$(echo $$macro | tr -d '[]').log; \
	    $(call simulate,$(CHECKS_DIR)/bist_tap.f,bist_tap_tb,"+sram_fault=$$macro" +expect_fail=$$bit,$$out) \
	        || { tail -20 $$out; exit 1; }; \
	    tail -1 $$out; \
	done

# The clean run's expectation with a stuck bit in one macro must fail.
BIST_SPOILED := u_mem_s0b1

bist_tap_faults: $(SIM_NETLIST) $(CELL_MODELS) tests/scan/bist_tap_tb.sv
	@mkdir -p $(CHECKS_DIR)/faults
	@out=$(CHECKS_DIR)/faults/bist_stuck; \
	$(call file_list,$(SIM_NETLIST),tests/scan/bist_tap_tb.sv) > $$out.f; \
	if $(call simulate,$$out.f,bist_tap_tb,+sram_fault=$(BIST_SPOILED),$$out.log); then \
	    echo "bist_stuck: bist_tap_tb passed with a stuck bit in $(BIST_SPOILED)"; exit 1; \
	fi; \
	grep -q "fail bits" $$out.log || { echo "bist_stuck: failed without 'fail bits', see $$out.log"; exit 1; }; \
	echo "bist_stuck: fails as it should: $$(grep -m1 "fail bits" $$out.log | sed 's/^ *//')"

# Figures of the latest database, each on a line "FIGURE name value". The
# clock figures fail with nothing to judge until the tree is built. A hold
# step that lists the cells it adds passes the list as HOLD_LIST.
REPORT_DB ?= $(BUILD)/3_2_detail.odb
HOLD_LIST ?=
CLOCK_SPEF ?=
REPORTS := slvt hold_area utilization clock capture
REPORT_FAULTS := $(sort $(wildcard tests/faults/report_*.tcl))

$(foreach report,$(REPORTS),report_$(report)): report_%: $(REPORT_DB) flow/check_%.tcl
	$(call run_layout,flow/check_$*.tcl,report_$*,CHECK_DB=$(REPORT_DB) CLOCK_SPEF=$(CLOCK_SPEF) HOLD_LIST=$(HOLD_LIST))
	@grep "^FIGURE" $(BUILD)/logs/report_$*.log

# The capture race of check_capture at the fast corner as well, with the
# fast libraries and, once routed, the fast parasitics.
CLOCK_SPEF_FAST ?=

report_capture_fast: $(REPORT_DB) flow/check_capture.tcl
	$(call run_layout,flow/check_capture.tcl,report_capture_fast,CHECK_DB=$(REPORT_DB) CHECK_CORNER=fast \
	    CLOCK_SPEF=$(CLOCK_SPEF_FAST) STD_LIBS_FAST="$(STD_LIBS_FAST)")
	@grep "^FIGURE" $(BUILD)/logs/report_capture_fast.log

# Each report is also run on a database that is not there.
report_faults: $(REPORT_DB) $(REPORT_FAULTS) $(foreach report,$(REPORTS),flow/check_$(report).tcl)
	$(call run_layout_faults,$(REPORT_FAULTS),$(REPORT_DB))
	@for report in $(REPORTS); do \
	    out=$(CHECKS_DIR)/faults/report_$${report}_missing.log; \
	    if $(call layout_check,flow/check_$$report.tcl,$$out,CHECK_DB=$(CHECKS_DIR)/no_such.odb); then \
	        echo "check_$$report passed without its database"; exit 1; \
	    fi; \
	    grep -q "cannot read" $$out || { echo "check_$$report failed without 'cannot read', see $$out"; exit 1; }; \
	    echo "report_$${report}_missing: fails as it should: $$(grep -m1 "cannot read" $$out)"; \
	done

checks: check_scan scan_shift reset_xcheck bist_tap $(foreach report,$(REPORTS),report_$(report)) \
    report_capture_fast

checks_faults: check_scan_faults scan_shift_faults reset_xcheck_faults bist_tap_faults report_faults \
    bench_select_fault bench_netlist_faults

# The RTL's check on row-cache reads, run in the bench with its limit
# lowered from 320 pixels to 100, must stop the run with a failed assertion
# in the walker.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench_select_fault: $(CELL_MODELS) $(BENCH_FILES) $(RTL_FILES)
	@mkdir -p $(CHECKS_DIR)/faults
	@printf '%s\n' $(CELL_MODELS) $(BENCH_FILES) $(RTL_FILES) > $(CHECKS_DIR)/faults/bench_select.f
	@if $(call simulate,$(CHECKS_DIR)/faults/bench_select.f,musanze_enc_tb,+define+ROW_CACHE_READ_LIMIT=100 +test=ctxdist,$(CHECKS_DIR)/faults/bench_select.log); then \
	    echo "bench_select_fault: the bench ran through with the limit lowered"; exit 1; \
	fi
	@grep -q "pyr_walker.sv" $(CHECKS_DIR)/faults/bench_select.log \
	    || { echo "bench_select_fault: the run failed without the walker's assertion, see $(CHECKS_DIR)/faults/bench_select.log"; exit 1; }
	@echo "bench_select_fault: fails as it should: $$(grep -m1 'pyr_walker.sv' $(CHECKS_DIR)/faults/bench_select.log)"

# The bench on the placed netlist, in CI: every run that the bench lists, on
# the netlist in place of the RTL, with the macros' models and the cells'
# models, four-state from x. It stands in where the equivalence job can't
# show a fault (the row cache's read multiplexers, see signoff/pending).
# Sign-off runs the bench on the synthesized and the final netlist itself,
# so this target is not part of the checks on the final database. A run
# passes only when the simulator ends with exit 0 and the log's last line is
# BENCH PASS with no ERROR line before it. A ~ in an entry stands for a space.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
# The bench holds twelve runs at most, and the sign-off configuration lists
# the directed runs beyond them as an extra bench of the same testbench.
EXTRA_RUNS := $(shell python3 -c 'import tomllib; print(" ".join(p.replace(" ", "~") for entry in tomllib.load(open("signoff/musanze_enc.toml", "rb"))["extra_bench"] for p in entry["plusargs"]))')
BENCH_RUNS += $(EXTRA_RUNS)
BENCH_NETLIST_DIR := $(CHECKS_DIR)/bench_netlist
BENCH_NETLIST_SUFFIX := $(filter-out tb/models/%,$(BENCH_FILES))

# $(1) the netlist, $(2) the list file, $(3) the plusargs, $(4) the log;
# the shell's status is the run's.
define bench_on_netlist
	{ printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) $(BENCH_NETLIST_SUFFIX) > $(2) && \
	  $(call simulate,$(2),$(BENCH_TOP),$(3),$(4)) && \
	  [ "$$(tail -n 1 $(4))" = "BENCH PASS" ] && ! grep -q "^ERROR" $(4); }
endef

bench_netlist: $(SIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) design.json signoff/musanze_enc.toml
	@rm -rf $(BENCH_NETLIST_DIR) && mkdir -p $(BENCH_NETLIST_DIR)
	@total=0; passed=0; \
	for entry in $(BENCH_RUNS); do \
	    args=$$(echo $$entry | tr '~' ' '); name=$$(echo $$entry | tr -c 'a-z0-9_\n' '_' | sed 's/^_*//'); \
	    log=$(BENCH_NETLIST_DIR)/$$name.log; total=$$((total + 1)); \
	    if $(call bench_on_netlist,$(SIM_NETLIST),$(BENCH_NETLIST_DIR)/bench.f,$$args,$$log); then \
	        passed=$$((passed + 1)); echo "bench_netlist: $$args: BENCH PASS"; \
	    else \
	        echo "bench_netlist: $$args: failed, see $$log"; grep -m 3 "ERROR\|BENCH FAIL" $$log; \
	    fi; \
	done; \
	grep -h "^FIGURE bins_per_lane_cycle\|^FIGURE mpixel_per_s" $(BENCH_NETLIST_DIR)/test_workload.log \
	    | sed 's/^FIGURE /FIGURE netlist_/'; \
	echo "FIGURE bench_netlist_runs_passed $$passed of $$total"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]

# The bench on a netlist with one fault must fail, with the message given:
# fault option:message, with + for a space. The gate before a tile-buffer
# write enable inverted leaves the output unknown; a gate of the row cache's
# read multiplexers inverted makes a chunk differ from the model's; the gate
# before a chunk slot's clock-gate enable inverted, and a row-cache storage
# flip-flop clocked past its clock gate, leave the output unknown; byte 0
# of a chunk slot clocked by the other slot's gate makes a chunk differ. The
# flip-flop that --clock-bypass moves, byte 0 of a chunk slot, is not among
# them: it loads past its gate only while its slot is empty, so the fault
# does not show at the ports, and the bench passes on it.
GATE_FAULT := tests/faults/equiv_gate_swap.py
BENCH_NETLIST_FAULTS := default:is+unknown --cache-read:differs --clock-enable:is+unknown \
    --clock-bypass-cache:is+unknown --clock-other-gate:differs

bench_netlist_faults: $(SIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(GATE_FAULT)
	@mkdir -p $(CHECKS_DIR)/faults
	@for entry in $(BENCH_NETLIST_FAULTS); do \
	    option=$${entry%%:*}; expect=$$(echo $${entry#*:} | tr + ' '); \
	    name=bench_netlist_$$(echo $$option | tr -d '-'); out=$(CHECKS_DIR)/faults/$$name; \
	    python3 $(GATE_FAULT) $$(echo $$option | sed 's/^default$$//') $(SIM_NETLIST) $$out.v || exit 1; \
	    if $(call bench_on_netlist,$$out.v,$$out.f,+test=ctxdist,$$out.log); then \
	        echo "$$name: the bench passed on a netlist with an inverted gate"; exit 1; \
	    fi; \
	    grep -q "$$expect" $$out.log || { echo "$$name: failed without '$$expect', see $$out.log"; exit 1; }; \
	    echo "$$name: fails as it should: $$(grep -m1 "$$expect" $$out.log)"; \
	    rm -f $$out.v; \
	done

# Which of the bench's runs fail on each gate fault, on the netlist of SIM_DB,
# with the fault that the ports cannot show (--clock-bypass) among them. A
# run that passes on a fault is reported, not judged; a run that ends
# without a verdict fails the target.
FAULT_MATRIX_DIR := $(CHECKS_DIR)/fault_matrix
FAULT_MATRIX := $(foreach entry,$(BENCH_NETLIST_FAULTS) --clock-bypass:,$(firstword $(subst :, ,$(entry))))

.PHONY: bench_netlist_fault_matrix
bench_netlist_fault_matrix: $(foreach option,$(FAULT_MATRIX),$(FAULT_MATRIX_DIR)/$(subst -,,$(option)).txt)
	@cat $^

$(FAULT_MATRIX_DIR)/%.txt: $(SIM_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(GATE_FAULT)
	@rm -rf $(FAULT_MATRIX_DIR)/$* && mkdir -p $(FAULT_MATRIX_DIR)/$*
	@option=$$(for o in $(FAULT_MATRIX); do [ "$$(echo $$o | tr -d '-')" = "$*" ] && echo $$o; done); \
	[ -n "$$option" ] || { echo "$*: no such fault"; exit 1; }; \
	out=$(FAULT_MATRIX_DIR)/$*; \
	python3 $(GATE_FAULT) $$(echo $$option | sed 's/^default$$//') $(SIM_NETLIST) $$out/net.v || exit 1; \
	failed=0; total=0; \
	for entry in $(BENCH_RUNS); do \
	    args=$$(echo $$entry | tr '~' ' '); name=$$(echo $$entry | tr -c 'a-z0-9_\n' '_' | sed 's/^_*//'); \
	    log=$$out/$$name.log; total=$$((total + 1)); \
	    if $(call bench_on_netlist,$$out/net.v,$$out/bench.f,$$args,$$log); then \
	        echo "$*: $$args: passed" >> $@.new; \
	    else \
	        tail -n 1 $$log | grep -q "^BENCH FAIL\|^BENCH PASS" \
	            || { echo "$*: $$args: no verdict, see $$log"; exit 1; }; \
	        failed=$$((failed + 1)); \
	        echo "$*: $$args: failed: $$(grep -m1 "^ERROR" $$log | cut -c1-100)" >> $@.new; \
	    fi; \
	done; \
	echo "$*: $$failed of $$total runs fail" >> $@.new; \
	rm -f $$out/net.v; \
	mv $@.new $@

# Random runs of the bench on the RTL. For each seed, model/gen_random.py
# writes a stream of tiles of random kinds (noise, flat, checkerboard,
# spikes, quiet noise, wrapping ramps, bands, radiograph windows and extreme
# values), some of them malformed as the input rules allow, and the bench
# runs it at full rate and with random input gaps and output stalls. A run
# passes only with exit code 0, no ERROR line and BENCH PASS as its last
# line. RANDOM_SEEDS picks the seeds (CI runs the first 100), and
# RANDOM_DESIGN the design, the RTL unless a netlist is named.
RANDOM_SEEDS ?= $(shell seq 1 100)
RANDOM_DESIGN ?= $(RTL_FILES)
RANDOM_TILES ?= 6
RANDOM_DIR := $(CHECKS_DIR)/bench_random
RANDOM_MODEL := model/gen_random.py model/gen_cases.py model/musanze_model.py

# $(1) the folder, $(2) the cases' folder, $(3) the runs of each seed, $(4)
# the seeds; writes the file list and the runs
define random_rows
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RANDOM_DESIGN) $(BENCH_NETLIST_SUFFIX) > $(1)/bench.f && \
	for seed in $(4); do \
	    for test in $(3); do \
	        echo "+test=$$test +seed=$$seed +case_dir=$(abspath $(2))/seed_$$seed"; \
	    done; \
	done > $(1)/runs.txt
endef

# $(1) the folder, $(2) the target; prints one line a failed run and the
# count, and fails unless every run passed
define random_judge
	total=0; passed=0; \
	while read -r args; do \
	    total=$$((total + 1)); log=$(1)/logs/$$total.log; \
	    if [ "$$(cat $(1)/logs/$$total.status 2>/dev/null)" = "0" ] && [ -f $$log ] \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^ERROR" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "$(2): $$args: failed, see $$log"; grep -m 2 "^ERROR\|BENCH FAIL" $$log 2>/dev/null; \
	    fi; \
	done < $(1)/runs.txt; \
	echo "FIGURE $(2)_runs_passed $$passed of $$total"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]
endef

.PHONY: bench_random bench_random_fault
bench_random: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RANDOM_DESIGN) $(RANDOM_MODEL)
	@rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR)/cases
	@printf '%s\n' $(RANDOM_SEEDS) | $(PIN) xargs -P $(THREADS) -n 4 python3 model/gen_random.py \
	    --out $(RANDOM_DIR)/cases --tiles $(RANDOM_TILES) --malformed > $(RANDOM_DIR)/cases.txt \
	    || { echo "bench_random: the model could not write the cases"; exit 1; }
	@$(call random_rows,$(RANDOM_DIR),$(RANDOM_DIR)/cases,random random_stalls,$(RANDOM_SEEDS))
	@$(call simulate_batch,$(RANDOM_DIR)/bench.f,$(BENCH_TOP),$(RANDOM_DIR)/runs.txt,$(RANDOM_DIR)/logs,$(RANDOM_DIR)/batch.log) \
	    || { echo "bench_random: the simulator stopped, see $(RANDOM_DIR)/batch.log"; exit 1; }
	@$(call random_judge,$(RANDOM_DIR),bench_random)

# The same runs of one seed with one payload byte of the expected chunks
# changed must fail, each with a chunk that differs.
RANDOM_FAULT_DIR := $(CHECKS_DIR)/faults/bench_random

bench_random_fault: RANDOM_SEEDS := 3
bench_random_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RANDOM_DESIGN) $(RANDOM_MODEL) tests/faults/chunk_byte.py
	@rm -rf $(RANDOM_FAULT_DIR) && mkdir -p $(RANDOM_FAULT_DIR)/cases
	@python3 model/gen_random.py --out $(RANDOM_FAULT_DIR)/cases --tiles $(RANDOM_TILES) --malformed $(RANDOM_SEEDS) \
	    > $(RANDOM_FAULT_DIR)/cases.txt || { echo "bench_random_fault: the model could not write the case"; exit 1; }
	@python3 tests/faults/chunk_byte.py $(RANDOM_FAULT_DIR)/cases/seed_$(RANDOM_SEEDS)/chunks.hex
	@$(call random_rows,$(RANDOM_FAULT_DIR),$(RANDOM_FAULT_DIR)/cases,random random_stalls,$(RANDOM_SEEDS))
	@$(call simulate_batch,$(RANDOM_FAULT_DIR)/bench.f,$(BENCH_TOP),$(RANDOM_FAULT_DIR)/runs.txt,$(RANDOM_FAULT_DIR)/logs,$(RANDOM_FAULT_DIR)/batch.log) \
	    || { echo "bench_random_fault: the simulator stopped, see $(RANDOM_FAULT_DIR)/batch.log"; exit 1; }
	@if ( $(call random_judge,$(RANDOM_FAULT_DIR),bench_random) ) > $(RANDOM_FAULT_DIR)/judge.txt; then \
	    echo "bench_random_fault: the runs passed with a changed chunk"; exit 1; fi
	@for run in 1 2; do \
	    grep -q "chunk [0-9]* differs" $(RANDOM_FAULT_DIR)/logs/$$run.log \
	        || { echo "bench_random_fault: run $$run failed without a chunk that differs, see $(RANDOM_FAULT_DIR)/logs/$$run.log"; exit 1; }; \
	done
	@echo "bench_random_fault: fails as it should: $$(grep -m1 'FIGURE' $(RANDOM_FAULT_DIR)/judge.txt)"

# Random runs with one reset in mid-traffic: the core, the fabric or the TAP
# reset at a point drawn from the seed, on cases of RESET_TILES tiles with
# at least RESET_FRAMES frames, so that a frame start usually follows the
# core reset. The model also writes the output expected after a core reset
# for each tuser beat whose own tile is discarded. Two runs pair events: the
# core and the fabric reset overlapping in either order (random_reset_pair),
# and MBIST_RUN loaded while the core is in reset (random_bist_in_reset).
# Each run is judged as in bench_random.
RESET_SEEDS ?= $(shell seq 1 30)
RESET_TILES ?= 8
RESET_FRAMES ?= 3
RESET_RUNS ?= random_reset_core random_reset_ahb random_reset_tap random_reset_pair random_bist_in_reset
RESET_DIR := $(CHECKS_DIR)/bench_random_reset
RESET_CASE_OPTIONS = --tiles $(RESET_TILES) --frames $(RESET_FRAMES) --malformed --restarts

.PHONY: bench_random_reset bench_random_reset_fault
bench_random_reset: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RANDOM_DESIGN) $(RANDOM_MODEL)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)/cases
	@printf '%s\n' $(RESET_SEEDS) | $(PIN) xargs -P $(THREADS) -n 2 python3 model/gen_random.py \
	    --out $(RESET_DIR)/cases $(RESET_CASE_OPTIONS) > $(RESET_DIR)/cases.txt \
	    || { echo "bench_random_reset: the model could not write the cases"; exit 1; }
	@$(call random_rows,$(RESET_DIR),$(RESET_DIR)/cases,$(RESET_RUNS),$(RESET_SEEDS))
	@$(call simulate_batch,$(RESET_DIR)/bench.f,$(BENCH_TOP),$(RESET_DIR)/runs.txt,$(RESET_DIR)/logs,$(RESET_DIR)/batch.log) \
	    || { echo "bench_random_reset: the simulator stopped, see $(RESET_DIR)/batch.log"; exit 1; }
	@$(call random_judge,$(RESET_DIR),bench_random_reset)

# The core reset runs on a copy of the pixel input that does not code the
# first complete tile after the reset as a frame start must fail with a
# chunk that differs. Seed 11's core reset restarts coding at a tuser beat
# whose tile is discarded, so the next tile must carry the frame-start flag.
RESET_FAULT_DIR := $(CHECKS_DIR)/faults/bench_random_reset
RESET_FAULT_SEED := 11
RESTART_FAULT := tests/faults/rtl_restart_frame.py

bench_random_reset_fault: RESET_SEEDS := $(RESET_FAULT_SEED)
bench_random_reset_fault: RESET_RUNS := random_reset_core
bench_random_reset_fault: RANDOM_DESIGN := $(patsubst rtl/pix_in.sv,$(RESET_FAULT_DIR)/pix_in.sv,$(RTL_FILES))
bench_random_reset_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RTL_FILES) $(RANDOM_MODEL) $(RESTART_FAULT)
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)/cases
	@python3 $(RESTART_FAULT) rtl/pix_in.sv $(RESET_FAULT_DIR)/pix_in.sv
	@python3 model/gen_random.py --out $(RESET_FAULT_DIR)/cases $(RESET_CASE_OPTIONS) $(RESET_SEEDS) \
	    > $(RESET_FAULT_DIR)/cases.txt || { echo "bench_random_reset_fault: the model could not write the case"; exit 1; }
	@$(call random_rows,$(RESET_FAULT_DIR),$(RESET_FAULT_DIR)/cases,$(RESET_RUNS),$(RESET_SEEDS))
	@$(call simulate_batch,$(RESET_FAULT_DIR)/bench.f,$(BENCH_TOP),$(RESET_FAULT_DIR)/runs.txt,$(RESET_FAULT_DIR)/logs,$(RESET_FAULT_DIR)/batch.log) \
	    || { echo "bench_random_reset_fault: the simulator stopped, see $(RESET_FAULT_DIR)/batch.log"; exit 1; }
	@if ( $(call random_judge,$(RESET_FAULT_DIR),bench_random_reset) ) > $(RESET_FAULT_DIR)/judge.txt; then \
	    echo "bench_random_reset_fault: the run passed with no frame start forced after the core reset"; exit 1; fi
	@grep -q "whose tile is discarded" $(RESET_FAULT_DIR)/logs/1.log \
	    || { echo "bench_random_reset_fault: coding did not restart at a discarded tile, see $(RESET_FAULT_DIR)/logs/1.log"; exit 1; }
	@grep -q "chunk [0-9]* differs" $(RESET_FAULT_DIR)/logs/1.log \
	    || { echo "bench_random_reset_fault: the run failed without a chunk that differs, see $(RESET_FAULT_DIR)/logs/1.log"; exit 1; }
	@echo "bench_random_reset_fault: fails as it should: $$(grep -m1 'differs' $(RESET_FAULT_DIR)/logs/1.log)"

# The paired runs on spoiled copies of the RTL, each on one seed, must fail
# with the message given. The status copy sets the core's state seen on
# hclk to out of reset at the fabric reset, which only a fabric reset during
# a core reset shows. Pair seed 2 reads a counter there, with the core in
# reset, in the first cycle after the fabric reset. The start copy runs BIST in the
# core reset, which seed 1 sees in STATUS read there, and the late copy
# starts BIST two edges after its due time, so that seed 7 takes more than
# two beats before it. On the clean RTL, seed 1 with macro 1 stuck and fail
# bit 6 expected must fail on the fail bits.
PAIR_FAULT_DIR := $(CHECKS_DIR)/faults/bench_random_pair
PAIR_FAULT_SCRIPTS := tests/faults/rtl_status_sync_reset.py tests/faults/rtl_bist_in_reset.py

# $(1) the name, $(2) the command that spoils, $(3) the RTL file it spoils,
# $(4) the seed, $(5) the run, $(6) further plusargs, $(7) the message
define pair_fault_run
	dir=$(PAIR_FAULT_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir/cases && \
	$(2) $(3) $$dir/$(notdir $(3)) && \
	python3 model/gen_random.py --out $$dir/cases $(RESET_CASE_OPTIONS) $(4) > $$dir/cases.txt \
	    || { echo "bench_random_pair_fault: the $(1) case could not be made"; exit 1; }; \
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(patsubst $(3),$$dir/$(notdir $(3)),$(RTL_FILES)) \
	    $(BENCH_NETLIST_SUFFIX) > $$dir/bench.f; \
	echo "+test=$(5) +seed=$(4) +case_dir=$(abspath $(PAIR_FAULT_DIR))/$(1)/cases/seed_$(4)$(6)" > $$dir/runs.txt; \
	$(call simulate_batch,$$dir/bench.f,$(BENCH_TOP),$$dir/runs.txt,$$dir/logs,$$dir/batch.log); \
	[ -f $$dir/logs/1.log ] || { echo "bench_random_pair_fault: no log of the $(1) run, see $$dir/batch.log"; exit 1; }; \
	if [ "$$(cat $$dir/logs/1.status 2>/dev/null)" = "0" ] && [ "$$(tail -n 1 $$dir/logs/1.log)" = "BENCH PASS" ] \
	    && ! grep -q "^ERROR" $$dir/logs/1.log; then \
	    echo "bench_random_pair_fault: the $(1) run of seed $(4) passed"; exit 1; fi; \
	grep -q "^ERROR.*$(7)" $$dir/logs/1.log \
	    || { echo "bench_random_pair_fault: the $(1) run of seed $(4) failed without '$(7)', see $$dir/logs/1.log"; exit 1; }; \
	echo "bench_random_pair_fault: $(1), seed $(4): fails as it should: $$(grep -m1 "^ERROR.*$(7)" $$dir/logs/1.log)"
endef

.PHONY: bench_random_pair_fault
bench_random_pair_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RTL_FILES) $(RANDOM_MODEL) $(PAIR_FAULT_SCRIPTS)
	@$(call pair_fault_run,status,python3 tests/faults/rtl_status_sync_reset.py,rtl/ahb_cfg.sv,2,random_reset_pair,,after the fabric reset$(comma) the core in reset)
	@$(call pair_fault_run,start,python3 tests/faults/rtl_bist_in_reset.py start,rtl/mbist_ctrl.sv,1,random_bist_in_reset,,STATUS with MBIST_RUN loaded in the core reset)
	@$(call pair_fault_run,late,python3 tests/faults/rtl_bist_in_reset.py late,rtl/mbist_ctrl.sv,7,random_bist_in_reset,,beats out between the core reset)
	@$(call pair_fault_run,macro,cp,rtl/mbist_ctrl.sv,1,random_bist_in_reset, +sram_fault=u_mem_s0b1 +expect_fail=6,BIST fail bits)

# Random runs with BIST requested through the TAP in mid-traffic, on the
# cases of the reset runs: MBIST_RUN loaded at a point drawn from the seed,
# the run left to finish or cut by another instruction, the core reset or
# the TAP reset (random_bist). A second run (random_bist_more) puts fabric
# resets, counter and STATUS reads and MBIST_RUN loaded again into the run,
# and ends it by another instruction or by the TAP reset with the test
# clock stopped. The rows of the second run follow all rows of the first.
# One seed in four plants a stuck bit in the macro that the seed picks, and
# the run expects that fail bit alone. An entry of BIST_MACROS is the text
# that picks a macro's instance and its fail bit. Each run is judged as in
# bench_random.
BIST_SEEDS ?= $(shell seq 1 60)
BIST_RUNS ?= random_bist random_bist_more
BIST_DIR := $(CHECKS_DIR)/bench_random_bist
BIST_MACROS := u_mem_s0b0:0 u_mem_s0b1:1 u_mem_s0b2:2 u_mem_s0b3:3 u_mem_s1b0:4 u_mem_s1b1:5 \
    u_mem_s1b2:6 u_mem_s1b3:7 g_lane[0]:8 g_lane[1]:9 g_lane[2]:10 g_lane[3]:11

# $(1) the folder, $(2) the cases' folder, $(3) the seeds; writes the file
# list and the runs
define bist_rows
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RANDOM_DESIGN) $(BENCH_NETLIST_SUFFIX) > $(1)/bench.f && \
	macros=($(BIST_MACROS)); \
	for test in $(BIST_RUNS); do \
	    for seed in $(3); do \
	        fault=""; \
	        if [ $$((seed % 4)) -eq 0 ]; then \
	            entry=$${macros[$$((seed / 4 % 12))]}; fault=" +sram_fault=$${entry%%:*} +expect_fail=$${entry#*:}"; \
	        fi; \
	        echo "+test=$$test +seed=$$seed +case_dir=$(abspath $(2))/seed_$$seed$$fault"; \
	    done; \
	done > $(1)/runs.txt
endef

.PHONY: bench_random_bist bench_random_bist_fault
bench_random_bist bench_random_bist_fault: SHELL := /bin/bash
bench_random_bist: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RANDOM_DESIGN) $(RANDOM_MODEL)
	@rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)/cases
	@printf '%s\n' $(BIST_SEEDS) | $(PIN) xargs -P $(THREADS) -n 2 python3 model/gen_random.py \
	    --out $(BIST_DIR)/cases $(RESET_CASE_OPTIONS) > $(BIST_DIR)/cases.txt \
	    || { echo "bench_random_bist: the model could not write the cases"; exit 1; }
	@$(call bist_rows,$(BIST_DIR),$(BIST_DIR)/cases,$(BIST_SEEDS))
	@$(call simulate_batch,$(BIST_DIR)/bench.f,$(BENCH_TOP),$(BIST_DIR)/runs.txt,$(BIST_DIR)/logs,$(BIST_DIR)/batch.log) \
	    || { echo "bench_random_bist: the simulator stopped, see $(BIST_DIR)/batch.log"; exit 1; }
	@$(call random_judge,$(BIST_DIR),bench_random_bist)

# Seed 1 lets its BIST run finish. With a stuck bit in macro 1 and the run
# told to expect fail bit 6 alone, it must fail on the fail bits.
BIST_FAULT_DIR := $(CHECKS_DIR)/faults/bench_random_bist
BIST_FAULT_SEED := 1

bench_random_bist_fault: BIST_RUNS := random_bist
bench_random_bist_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RANDOM_DESIGN) $(RANDOM_MODEL)
	@rm -rf $(BIST_FAULT_DIR) && mkdir -p $(BIST_FAULT_DIR)/cases
	@python3 model/gen_random.py --out $(BIST_FAULT_DIR)/cases $(RESET_CASE_OPTIONS) $(BIST_FAULT_SEED) \
	    > $(BIST_FAULT_DIR)/cases.txt || { echo "bench_random_bist_fault: the model could not write the case"; exit 1; }
	@$(call bist_rows,$(BIST_FAULT_DIR),$(BIST_FAULT_DIR)/cases,$(BIST_FAULT_SEED))
	@sed -i 's/$$/ +sram_fault=u_mem_s0b1 +expect_fail=6/' $(BIST_FAULT_DIR)/runs.txt
	@$(call simulate_batch,$(BIST_FAULT_DIR)/bench.f,$(BENCH_TOP),$(BIST_FAULT_DIR)/runs.txt,$(BIST_FAULT_DIR)/logs,$(BIST_FAULT_DIR)/batch.log) \
	    || { echo "bench_random_bist_fault: the simulator stopped, see $(BIST_FAULT_DIR)/batch.log"; exit 1; }
	@if ( $(call random_judge,$(BIST_FAULT_DIR),bench_random_bist) ) > $(BIST_FAULT_DIR)/judge.txt; then \
	    echo "bench_random_bist_fault: the run passed with macro 1 failing where macro 6 was expected"; exit 1; fi
	@grep -q "BIST fail bits" $(BIST_FAULT_DIR)/logs/1.log \
	    || { echo "bench_random_bist_fault: the run failed without 'BIST fail bits', see $(BIST_FAULT_DIR)/logs/1.log"; exit 1; }
	@echo "bench_random_bist_fault: fails as it should: $$(grep -m1 'BIST fail bits' $(BIST_FAULT_DIR)/logs/1.log)"

# The events of random_bist_more on spoiled copies of the RTL, each on one
# seed, must fail with the message given. The status copy clears STATUS's
# synchronizer with the fabric reset, and the ctrl copy resets CTRL only
# while the core is in reset, which the first transfer after a fabric reset
# in BIST shows. The counter copy clears the counters while BIST runs,
# which a counter read in BIST shows. The reload copy reads done in
# MBIST_RUN's register only once done has been low since the last
# Update-IR, so that MBIST_RUN loaded again after done reads done low. The
# tap copy clears the BIST request only at a test clock edge, so that the
# TAP reset with the clock stopped leaves BIST running. The running copy
# drops STATUS bit 1 at done. On the clean RTL, a run that ends by the TAP
# reset after done, with macro 1 stuck and fail bit 6 expected, must fail
# on the fail bits.
BIST_MORE_FAULT_DIR := $(CHECKS_DIR)/faults/bench_random_bist_more
BIST_MORE_FAULT := tests/faults/rtl_bist_more.py

# $(1) the name, $(2) the command that spoils, $(3) the RTL file it spoils,
# $(4) the seed, $(5) further plusargs, $(6) the message
define bist_more_fault_run
	dir=$(BIST_MORE_FAULT_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir/cases && \
	$(2) $(3) $$dir/$(notdir $(3)) && \
	python3 model/gen_random.py --out $$dir/cases $(RESET_CASE_OPTIONS) $(4) > $$dir/cases.txt \
	    || { echo "bench_random_bist_more_fault: the $(1) case could not be made"; exit 1; }; \
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(patsubst $(3),$$dir/$(notdir $(3)),$(RTL_FILES)) \
	    $(BENCH_NETLIST_SUFFIX) > $$dir/bench.f; \
	echo "+test=random_bist_more +seed=$(4) +case_dir=$(abspath $(BIST_MORE_FAULT_DIR))/$(1)/cases/seed_$(4)$(5)" > $$dir/runs.txt; \
	$(call simulate_batch,$$dir/bench.f,$(BENCH_TOP),$$dir/runs.txt,$$dir/logs,$$dir/batch.log); \
	[ -f $$dir/logs/1.log ] || { echo "bench_random_bist_more_fault: no log of the $(1) run, see $$dir/batch.log"; exit 1; }; \
	if [ "$$(cat $$dir/logs/1.status 2>/dev/null)" = "0" ] && [ "$$(tail -n 1 $$dir/logs/1.log)" = "BENCH PASS" ] \
	    && ! grep -q "^ERROR" $$dir/logs/1.log; then \
	    echo "bench_random_bist_more_fault: the $(1) run of seed $(4) passed"; exit 1; fi; \
	grep -q "^ERROR.*$(6)" $$dir/logs/1.log \
	    || { echo "bench_random_bist_more_fault: the $(1) run of seed $(4) failed without '$(6)', see $$dir/logs/1.log"; exit 1; }; \
	echo "bench_random_bist_more_fault: $(1), seed $(4): fails as it should: $$(grep -m1 "^ERROR.*$(6)" $$dir/logs/1.log)"
endef

.PHONY: bench_random_bist_more_fault
bench_random_bist_more_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RTL_FILES) $(RANDOM_MODEL) $(BIST_MORE_FAULT)
	@$(call bist_more_fault_run,status,python3 $(BIST_MORE_FAULT) status,rtl/ahb_cfg.sv,10,,STATUS in the first cycle after a fabric reset in BIST)
	@$(call bist_more_fault_run,ctrl,python3 $(BIST_MORE_FAULT) ctrl,rtl/ahb_cfg.sv,16,,CTRL in the first cycle after a fabric reset in BIST)
	@$(call bist_more_fault_run,counter,python3 $(BIST_MORE_FAULT) counter,rtl/ahb_cfg.sv,5,,while BIST runs reads)
	@$(call bist_more_fault_run,reload,python3 $(BIST_MORE_FAULT) reload,rtl/jtag_tap.sv,1,,MBIST_RUN loaded again after done reads done)
	@$(call bist_more_fault_run,tap,python3 $(BIST_MORE_FAULT) tap,rtl/jtag_tap.sv,3,,the TAP reset with the test clock stopped reads)
	@$(call bist_more_fault_run,running,python3 $(BIST_MORE_FAULT) running,rtl/musanze_enc.sv,1,,STATUS among the events of BIST)
	@$(call bist_more_fault_run,macro,cp,rtl/mbist_ctrl.sv,6, +sram_fault=u_mem_s0b1 +expect_fail=6,BIST fail bits .* after the TAP reset with the test clock stopped)

# The top level asserts that no stream port completes a transfer at an edge
# at which the datapath takes a reset. On a copy of the top level whose
# port flags clear at that edge rather than one before, random core-reset
# runs (core) and a random BIST run (bist) must each stop on that assertion:
# core seed 5 on the pixel input, core seed 9 on the coded output, bist
# seed 1 on the pixel input. The simulator's exit status is not judged
# here, since a failed assertion sets it; each run must fail and its log
# must hold the assertion's message for its port.
PORT_FAULT_DIR := $(CHECKS_DIR)/faults/bench_port_reset
PORT_FAULT := tests/faults/rtl_port_flags.py
PORT_FAULT_INPUT := s_axis_pix took a beat at a clk edge at which the datapath takes a reset
PORT_FAULT_OUTPUT := m_axis_enc gave a beat at a clk edge at which the datapath takes a reset

# $(1) core or bist, $(2) the seed, $(3) the run's plusarg test, $(4) the
# message
define port_fault_run
	dir=$(PORT_FAULT_DIR)/$(1)_$(2); rm -rf $$dir && mkdir -p $$dir/cases && \
	python3 $(PORT_FAULT) $(1) rtl/musanze_enc.sv $$dir/musanze_enc.sv && \
	python3 model/gen_random.py --out $$dir/cases $(RESET_CASE_OPTIONS) $(2) > $$dir/cases.txt \
	    || { echo "bench_port_reset_fault: the $(1) case could not be made"; exit 1; }; \
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(patsubst rtl/musanze_enc.sv,$$dir/musanze_enc.sv,$(RTL_FILES)) \
	    $(BENCH_NETLIST_SUFFIX) > $$dir/bench.f; \
	echo "+test=$(3) +seed=$(2) +case_dir=$(abspath $(PORT_FAULT_DIR))/$(1)_$(2)/cases/seed_$(2)" > $$dir/runs.txt; \
	$(call simulate_batch,$$dir/bench.f,$(BENCH_TOP),$$dir/runs.txt,$$dir/logs,$$dir/batch.log); \
	[ -f $$dir/logs/1.log ] || { echo "bench_port_reset_fault: no log of the $(1) run, see $$dir/batch.log"; exit 1; }; \
	if [ "$$(cat $$dir/logs/1.status 2>/dev/null)" = "0" ] && [ "$$(tail -n 1 $$dir/logs/1.log)" = "BENCH PASS" ] \
	    && ! grep -q "^ERROR" $$dir/logs/1.log; then \
	    echo "bench_port_reset_fault: the $(1) run of seed $(2) passed with the port flags clearing late"; exit 1; fi; \
	grep -q "$(4)" $$dir/logs/1.log \
	    || { echo "bench_port_reset_fault: the $(1) run of seed $(2) failed without the assertion, see $$dir/logs/1.log"; exit 1; }; \
	echo "bench_port_reset_fault: $(1), seed $(2): fails as it should: $$(grep -m1 '$(4)' $$dir/logs/1.log)"
endef

.PHONY: bench_port_reset_fault
bench_port_reset_fault: SHELL := /bin/bash
bench_port_reset_fault: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RTL_FILES) $(RANDOM_MODEL) $(PORT_FAULT)
	@$(call port_fault_run,core,5,random_reset_core,$(PORT_FAULT_INPUT))
	@$(call port_fault_run,core,9,random_reset_core,$(PORT_FAULT_OUTPUT))
	@$(call port_fault_run,bist,1,random_bist,$(PORT_FAULT_INPUT))

# Counter reads across a fabric reset, on the configuration slave alone: a
# BIN_COUNT read is cut by ahb_hresetn after a drawn wait, and a second read
# in the first cycle after the release must return a value that the counter
# held during that read, as must a read with the handshake idle. The run
# prints the range of wait states of both kinds of read.
SNAPSHOT_DIR := $(CHECKS_DIR)/ahb_snapshot
SNAPSHOT_SEED ?= 1

.PHONY: bench_ahb_snapshot
bench_ahb_snapshot: rtl/sync_2ff.sv rtl/ahb_cfg.sv tb/ahb_cfg_snapshot_tb.sv
	@rm -rf $(SNAPSHOT_DIR) && mkdir -p $(SNAPSHOT_DIR)
	@printf '%s\n' $^ > $(SNAPSHOT_DIR)/bench.f
	@$(call simulate,$(SNAPSHOT_DIR)/bench.f,ahb_cfg_snapshot_tb,+seed=$(SNAPSHOT_SEED),$(SNAPSHOT_DIR)/bench.log) \
	    || { echo "bench_ahb_snapshot: the simulator stopped, see $(SNAPSHOT_DIR)/bench.log"; exit 1; }
	@grep "^FIGURE" $(SNAPSHOT_DIR)/bench.log
	@if [ "$$(tail -n 1 $(SNAPSHOT_DIR)/bench.log)" != "BENCH PASS" ] || grep -q "^ERROR" $(SNAPSHOT_DIR)/bench.log; then \
	    grep -m 1 "^ERROR" $(SNAPSHOT_DIR)/bench.log; echo "bench_ahb_snapshot: failed, see $(SNAPSHOT_DIR)/bench.log"; exit 1; fi
	@echo "bench_ahb_snapshot: passed"

# One run of the bench on the RTL, with the plusargs of BENCH_ARGS. The run
# passes only with BENCH PASS as its last line and no ERROR line.
BENCH_ARGS ?= +test=reset_core
BENCH_RTL_DIR := $(CHECKS_DIR)/bench_rtl

.PHONY: bench_rtl
bench_rtl: $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(RTL_FILES)
	@mkdir -p $(BENCH_RTL_DIR)
	@printf '%s\n' $(CELL_MODELS) $(BENCH_FILES) $(RTL_FILES) > $(BENCH_RTL_DIR)/bench.f
	@log=$(BENCH_RTL_DIR)/$$(echo '$(BENCH_ARGS)' | tr -c 'a-zA-Z0-9_=\n' _).log; \
	$(call simulate,$(BENCH_RTL_DIR)/bench.f,$(BENCH_TOP),$(BENCH_ARGS),$$log); \
	grep -m 5 "^ERROR" $$log; \
	if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q "^ERROR" $$log; then \
	    echo "bench_rtl: $(BENCH_ARGS): failed, see $$log"; exit 1; fi; \
	echo "bench_rtl: $(BENCH_ARGS): BENCH PASS"
