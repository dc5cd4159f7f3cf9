# Balaka-HPU build and check targets. Every result is rebuilt from committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci model-test cases-check bench-slice bench-top early-slice early-top signoff-slice signoff-top signoff clean

all: ci

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases --exclude=README.rst

# FUNCTION
bench-slice:
	$(SIGNOFF) run signoff/hpu_slice.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/hpu_slice.bench

bench-top:
	$(SIGNOFF) run signoff/hpu_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/hpu_top.bench

# SOAK
# The top bench's long run with stops and restarts, outside CI, built by Verilator as sign-off builds the
# bench. A netlist run sets SOAK_DESIGN to the netlists and SOAK_MODELS to cell models from Liberty
# (scripts/cell_models.py), with SOAK_DEFINES empty.
SOAK_OUT ?= build/soak
SOAK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOAK_MODELS ?= tb/models/sg13g2_slgcp_1.v
SOAK_DESIGN ?= rtl/common/hpu_pkg.sv rtl/common/hpu_sync.sv rtl/common/hpu_reset_sync.sv \
	rtl/common/hpu_clock_gate.sv rtl/common/hpu_bank.sv rtl/common/hpu_line_ram.sv \
	$(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SOAK_DEFINES ?= -DHPU_TB_INTERNAL

.PHONY: soak
soak:
	mkdir -p $(SOAK_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module hpu_top_tb $(SOAK_DEFINES) \
	  -Mdir $(SOAK_OUT)/obj $(SOAK_MODELS) $(SOAK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(SOAK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SOAK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(SOAK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SOAK_DESIGN) tb/hpu_top_tb.sv > $(SOAK_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(SOAK_OUT)/build.log; exit 1; }
	$(SOAK_OUT)/obj/Vhpu_top_tb +test=soak +period_ns=7.3 > $(SOAK_OUT)/soak.log 2>&1 || { tail -n 20 $(SOAK_OUT)/soak.log; exit 1; }
	grep '^soak:' $(SOAK_OUT)/soak.log
	! grep -q 'ERROR\|BENCH FAIL' $(SOAK_OUT)/soak.log
	test "$$(grep BENCH $(SOAK_OUT)/soak.log | tail -n 1)" = "BENCH PASS"

# CLOCK GATE PROBES
# Both benches again, built with monitors that reach inside the design, which sign-off's builds of the
# benches may not do: the tdc_clk and ring_clk gates pass no edge before the third ungated edge after a
# reset release, and their flops are released with rst_n. RTL only.
PROBES_OUT ?= build/probes
PROBE_SLICE_RTL = rtl/common/hpu_pkg.sv rtl/common/hpu_sync.sv rtl/common/hpu_reset_sync.sv \
	rtl/common/hpu_clock_gate.sv rtl/common/hpu_bank.sv $(sort $(wildcard rtl/slice/*.sv))
PROBE_SRAM = $(SOAK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SOAK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: probes
probes:
	mkdir -p $(PROBES_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module hpu_slice_tb -DHPU_SLICE_PROBES \
	  -Mdir $(PROBES_OUT)/slice tb/models/sg13g2_slgcp_1.v $(PROBE_SRAM) $(PROBE_SLICE_RTL) tb/hpu_slice_tb.sv \
	  > $(PROBES_OUT)/slice_build.log 2>&1 || { tail -n 20 $(PROBES_OUT)/slice_build.log; exit 1; }
	for test in tdc_reset resets freeze; do \
	  $(PROBES_OUT)/slice/Vhpu_slice_tb +test=$$test +period_ns=7.3 > $(PROBES_OUT)/slice_$$test.log 2>&1; \
	  result=$$(grep BENCH $(PROBES_OUT)/slice_$$test.log | tail -n 1); echo "slice $$test: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done
	$(MAKE) --no-print-directory soak SOAK_OUT=$(PROBES_OUT)/top
	$(PROBES_OUT)/top/obj/Vhpu_top_tb +test=resets +period_ns=7.3 > $(PROBES_OUT)/top_resets.log 2>&1; \
	  result=$$(grep BENCH $(PROBES_OUT)/top_resets.log | tail -n 1); echo "top resets: $$result"; \
	  [ "$$result" = "BENCH PASS" ]

# FLOWS
-include flow/hpu_slice/flow.mk
-include flow/hpu_top/flow.mk

# OWN CHECKS
# The checks that sign-off does not make, described in the clocking notes. Each writes its log under CHECKS
# and fails on a miss or on anything it cannot read. 'make checks' runs them all and goes on past a failure.
CHECKS ?= build/checks
CHECK_SLICE_DB ?= build/hpu_slice/9_final.odb
CHECK_TOP_DB ?= build/hpu_top/6_final.odb
CHECK_SLICE_PLACED ?= build/hpu_slice/5_place.odb
CHECK_TOP_PLACED ?= build/hpu_top/3_place.odb
CHECK_CHAINS ?= build/hpu_slice/scan_chains.txt
CHECK_THREADS ?= 3
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SLICE_MODELS := $(CHECKS)/sg13g2_cells.v tb/models/sg13g2_slgcp_1.v \
  $(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_TOP_MODELS := $(CHECK_SLICE_MODELS) $(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_SRAM_LIBERTY := $(CHECK_SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECK_SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: checks checks-slice checks-top check-views-top check-force
.PHONY: check-clocks-slice check-clocks-top check-reset-slice check-reset-top check-scan-slice check-scan-top
.PHONY: check-fourstate-slice check-fourstate-top check-fourstate-slice-rtl check-fourstate-slice-netlist
.PHONY: check-fourstate-top-rtl check-fourstate-top-netlist check-util-slice check-util-top check-flat-top

# A check passes when its tool exits with 0 and its log ends on no misses.
define own_check
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|MISS|ERROR|FIGURE)|misses$$' $(2); \
	  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q ': 0 misses$$' || { echo "FAILED: see $(2)"; exit 1; }
endef

checks:
	$(MAKE) --no-print-directory -k checks-slice checks-top

checks-slice: check-clocks-slice check-reset-slice check-scan-slice check-fourstate-slice check-util-slice

checks-top: check-clocks-top check-reset-top check-scan-top check-fourstate-top check-util-top check-flat-top

# NETLIST SOAK
# The soak on the final netlists of both levels, as the own checks write them from the final databases, with
# cell models written from the kit's Liberty (functions only: zero delay, no timing checks) and the clock
# gate's model, which that leaves out. The bench's package of types and constants is compiled with them.
.PHONY: soak-netlist
soak-netlist: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v $(CHECKS)/sg13g2_cells.v
	$(MAKE) --no-print-directory soak SOAK_OUT=build/soak-netlist SOAK_DEFINES= \
	  SOAK_DESIGN="rtl/common/hpu_pkg.sv $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v" \
	  SOAK_MODELS="$(CHECKS)/sg13g2_cells.v tb/models/sg13g2_slgcp_1.v"

# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command on each and the own checks, each run
# recording its figures in runs/signoff.csv. Independent parts run side by side under make -j
# $(RELEASE_PARALLEL): the top's synthesis beside the slice's flow, the slice's sign-off and own checks beside
# the top's flow, and the top's own checks beside its sign-off. Each stage keeps its pinned thread count
# (SLICE_THREADS, TOP_THREADS, SIGNOFF_JOBS_*, CHECK_THREADS), and the parts that can overlap stay within the
# machine's 15 cores. The top's sign-off reads the slice's whole run (check 'levels'), so it waits for it. A
# failure of one part does not stop the others, and make's status reports it. build/stage_times.txt holds
# each stage's start and end; 'make stage-times' prints them. SIGNOFF_FLAGS holds --record or nothing: the
# command refuses --record with --release in one run, and the release runs through 'make release'.
SIGNOFF_JOBS_SLICE ?= 4
SIGNOFF_JOBS_TOP ?= 8
SIGNOFF_JOBS_RELEASE_TOP ?= 6
SIGNOFF_FLAGS ?= --record
RELEASE_PARALLEL ?= 4
STAGE_TIME := flow/scripts/stage_time.sh
.PHONY: signoff-slice signoff-top release-checks-slice release-checks-top stage-times
signoff-slice: slice-gds
	@$(STAGE_TIME) start signoff/hpu_slice
	$(SIGNOFF) run signoff/hpu_slice.toml -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_FLAGS) --out build/signoff/hpu_slice \
	  > build/signoff_hpu_slice.log 2>&1; status=$$?; tail -n 3 build/signoff_hpu_slice.log; exit $$status
	@$(STAGE_TIME) end signoff/hpu_slice

signoff-top: top-gds signoff-slice
	@$(STAGE_TIME) start signoff/hpu_top
	$(SIGNOFF) run signoff/hpu_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) --out build/signoff/hpu_top \
	  > build/signoff_hpu_top.log 2>&1; status=$$?; tail -n 3 build/signoff_hpu_top.log; exit $$status
	@$(STAGE_TIME) end signoff/hpu_top

release-checks-slice: slice-gds
	@$(STAGE_TIME) start checks/hpu_slice
	$(MAKE) --no-print-directory -k -j 1 checks-slice
	@$(STAGE_TIME) end checks/hpu_slice

release-checks-top: top-gds
	@$(STAGE_TIME) start checks/hpu_top
	$(MAKE) --no-print-directory -k -j 1 checks-top
	@$(STAGE_TIME) end checks/hpu_top

signoff:
	@$(STAGE_TIME) start signoff
	$(MAKE) --no-print-directory -k -j $(RELEASE_PARALLEL) signoff-slice signoff-top release-checks-slice \
	  release-checks-top
	@$(STAGE_TIME) end signoff

stage-times:
	$(PYTHON) flow/scripts/stage_times.py build/stage_times.txt

# BUILD DIGESTS
# For comparing two builds: the MD5 sums of the netlists and databases, and each GDS's digest without the
# dates that the stream writer puts into every structure (flow/scripts/gds_digest.py). A missing file fails.
DIGEST_FILES = build/hpu_slice/1_synth.v build/hpu_slice/5_place.odb build/hpu_slice/8_route.odb \
	build/hpu_slice/9_final.odb build/hpu_top/1_2_yosys.v build/hpu_top/3_place.odb build/hpu_top/5_route.odb \
	build/hpu_top/6_final.odb
.PHONY: digests
digests:
	md5sum $(DIGEST_FILES)
	$(PYTHON) flow/scripts/gds_digest.py build/hpu_slice/9_final.gds build/hpu_top/6_final.gds

# RELEASE
# 'signoff run --release' on each level, on the databases that 'make signoff' built, comparing the figures
# that its --record runs wrote to runs/signoff.csv once that file is committed. The command takes --record
# and --release only in separate runs. Each level's run writes a folder of its own, so the record runs'
# reports stay, and the top's run reads the slice's record run (check 'levels'). Nothing here builds: a
# missing database fails the run. 'make -j 2 release' runs both levels side by side.
.PHONY: release release-slice release-top
release: release-slice release-top

release-slice:
	@$(STAGE_TIME) start release/hpu_slice
	$(SIGNOFF) run signoff/hpu_slice.toml -j $(SIGNOFF_JOBS_SLICE) --release --out build/signoff/hpu_slice_release \
	  > build/release_hpu_slice.log 2>&1; status=$$?; tail -n 3 build/release_hpu_slice.log; exit $$status
	@$(STAGE_TIME) end release/hpu_slice

release-top:
	@$(STAGE_TIME) start release/hpu_top
	$(SIGNOFF) run signoff/hpu_top.toml -j $(SIGNOFF_JOBS_RELEASE_TOP) --release --out build/signoff/hpu_top_release \
	  > build/release_hpu_top.log 2>&1; status=$$?; tail -n 3 build/release_hpu_top.log; exit $$status
	@$(STAGE_TIME) end release/hpu_top

# NETLISTS, PARASITICS AND CELL MODELS
# The checks read the databases as they are and never start the flow that builds them, so a database is
# compared by age in the recipe rather than named as a prerequisite. One that is not there yet is reported
# by write_views.tcl.
check-force:

$(CHECKS)/hpu_slice/hpu_slice.v: check-force
	$(call own_check_views,$(CHECK_SLICE_DB),$(CHECKS)/hpu_slice)

$(CHECKS)/hpu_top/hpu_top.v: check-force
	$(call own_check_views,$(CHECK_TOP_DB),$(CHECKS)/hpu_top)

define own_check_views
	@mkdir -p $(2)
	@if [ ! -f $@ ] || [ ! -f $(1) ] || [ $(1) -nt $@ ] || [ scripts/write_views.tcl -nt $@ ]; then \
	  echo "views of $(1)"; \
	  VIEWS_DB=$(1) VIEWS_OUT=$(2) openroad -no_init -threads $(CHECK_THREADS) -exit scripts/write_views.tcl \
	    > $(2)/views.log 2>&1 || { tail -n 5 $(2)/views.log; rm -f $@; exit 1; }; \
	fi
endef

check-views-top: $(CHECKS)/hpu_top/hpu_top.v

$(CHECKS)/sg13g2_cells.v: scripts/cell_models.py
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/cell_models.py $(CHECK_LIBERTY) $@

# CLOCK TREES AND RESET RELEASE
check-clocks-slice check-reset-slice: $(CHECKS)/hpu_slice/hpu_slice.v
check-clocks-top check-reset-top check-flat-top: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v

check-clocks-slice check-clocks-top check-reset-slice check-reset-top:
	$(MAKE) --no-print-directory -k $(foreach corner,slow fast, \
	  check-sta-$(subst check-clocks,clock_report,$(subst check-reset,reset_report,$(subst -slice,-hpu_slice,$(subst -top,-hpu_top,$@))))-$(corner))

# FLAT TIMING
# The top with its four slices, one corner and one mode a session.
check-flat-top:
	$(MAKE) --no-print-directory -k $(foreach corner,slow fast,$(foreach mode,func shift, \
	  check-sta-flat_timing-hpu_top-$(corner)-$(mode)))

check-sta-%:
	$(call own_check,CHECK_LEVEL=$(word 2,$(subst -, ,$*)) CHECK_CORNER=$(word 3,$(subst -, ,$*)) \
	  CHECK_MODE=$(word 4,$(subst -, ,$*)) CHECK_VIEWS=$(CHECKS) CHECK_OUT=$(CHECKS)/$(word 2,$(subst -, ,$*)) \
	  sta -no_init -exit scripts/$(word 1,$(subst -, ,$*)).tcl,$(CHECKS)/$(word 2,$(subst -, ,$*))/$*.log)

# SCAN SHIFT
check-scan-slice: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/sg13g2_cells.v
	$(call own_check,$(PYTHON) scripts/scan_shift.py --level hpu_slice --slice $(CHECKS)/hpu_slice/hpu_slice.v \
	  --chains $(CHECK_CHAINS) --models $(CHECK_SLICE_MODELS) --out $(CHECKS)/hpu_slice/scan,$(CHECKS)/hpu_slice/scan.log)

check-scan-top: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v $(CHECKS)/sg13g2_cells.v
	$(call own_check,$(PYTHON) scripts/scan_shift.py --level hpu_top --slice $(CHECKS)/hpu_slice/hpu_slice.v \
	  --top $(CHECKS)/hpu_top/hpu_top.v --chains $(CHECK_CHAINS) --models $(CHECK_TOP_MODELS) \
	  --out $(CHECKS)/hpu_top/scan,$(CHECKS)/hpu_top/scan.log)

# FOUR-STATE SIMULATION AFTER RESET
check-fourstate-slice: check-fourstate-slice-rtl check-fourstate-slice-netlist

check-fourstate-top: check-fourstate-top-rtl check-fourstate-top-netlist

check-fourstate-slice-rtl:
	$(call own_check,$(PYTHON) scripts/four_state.py --level hpu_slice --rtl $(SLICE_RTL) \
	  --liberty $(CHECK_LIBERTY) $(CHECK_SRAM_LIBERTY) --models $(wordlist 2,9,$(CHECK_SLICE_MODELS)) \
	  --out $(CHECKS)/hpu_slice/four_state_rtl,$(CHECKS)/hpu_slice/four_state_rtl.log)

check-fourstate-slice-netlist: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/sg13g2_cells.v
	$(call own_check,$(PYTHON) scripts/four_state.py --level hpu_slice --netlists $(CHECKS)/hpu_slice/hpu_slice.v \
	  --models $(CHECK_SLICE_MODELS) --out $(CHECKS)/hpu_slice/four_state_netlist,$(CHECKS)/hpu_slice/four_state_netlist.log)

check-fourstate-top-rtl:
	$(call own_check,$(PYTHON) scripts/four_state.py --level hpu_top --rtl $(TOP_RTL) \
	  --liberty $(CHECK_LIBERTY) $(CHECK_SRAM_LIBERTY) --models $(wordlist 2,9,$(CHECK_TOP_MODELS)) \
	  --out $(CHECKS)/hpu_top/four_state_rtl,$(CHECKS)/hpu_top/four_state_rtl.log)

check-fourstate-top-netlist: $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v $(CHECKS)/sg13g2_cells.v
	$(call own_check,$(PYTHON) scripts/four_state.py --level hpu_top \
	  --netlists $(CHECKS)/hpu_slice/hpu_slice.v $(CHECKS)/hpu_top/hpu_top.v --models $(CHECK_TOP_MODELS) \
	  --out $(CHECKS)/hpu_top/four_state_netlist,$(CHECKS)/hpu_top/four_state_netlist.log)

# UTILIZATION BY REGION
# Region density is judged against the starting bound on the placed database and reported, not judged, on
# the final one.
check-util-slice:
	$(call own_check,UTIL_JUDGE=1 UTIL_DB=$(CHECK_SLICE_PLACED) openroad -no_init -exit scripts/utilization.tcl,$(CHECKS)/hpu_slice/utilization_placed.log)
	$(call own_check,UTIL_JUDGE=0 UTIL_DB=$(CHECK_SLICE_DB) openroad -no_init -exit scripts/utilization.tcl,$(CHECKS)/hpu_slice/utilization_routed.log)

check-util-top:
	$(call own_check,UTIL_JUDGE=1 UTIL_DB=$(CHECK_TOP_PLACED) openroad -no_init -exit scripts/utilization.tcl,$(CHECKS)/hpu_top/utilization_placed.log)
	$(call own_check,UTIL_JUDGE=0 UTIL_DB=$(CHECK_TOP_DB) openroad -no_init -exit scripts/utilization.tcl,$(CHECKS)/hpu_top/utilization_routed.log)

# CONTINUOUS INTEGRATION
ci: model-test cases-check bench-slice bench-top slice-ci top-ci

clean:
	rm -rf build/*
