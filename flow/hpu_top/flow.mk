# HPU_TOP FLOW
# Each stage reruns only when the content of its inputs changes: flow/scripts/stamp.sh rewrites a stage's
# stamp only then, and make compares the stamp's time with the stage's database.
TOP_BUILD := build/hpu_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_CONFIG := flow/hpu_top/config.mk
TOP_VARS := $(TOP_BUILD)/objects/vars
TOP_THREADS ?= 8

# The slice's views come from its final database, which the slice's flow builds first. An early top can
# name another, such as TOP_SLICE_DATABASE=build/hpu_slice/5_place.odb; the views then follow it.
TOP_SLICE_DATABASE ?= build/hpu_slice/9_final.odb
TOP_SLICE_VIEWS ?= $(TOP_BUILD)/slice
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/hpu_slice.lef
TOP_SLICE_LIBS := $(TOP_SLICE_VIEWS)/hpu_slice_slow.lib $(TOP_SLICE_VIEWS)/hpu_slice_typ.lib \
  $(TOP_SLICE_VIEWS)/hpu_slice_fast.lib
TOP_SLICE_INSERTION := $(TOP_SLICE_VIEWS)/hpu_slice_insertion_slow.txt

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  RESULTS_DIR=$(CURDIR)/$(TOP_BUILD) LOG_DIR=$(CURDIR)/$(TOP_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_THREADS)

TOP_RTL := rtl/common/hpu_pkg.sv rtl/common/hpu_sync.sv rtl/common/hpu_reset_sync.sv \
  rtl/common/hpu_clock_gate.sv rtl/common/hpu_bank.sv rtl/common/hpu_line_ram.sv \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_COMMON := flow/scripts/load.tcl constraints/hpu_top.sdc

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-route top-eco top-gds top-early top-ci top-force
top-force:

# ORFS's settings generator appends, so the old copy goes first.
define top_vars
	mkdir -p $(TOP_LOGS)
	rm -f $(TOP_VARS).sh $(TOP_VARS).tcl $(TOP_VARS).gdb
	$(TOP_ORFS_MAKE) vars > /dev/null
endef

define top_openroad
	@flow/scripts/stage_time.sh start top/$(2)
	$(top_vars)
	FLOW_VARS=$(TOP_VARS).tcl openroad -no_init -threads $(TOP_THREADS) -exit $(1) \
	  > $(TOP_LOGS)/$(2).log 2>&1 || { tail -n 30 $(TOP_LOGS)/$(2).log; exit 1; }
	@flow/scripts/stage_time.sh end top/$(2)
endef

# SLICE VIEWS
# One session a corner, so that no view takes another corner's clock-to-output.
$(TOP_STAMPS)/abstract.sum: $(TOP_SLICE_DATABASE) top-force
	@flow/scripts/stamp.sh $@ $(TOP_SLICE_DATABASE) constraints/hpu_slice.sdc flow/hpu_top/abstract.tcl \
	  $(wildcard $(basename $(TOP_SLICE_DATABASE)).spef $(basename $(TOP_SLICE_DATABASE))_*.spef \
	  $(basename $(TOP_SLICE_DATABASE)).def)

$(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(TOP_SLICE_INSERTION) &: $(TOP_STAMPS)/abstract.sum
	@flow/scripts/stage_time.sh start top/0_abstract
	mkdir -p $(TOP_LOGS)
	for corner in slow typ fast; do \
	  SLICE_CORNER=$$corner SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_DATABASE=$(TOP_SLICE_DATABASE) \
	    SLICE_SDC=constraints/hpu_slice.sdc openroad -no_init -threads $(TOP_THREADS) -exit flow/hpu_top/abstract.tcl \
	    > $(TOP_LOGS)/abstract_$$corner.log 2>&1 || { tail -n 30 $(TOP_LOGS)/abstract_$$corner.log; exit 1; }; \
	done
	@flow/scripts/stage_time.sh end top/0_abstract

top-abstract: $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(TOP_SLICE_INSERTION)

# SYNTHESIS
# The slice is a black box here, so synthesis does not wait for its views.
$(TOP_STAMPS)/synth.sum: top-force
	@flow/scripts/stamp.sh $@ $(TOP_RTL) flow/hpu_top/synth_canonicalize.tcl $(TOP_CONFIG):DESIGN,SYNTHESIS

$(TOP_BUILD)/1_2_yosys.v: $(TOP_STAMPS)/synth.sum
	@flow/scripts/stage_time.sh start top/1_synth
	mkdir -p $(TOP_LOGS)
	$(TOP_ORFS_MAKE) clean_synth > /dev/null
	$(TOP_ORFS_MAKE) $(CURDIR)/$@ > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(TOP_LOGS)/1_synth.log; exit 1; }
	@flow/scripts/stage_time.sh end top/1_synth

top-synth: $(TOP_BUILD)/1_2_yosys.v

# FLOORPLAN, SCAN FLOPS AND POWER GRID
$(TOP_STAMPS)/floorplan.sum: $(TOP_BUILD)/1_2_yosys.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) top-force
	@flow/scripts/stamp.sh $@ $(TOP_BUILD)/1_2_yosys.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) \
	  flow/hpu_top/floorplan.tcl flow/hpu_top/pdn.tcl $(TOP_COMMON) $(TOP_CONFIG):DESIGN,FLOORPLAN,SCAN,POWER

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(call top_openroad,flow/hpu_top/floorplan.tcl,2_floorplan)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# PLACEMENT, SCAN CHAINS AND REPAIR
$(TOP_STAMPS)/place.sum: $(TOP_BUILD)/2_floorplan.odb top-force
	@flow/scripts/stamp.sh $@ $(TOP_BUILD)/2_floorplan.odb $(TOP_SLICE_LIBS) flow/hpu_top/place.tcl \
	  $(TOP_COMMON) $(TOP_CONFIG):DESIGN,SCAN,PLACEMENT

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(call top_openroad,flow/hpu_top/place.tcl,3_place)

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/hpu_top/picture.tcl flow/hpu_top/picture.py
	$(call top_openroad,flow/hpu_top/picture.tcl,3_picture)

top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png

# CLOCK TREES, RESET TREES AND REPAIR
$(TOP_STAMPS)/cts.sum: $(TOP_BUILD)/3_place.odb $(TOP_SLICE_INSERTION) top-force
	@flow/scripts/stamp.sh $@ $(TOP_BUILD)/3_place.odb $(TOP_SLICE_INSERTION) flow/hpu_top/cts.tcl \
	  $(TOP_COMMON) $(TOP_CONFIG):DESIGN,PLACEMENT,CTS

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(call top_openroad,flow/hpu_top/cts.tcl,4_cts)

top-cts: $(TOP_BUILD)/4_cts.odb

# ROUTING, ANTENNAS AND FILL
$(TOP_STAMPS)/route.sum: $(TOP_BUILD)/4_cts.odb top-force
	@flow/scripts/stamp.sh $@ $(TOP_BUILD)/4_cts.odb flow/hpu_top/route.tcl $(TOP_COMMON) \
	  $(TOP_CONFIG):DESIGN,PLACEMENT,ROUTING

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(call top_openroad,flow/hpu_top/route.tcl,5_route)

top-route: $(TOP_BUILD)/5_route.odb

# ECO
# Each round extracts the routed top in a session of its own, since extraction drops the router's patches,
# and repairs and reroutes it in the next. The rounds stop when the extraction finds nothing to repair, or
# after ECO_ROUNDS. The final database is the round with the least missed slack summed over the corners,
# then the fewest slew and capacitance misses, and the earlier round on a tie.
TOP_ECO := $(TOP_BUILD)/eco

$(TOP_STAMPS)/eco.sum: $(TOP_BUILD)/5_route.odb top-force
	@flow/scripts/stamp.sh $@ $(TOP_BUILD)/5_route.odb flow/hpu_top/eco.tcl flow/hpu_top/eco_extract.tcl flow/scripts/legal_site.tcl \
	  flow/scripts/parasitics.tcl $(TOP_COMMON) $(TOP_CONFIG):DESIGN,PLACEMENT,CTS,ROUTING,ECO

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/eco.sum
	@flow/scripts/stage_time.sh start top/6_eco
	$(top_vars)
	rm -rf $(TOP_ECO) $(TOP_LOGS)/6_eco_extract_*.log $(TOP_LOGS)/6_eco_[0-9]*.log
	mkdir -p $(TOP_ECO)
	cp $(TOP_BUILD)/5_route.odb $(TOP_ECO)/round_0.odb
	round=0; \
	while :; do \
	  log=$(TOP_LOGS)/6_eco_extract_$$round.log; \
	  FLOW_VARS=$(TOP_VARS).tcl ECO_ROUND=$$round openroad -no_init -threads $(TOP_THREADS) \
	    -exit flow/hpu_top/eco_extract.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  grep '^eco ' $$log; \
	  grep -q '^eco round .*: open$$' $$log || break; \
	  log=$(TOP_LOGS)/6_eco_$$((round + 1)).log; \
	  FLOW_VARS=$(TOP_VARS).tcl ECO_ROUND=$$round openroad -no_init -threads $(TOP_THREADS) \
	    -exit flow/hpu_top/eco.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  round=$$((round + 1)); \
	done; \
	round=$$(cat $(TOP_LOGS)/6_eco_extract_*.log | awk '/^eco score /{print $$3, $$4, $$5}' \
	  | sort -k2,2g -k3,3n -k1,1n | head -n 1 | cut -d' ' -f1); \
	[ -n "$$round" ] || { echo "no eco score in the extraction logs"; exit 1; }; \
	echo "eco: round $$round is the final database"; \
	cp $(TOP_ECO)/round_$$round.odb $(TOP_BUILD)/6_final.odb; \
	cp $(TOP_ECO)/round_$$round.def $(TOP_BUILD)/6_final.def; \
	for corner in slow fast; do \
	  cp $(TOP_ECO)/round_$${round}_$$corner.spef $(TOP_BUILD)/6_final_$$corner.spef; \
	done; \
	cp $(TOP_BUILD)/reports/6_eco_extract_$$round.rpt $(TOP_BUILD)/reports/6_final_timing.rpt
	@flow/scripts/stage_time.sh end top/6_eco

top-eco: $(TOP_BUILD)/6_final.odb

# GDS AND PICTURE
# The layout technology names its LEFs relative to the DEF's folder, so it is written for build/hpu_top.
# Without that the GDS loses its vias with only a warning. The slice's GDS is the one its own flow streams
# from its final database.
TOP_SLICE_GDS := build/hpu_slice/9_final.gds
# The line buffer's name is set once, in the flow's configuration.
TOP_LINE_BUFFER := $(shell sed -n 's/^export LINE_BUFFER = *//p' $(TOP_CONFIG))
TOP_GDS_INPUTS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(TOP_LINE_BUFFER).gds $(TOP_SLICE_GDS)
TOP_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
TOP_LYT = $(TOP_BUILD)/objects/klayout.lyt

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS)
	@flow/scripts/stage_time.sh start top/6_gds
	$(top_vars)
	$(TOP_ORFS_MAKE) do-klayout_tech do-klayout > $(TOP_LOGS)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=hpu_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_LYT) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/6_gds.log; exit 1; }
	! grep -E '^\[?(ERROR|WARNING)' $(TOP_LOGS)/6_gds.log | grep -v 'GDS_ALLOW_EMPTY'
	@flow/scripts/stage_time.sh end top/6_gds

# The routed picture in runs/ is this one, drawn by the slice's script.
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.gds flow/hpu_slice/picture_route.py
	$(PYTHON_EXE) flow/hpu_slice/picture_route.py $< $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $@ 1400

top-gds: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png

# EARLY SIGN-OFF
# top-early judges the placed top, top-ci the synthesized netlist, which needs no slice views.
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/hpu_top.toml --early $<

top-ci: $(TOP_BUILD)/1_2_yosys.v
	signoff run signoff/hpu_top.toml --early $<

# HAND-OFF VIEWS
# build/handoff holds what chip integration reads: the GDS with the slices and SRAMs in it, the abstract LEF,
# Liberty at each corner with the supplies as pg_pins, the netlists of the block and of the slice, their SPEF
# at each corner, each mode's SDC with every name and delay resolved, the slice's own Liberty and LEF, against
# which the block's SDC was written, and the reset release report of each corner. One session a corner and
# mode (flow/hpu_top/handoff.tcl). The read check then reads the views in the installed tools
# (scripts/read_handoff_lef.tcl, scripts/read_handoff.tcl) and fails on a warning or a mismatch.
HANDOFF := build/handoff
HANDOFF_SLICE := build/hpu_slice/9_final
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,hpu_top.gds hpu_top.lef hpu_top_slow.lib hpu_top_fast.lib hpu_top.v \
  hpu_slice.v hpu_top_func.sdc hpu_top_shift.sdc hpu_top_slow.spef hpu_top_fast.spef hpu_slice_slow.spef \
  hpu_slice_fast.spef hpu_slice_slow.lib hpu_slice_fast.lib hpu_slice.lef)

$(HANDOFF_VIEWS) &: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.odb $(HANDOFF_SLICE).odb flow/hpu_top/handoff.tcl \
  constraints/hpu_top.sdc constraints/hpu_top_shift.sdc
	$(top_vars)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for part in slow,func fast,func slow,shift slow,netlist; do \
	  corner=$${part%,*}; mode=$${part#*,}; database=$(TOP_BUILD)/6_final.odb; \
	  [ $$mode != netlist ] || database=$(HANDOFF_SLICE).odb; \
	  FLOW_VARS=$(TOP_VARS).tcl HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF) \
	    HANDOFF_SLICE_VIEWS=$(TOP_SLICE_VIEWS) HANDOFF_DATABASE=$$database openroad -no_init -threads $(TOP_THREADS) -exit flow/hpu_top/handoff.tcl \
	    > $(TOP_LOGS)/handoff_$${corner}_$$mode.log 2>&1 || { tail -n 30 $(TOP_LOGS)/handoff_$${corner}_$$mode.log; exit 1; }; \
	done
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/hpu_top.gds
	for corner in slow fast; do \
	  cp $(TOP_BUILD)/6_final_$$corner.spef $(HANDOFF)/hpu_top_$$corner.spef; \
	  cp $(HANDOFF_SLICE)_$$corner.spef $(HANDOFF)/hpu_slice_$$corner.spef; \
	done
	# A view copied with its own date (the slice's LEF) would be older than the top's GDS, and make would
	# write every view again.
	touch $(HANDOFF_VIEWS)

.PHONY: handoff handoff-resets handoff-check
handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-resets
	$(MAKE) --no-print-directory handoff-check

# The reset release report of each corner is the own check's (make check-reset-top), less the tool's banner.
handoff-resets: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory check-reset-top
	for corner in slow fast; do \
	  grep -v -E '^(OpenSTA |License GPL|This is free|under certain|This program comes)' \
	    $(CHECKS)/hpu_top/reset_report-hpu_top-$$corner.log > $(HANDOFF)/hpu_top_resets_$$corner.txt; \
	  grep -q 'misses$$' $(HANDOFF)/hpu_top_resets_$$corner.txt || { echo "no reset report at $$corner"; exit 1; }; \
	done

handoff-check:
	$(call own_check,READ_DIR=$(HANDOFF) openroad -no_init -exit scripts/read_handoff_lef.tcl,$(CHECKS)/handoff/read_lef.log)
	$(call own_check,READ_DIR=$(HANDOFF) READ_CORNER=slow READ_MODE=func READ_OUT=$(CHECKS)/handoff \
	  sta -no_init -exit scripts/read_handoff.tcl,$(CHECKS)/handoff/read_slow_func.log)
	$(call own_check,READ_DIR=$(HANDOFF) READ_CORNER=slow READ_MODE=shift READ_OUT=$(CHECKS)/handoff \
	  sta -no_init -exit scripts/read_handoff.tcl,$(CHECKS)/handoff/read_slow_shift.log)
	$(call own_check,READ_DIR=$(HANDOFF) READ_CORNER=fast READ_MODE=func READ_OUT=$(CHECKS)/handoff \
	  sta -no_init -exit scripts/read_handoff.tcl,$(CHECKS)/handoff/read_fast_func.log)
	$(call own_check,READ_DIR=$(HANDOFF) READ_CORNER=fast READ_MODE=shift READ_OUT=$(CHECKS)/handoff \
	  sta -no_init -exit scripts/read_handoff.tcl,$(CHECKS)/handoff/read_fast_shift.log)
