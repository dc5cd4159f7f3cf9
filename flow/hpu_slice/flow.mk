# HPU_SLICE FLOW
# Each stage reruns only when the content of its inputs changes: flow/scripts/stamp.sh rewrites a stage's
# stamp only then, and make compares the stamp's time with the stage's database.
SLICE_BUILD := build/hpu_slice
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_CONFIG := flow/hpu_slice/config.mk
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/ihp-sg13g2/hpu_slice/base
SLICE_VARS := $(SLICE_ORFS)/objects/ihp-sg13g2/hpu_slice/base/vars
SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(CURDIR)/$(SLICE_ORFS)
SLICE_THREADS ?= 6

SLICE_RTL := rtl/common/hpu_pkg.sv rtl/common/hpu_sync.sv rtl/common/hpu_reset_sync.sv \
  rtl/common/hpu_clock_gate.sv rtl/common/hpu_bank.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/hpu_slice.sdc constraints/hpu_slice_flow.sdc constraints/hpu_slice_shift.sdc
SLICE_COMMON := flow/scripts/load.tcl $(SLICE_SDC)

.PHONY: slice-synth slice-floorplan slice-place slice-scan slice-cts slice-route slice-eco slice-gds slice-check slice-ci \
  slice-force
slice-force:

# ORFS writes its settings afresh for every stage; its generator appends, so the old copy goes first.
define slice_vars
	mkdir -p $(SLICE_LOGS)
	rm -f $(SLICE_VARS).sh $(SLICE_VARS).tcl $(SLICE_VARS).gdb
	$(SLICE_ORFS_MAKE) vars > /dev/null
endef

define slice_openroad
	@flow/scripts/stage_time.sh start slice/$(notdir $(basename $@))
	$(slice_vars)
	FLOW_VARS=$(SLICE_VARS).tcl $(2) openroad -no_init -threads $(SLICE_THREADS) -exit $(1) \
	  > $(SLICE_LOGS)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/$(notdir $(basename $@)).log; exit 1; }
	@flow/scripts/stage_time.sh end slice/$(notdir $(basename $@))
endef

# SYNTHESIS
$(SLICE_STAMPS)/synth.sum: slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_RTL) constraints/hpu_slice.sdc $(SLICE_CONFIG):DESIGN,SYNTHESIS

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth.sum
	@flow/scripts/stage_time.sh start slice/1_synth
	mkdir -p $(SLICE_LOGS)
	$(SLICE_ORFS_MAKE) clean_synth > /dev/null
	$(SLICE_ORFS_MAKE) synth > $(SLICE_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/1_synth.log; exit 1; }
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	@flow/scripts/stage_time.sh end slice/1_synth

slice-synth: $(SLICE_BUILD)/1_synth.v

# FLOORPLAN, SCAN AND POWER GRID
$(SLICE_STAMPS)/floorplan.sum: $(SLICE_BUILD)/1_synth.v slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/1_synth.v flow/hpu_slice/floorplan.tcl $(SLICE_COMMON) \
	  $(SLICE_CONFIG):DESIGN,FLOORPLAN

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sum
	$(call slice_openroad,flow/hpu_slice/floorplan.tcl)

$(SLICE_STAMPS)/scan.sum: $(SLICE_BUILD)/2_floorplan.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/2_floorplan.odb flow/hpu_slice/scan.tcl $(SLICE_COMMON) \
	  $(SLICE_CONFIG):DESIGN,SCAN

$(SLICE_BUILD)/3_scan.odb: $(SLICE_STAMPS)/scan.sum
	$(call slice_openroad,flow/hpu_slice/scan.tcl)

$(SLICE_STAMPS)/pdn.sum: $(SLICE_BUILD)/3_scan.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/3_scan.odb flow/hpu_slice/pdn.tcl $(SLICE_COMMON) \
	  $(SLICE_CONFIG):DESIGN,POWER

$(SLICE_BUILD)/4_pdn.odb: $(SLICE_STAMPS)/pdn.sum
	$(call slice_openroad,flow/hpu_slice/pdn.tcl)

slice-floorplan: $(SLICE_BUILD)/4_pdn.odb

# PLACEMENT
$(SLICE_STAMPS)/global_place.sum: $(SLICE_BUILD)/4_pdn.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/4_pdn.odb flow/hpu_slice/global_place.tcl $(SLICE_COMMON) \
	  $(SLICE_CONFIG):DESIGN,PLACEMENT

$(SLICE_BUILD)/5_1_global_place.odb: $(SLICE_STAMPS)/global_place.sum
	$(call slice_openroad,flow/hpu_slice/global_place.tcl)

$(SLICE_STAMPS)/detail_place.sum: $(SLICE_BUILD)/5_1_global_place.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/5_1_global_place.odb flow/hpu_slice/detail_place.tcl \
	  flow/hpu_slice/picture.py $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,PLACEMENT,ROUTING

$(SLICE_BUILD)/5_place.odb: $(SLICE_STAMPS)/detail_place.sum
	$(call slice_openroad,flow/hpu_slice/detail_place.tcl)

slice-place: $(SLICE_BUILD)/5_place.odb

# CHECKS
# slice-check holds the placed slice to its floorplan. slice-ci runs the flow through placement, since the
# supply check needs cells on their rows, and fails on an SDC that names something missing, an unconstrained endpoint, an illegal bank, an unconnected
# supply, a floorplan miss or a failed early sign-off.
slice-check: $(SLICE_BUILD)/5_place.odb
	$(slice_vars)
	FLOW_VARS=$(SLICE_VARS).tcl CHECK_DB=$< openroad -no_init -threads $(SLICE_THREADS) \
	  -exit scripts/check_floorplan.tcl > $(SLICE_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|MISS|scan|floorplan|Error)' $(SLICE_LOGS)/check_floorplan.log; exit $$status

slice-ci: $(SLICE_BUILD)/5_place.odb
	$(slice_vars)
	for sdc in $(SLICE_SDC); do \
	  log=$(SLICE_LOGS)/ci_$$(basename $$sdc .sdc).log; \
	  FLOW_VARS=$(SLICE_VARS).tcl CHECK_DB=$< CHECK_SDC=$$sdc openroad -no_init -threads $(SLICE_THREADS) \
	    -exit flow/hpu_slice/ci_check.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error|ci check)' $$log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	FLOW_VARS=$(SLICE_VARS).tcl CHECK_DB=$< openroad -no_init -threads $(SLICE_THREADS) \
	  -exit scripts/check_floorplan.tcl > $(SLICE_LOGS)/ci_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|MISS|scan|floorplan|Error)' $(SLICE_LOGS)/ci_floorplan.log; exit $$status
	signoff run signoff/hpu_slice.toml --early $<

# SCAN CHAINS
$(SLICE_STAMPS)/scan_stitch.sum: $(SLICE_BUILD)/5_place.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/5_place.odb flow/hpu_slice/scan_stitch.tcl $(SLICE_COMMON) \
	  $(SLICE_CONFIG):DESIGN,CHAINS

$(SLICE_BUILD)/6_scan.odb: $(SLICE_STAMPS)/scan_stitch.sum
	$(call slice_openroad,flow/hpu_slice/scan_stitch.tcl)

slice-scan: $(SLICE_BUILD)/6_scan.odb

# CLOCK AND RESET TREES
$(SLICE_STAMPS)/cts.sum: $(SLICE_BUILD)/6_scan.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/6_scan.odb flow/hpu_slice/cts.tcl flow/scripts/trees.tcl \
	  $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,CTS

$(SLICE_BUILD)/7_1_cts.odb: $(SLICE_STAMPS)/cts.sum
	$(call slice_openroad,flow/hpu_slice/cts.tcl)

$(SLICE_STAMPS)/reset.sum: $(SLICE_BUILD)/7_1_cts.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/7_1_cts.odb flow/hpu_slice/reset_tree.tcl flow/scripts/trees.tcl \
	  $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,RESETS

$(SLICE_BUILD)/7_2_reset.odb: $(SLICE_STAMPS)/reset.sum
	$(call slice_openroad,flow/hpu_slice/reset_tree.tcl)

$(SLICE_STAMPS)/cts_repair.sum: $(SLICE_BUILD)/7_2_reset.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/7_2_reset.odb flow/hpu_slice/cts_repair.tcl flow/scripts/trees.tcl \
	  $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,CTS,RESETS

$(SLICE_BUILD)/7_cts.odb: $(SLICE_STAMPS)/cts_repair.sum
	$(call slice_openroad,flow/hpu_slice/cts_repair.tcl)

slice-cts: $(SLICE_BUILD)/7_cts.odb

# ROUTING
$(SLICE_STAMPS)/route.sum: $(SLICE_BUILD)/7_cts.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/7_cts.odb flow/hpu_slice/route.tcl flow/scripts/trees.tcl \
	  flow/scripts/parasitics.tcl $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,CTS,RESETS,ROUTING

$(SLICE_BUILD)/8_route.odb: $(SLICE_STAMPS)/route.sum
	$(call slice_openroad,flow/hpu_slice/route.tcl)

slice-route: $(SLICE_BUILD)/8_route.odb

# ECO
# Each round extracts the routed slice in a session of its own, since extraction drops the router's
# patches, and repairs and reroutes it in the next. The rounds stop when the extraction finds nothing to
# repair, or after ECO_ROUNDS. The final database is the round with the least missed slack summed over the
# corners, then the fewest slew and capacitance misses, and the earlier round on a tie.
SLICE_ECO := $(SLICE_BUILD)/eco

$(SLICE_STAMPS)/eco.sum: $(SLICE_BUILD)/8_route.odb slice-force
	@flow/scripts/stamp.sh $@ $(SLICE_BUILD)/8_route.odb flow/hpu_slice/eco.tcl flow/hpu_slice/eco_extract.tcl flow/scripts/legal_site.tcl \
	  flow/scripts/trees.tcl flow/scripts/parasitics.tcl $(SLICE_COMMON) $(SLICE_CONFIG):DESIGN,CTS,RESETS,ROUTING,ECO

$(SLICE_BUILD)/9_final.odb: $(SLICE_STAMPS)/eco.sum
	@flow/scripts/stage_time.sh start slice/9_eco
	$(slice_vars)
	rm -rf $(SLICE_ECO) $(SLICE_LOGS)/9_eco_extract_*.log
	mkdir -p $(SLICE_ECO)
	cp $(SLICE_BUILD)/8_route.odb $(SLICE_ECO)/round_0.odb
	round=0; \
	while :; do \
	  log=$(SLICE_LOGS)/9_eco_extract_$$round.log; \
	  FLOW_VARS=$(SLICE_VARS).tcl ECO_ROUND=$$round openroad -no_init -threads $(SLICE_THREADS) \
	    -exit flow/hpu_slice/eco_extract.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep '^eco ' $$log; \
	  grep -q '^eco round .*: open$$' $$log || break; \
	  log=$(SLICE_LOGS)/9_eco_$$((round + 1)).log; \
	  FLOW_VARS=$(SLICE_VARS).tcl ECO_ROUND=$$round openroad -no_init -threads $(SLICE_THREADS) \
	    -exit flow/hpu_slice/eco.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	round=$$(cat $(SLICE_LOGS)/9_eco_extract_*.log | awk '/^eco score /{print $$3, $$4, $$5}' \
	  | sort -k2,2g -k3,3n -k1,1n | head -n 1 | cut -d' ' -f1); \
	[ -n "$$round" ] || { echo "no eco score in the extraction logs"; exit 1; }; \
	echo "eco: round $$round is the final database"; \
	cp $(SLICE_ECO)/round_$$round.odb $(SLICE_BUILD)/9_final.odb; \
	cp $(SLICE_ECO)/round_$$round.def $(SLICE_BUILD)/9_final.def; \
	for corner in slow typ fast; do \
	  cp $(SLICE_ECO)/round_$${round}_$$corner.spef $(SLICE_BUILD)/9_final_$$corner.spef; \
	done; \
	cp $(SLICE_BUILD)/reports/9_eco_extract_$$round.rpt $(SLICE_BUILD)/reports/9_final_timing.rpt
	@flow/scripts/stage_time.sh end slice/9_eco

slice-eco: $(SLICE_BUILD)/9_final.odb

# GDS AND PICTURE
# The layout technology names its LEFs relative to the DEF's folder, so it is written for build/hpu_slice.
# Without that the GDS loses its vias with only a warning.
SLICE_GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
SLICE_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
SLICE_LYT = $(SLICE_ORFS)/objects/ihp-sg13g2/hpu_slice/base/klayout.lyt

$(SLICE_BUILD)/9_final.gds: $(SLICE_BUILD)/9_final.odb
	@flow/scripts/stage_time.sh start slice/9_gds
	$(slice_vars)
	$(SLICE_ORFS_MAKE) RESULTS_DIR=$(CURDIR)/$(SLICE_BUILD) do-klayout_tech do-klayout > $(SLICE_LOGS)/9_final_gds.log 2>&1
	GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' klayout -zz -rd design_name=hpu_slice -rd in_def=$(SLICE_BUILD)/9_final.def \
	  -rd in_files="$(SLICE_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_LYT) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_LOGS)/9_final_gds.log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/9_final_gds.log; exit 1; }
	! grep -E '^\[?(ERROR|WARNING)' $(SLICE_LOGS)/9_final_gds.log | grep -v 'GDS_ALLOW_EMPTY'
	@flow/scripts/stage_time.sh end slice/9_gds

$(SLICE_BUILD)/9_final.png: $(SLICE_BUILD)/9_final.gds flow/hpu_slice/picture_route.py
	$(PYTHON_EXE) flow/hpu_slice/picture_route.py $< $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $@ 800

slice-gds: $(SLICE_BUILD)/9_final.gds $(SLICE_BUILD)/9_final.png
