# BACK END
# Stages after detailed placement, in the root Makefile's stage style, and
# the project's own checks on the final views.

BACKEND_COMMON := flow/corners.tcl flow/report_clocks.tcl flow/report_corners.tcl

.PHONY: scan_stitch cts global_route route route_continue vt_swap route_repair leaf_repair final gds views
scan_stitch: $(BUILD_DIR)/4_1_scan_stitch.odb
cts: $(BUILD_DIR)/4_2_cts.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_2_detail_route.odb
vt_swap: $(BUILD_DIR)/5_3_vt_swap.odb
route_repair: $(BUILD_DIR)/5_3_route_repair.odb
leaf_repair: $(BUILD_DIR)/5_4_leaf_repair.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

$(eval $(call stage,4_1_scan_stitch,3_2_detail_place.odb,scan_stitch))
$(eval $(call stage,4_2_cts,4_1_scan_stitch.odb,cts,$(BACKEND_COMMON) flow/scan_order.tcl))
$(eval $(call stage,5_1_global_route,4_2_cts.odb,global_route,$(BACKEND_COMMON)))
$(eval $(call stage,5_2_detail_route,5_1_global_route.odb,detail_route))
$(eval $(call stage,6_final,5_3_vt_swap.odb,final,flow/check_supply.tcl))

# ROUTED DATABASE
# The database that threshold swaps, fill and GDS start from: the drive
# repair's route (ROUTED=5_3_route_repair) or the clock leaf repair's after
# it (ROUTED=5_4_leaf_repair). The detailed route stage itself stops after
# two passes with markers left (flow/detail_route.tcl), and the drive
# repair's continued route takes it to convergence.
ROUTED ?= 5_4_leaf_repair
export ROUTED

# A routed database's wires, extracted in a session that writes no database.
# The SPEF's date is blanked, because the stages after it are stamped by
# content and a new extraction of the same wires must not rerun them.
$(BUILD_DIR)/5_2_detail_route.spef $(BUILD_DIR)/5_3_route_repair.spef $(BUILD_DIR)/5_4_leaf_repair.spef: $(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.odb flow/extract.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(BUILD_DIR)/logs/$*_extract.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$*_extract.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

# DETAILED ROUTE, CONTINUED
# A detailed route stopped for time leaves the database that the router
# wrote after its last pass as 5_2_detail_route.odb. route_continue keeps
# that as 5_2_detail_route_stopped.odb and routes on from it in new
# sessions, to convergence, as flow/detail_route_continue.tcl says. Each
# session that stops with DRT-1231 names a pin, whose net the next session
# routes again; a stop for any other reason, or a ninth session, fails.
# Arguments: database in, database out, stage name, the file of nets to
# route again (or none), and the build folder (BUILD_DIR if none).
REROUTE_TRIES := 8
define continue_route
	start=$$SECONDS; dir=$(or $(5),$(BUILD_DIR)); pins=$$dir/$(3)_reroute_pins.txt; : > $$pins; \
	for try in $$(seq $(REROUTE_TRIES)); do \
	  log=$$dir/logs/$(3)_route_$$try.log; \
	  if BUILD_DIR=$$dir CONTINUE_ODB=$(1) CONTINUE_OUT=$(2) REROUTE_NETS=$(4) REROUTE_PINS=$$pins \
	     $(OPENROAD) flow/detail_route_continue.tcl > $$log 2>&1; then \
	    echo "$(3): $$((SECONDS - start)) s in $$try sessions" | tee -a $$dir/logs/stage_times.txt; \
	    exit 0; \
	  fi; \
	  named=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$named" ]; then tail -20 $$log; exit 1; fi; \
	  echo "session $$try: DRT-1231 on $$named"; \
	  echo "$$named" >> $$pins; \
	done; \
	echo "still DRT-1231 after $(REROUTE_TRIES) sessions"; exit 1
endef

route_continue: | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	test -f $(BUILD_DIR)/5_2_detail_route_stopped.odb || cp $(BUILD_DIR)/5_2_detail_route.odb $(BUILD_DIR)/5_2_detail_route_stopped.odb
	$(call continue_route,$(BUILD_DIR)/5_2_detail_route_stopped.odb,$(BUILD_DIR)/5_2_detail_route.odb,5_2_continue,)
	rm $(BUILD_DIR)/5_2_detail_route_stopped.odb

# THRESHOLD SWAPS ON THE ROUTED WIRES
# The last setup and hold misses are mended by swapping cells between the
# LVT, RVT and SLVT flavours of one footprint, which leaves every wire in
# place. It reads the routed database's SPEF.
$(eval $(call stage,5_3_vt_swap,$(ROUTED).odb,vt_swap,$(BACKEND_COMMON) $(BUILD_DIR)/$(ROUTED).spef))
$(BUILD_DIR)/5_3_vt_swap.stamp: $(BUILD_DIR)/$(ROUTED).spef

# REPAIR AFTER ROUTING
# The drive round's edits by default: clock leaf buffers far from their
# registers moved to them, then the drive repair (flow/route_repair_edits.tcl
# holds a timing repair); an ECO gives its own edit scripts. They are placed
# with the old cells locked, and the nets they touched are routed again.
ECO_EDITS ?= flow/route_repair_leaves.tcl flow/route_repair_drive.tcl
export ECO_EDITS
$(eval $(call stage,5_3_route_repair_placed,5_2_detail_route.odb,route_repair,$(BACKEND_COMMON) $(ECO_EDITS) $(BUILD_DIR)/5_2_detail_route.spef))
$(BUILD_DIR)/5_3_route_repair_placed.stamp: $(BUILD_DIR)/5_2_detail_route.spef
$(BUILD_DIR)/5_3_route_repair_placed.odb: export ECO_BASE := 5_2_detail_route
$(BUILD_DIR)/5_3_route_repair_placed.odb: export ECO_STAGE := 5_3_route_repair
# Its own edits, set here: a target-specific value passes to prerequisites,
# so without this line a build of leaf_repair ran the drive round with the
# leaf round's edits (build r10, runs/clean_rebuild_r10.rst).
$(BUILD_DIR)/5_3_route_repair_placed.odb: export ECO_EDITS := $(ECO_EDITS)

# The repaired placement is routed to convergence, as a stopped route is
# continued: the nets that the edits touched have no wires, and the router
# works on the markers as well.
$(BUILD_DIR)/5_3_route_repair.stamp: $(BUILD_DIR)/5_3_route_repair_placed.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_3_route_repair_placed.odb flow/detail_route_continue.tcl $(FLOW_COMMON) $(BACKEND_COMMON))

$(BUILD_DIR)/5_3_route_repair.odb: $(BUILD_DIR)/5_3_route_repair.stamp | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(call continue_route,$(BUILD_DIR)/5_3_route_repair_placed.odb,$@,5_3_route_repair,$(BUILD_DIR)/reports/5_3_route_repair_rerouted_nets.txt)

# CLOCK LEAF REPAIR
# A second round of the same steps on the drive repair's route, whose edits
# (flow/route_repair_leaves.tcl) move the buffer of a clock leaf that the
# reroute left over sign-off's clock slew to the middle of its registers.
# With no such leaf it edits nothing, and its route stage copies the
# database.
LEAF_EDITS ?= flow/route_repair_leaves.tcl
$(eval $(call stage,5_4_leaf_repair_placed,5_3_route_repair.odb,route_repair,$(BACKEND_COMMON) $(LEAF_EDITS) $(BUILD_DIR)/5_3_route_repair.spef))
$(BUILD_DIR)/5_4_leaf_repair_placed.stamp: $(BUILD_DIR)/5_3_route_repair.spef
$(BUILD_DIR)/5_4_leaf_repair_placed.odb: export ECO_BASE := 5_3_route_repair
$(BUILD_DIR)/5_4_leaf_repair_placed.odb: export ECO_STAGE := 5_4_leaf_repair
$(BUILD_DIR)/5_4_leaf_repair_placed.odb: export ECO_EDITS := $(LEAF_EDITS)

$(BUILD_DIR)/5_4_leaf_repair.stamp: $(BUILD_DIR)/5_4_leaf_repair_placed.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_4_leaf_repair_placed.odb flow/detail_route_continue.tcl $(FLOW_COMMON) $(BACKEND_COMMON))

$(BUILD_DIR)/5_4_leaf_repair.odb: $(BUILD_DIR)/5_4_leaf_repair.stamp | $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(call continue_route,$(BUILD_DIR)/5_4_leaf_repair_placed.odb,$@,5_4_leaf_repair,$(BUILD_DIR)/reports/5_4_leaf_repair_rerouted_nets.txt)

# The scan chain table is written with the stitched database, and again
# when the tree's stage restitches the chains by leaf.
$(BUILD_DIR)/scan_chains.tsv: $(BUILD_DIR)/4_2_cts.odb ;
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written there. The SRAMs have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: flow/backend.mk | $(BUILD_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	start=$$SECONDS; \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tulear_sfu -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_gds.log; exit 1; }; \
	echo "6_final.gds: $$((SECONDS - start)) s" | tee -a $(BUILD_DIR)/logs/stage_times.txt
	! grep -E '^\[ERROR\]|WARNING.*(not found|Unable to)' $(BUILD_DIR)/logs/6_gds.log

# HAND-OFF VIEWS
# Abstract, parasitics, each mode's constraints, and one timing model for
# each mode and corner, each model in a session of its own.
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
TIMING_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/tulear_sfu_$(mode)_$(corner).lib))
views: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v $(BUILD_DIR)/tulear_sfu.lef $(BUILD_DIR)/tulear_sfu.spef \
       $(foreach mode,$(VIEW_MODES),$(BUILD_DIR)/tulear_sfu_$(mode).sdc) \
       $(TIMING_MODELS) $(BUILD_DIR)/tulear_sfu.pins.csv

$(BUILD_DIR)/tulear_sfu.pins.csv: $(BUILD_DIR)/6_final.odb scripts/pin_order.tcl
	PIN_ODB=$(BUILD_DIR)/6_final.odb PIN_CSV=$@ $(OPENROAD) scripts/pin_order.tcl > $(BUILD_DIR)/logs/6_pin_order.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_pin_order.log; exit 1; }

$(BUILD_DIR)/tulear_sfu.lef $(BUILD_DIR)/tulear_sfu.spef &: $(BUILD_DIR)/6_final.odb flow/views.tcl
	$(OPENROAD) flow/views.tcl > $(BUILD_DIR)/logs/6_views.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_views.log; exit 1; }

# Each mode's constraints as they stand on the built tree, with the port
# delays counted from the mean register arrival.
$(BUILD_DIR)/tulear_sfu_%.sdc: $(BUILD_DIR)/6_final.odb flow/write_sdc.tcl constraints/tulear_sfu_%.sdc
	VIEW_MODE=$* $(OPENROAD) flow/write_sdc.tcl > $(BUILD_DIR)/logs/6_sdc_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_sdc_$*.log; exit 1; }

define timing_model
$(BUILD_DIR)/tulear_sfu_$(1)_$(2).lib: $(BUILD_DIR)/tulear_sfu.spef flow/timing_model.tcl constraints/tulear_sfu_$(1).sdc
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/timing_model.tcl > $(BUILD_DIR)/logs/6_timing_model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_timing_model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# OWN CHECKS
# Targets that signoff does not measure. Each prints what it checked and
# fails on a miss.
.PHONY: backend_checks scan_shift_sim four_state_sim check_targets ir_drop
backend_checks: scan_shift_sim four_state_sim check_targets ir_drop

scan_shift_sim: $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.tsv
	scripts/scan_shift_sim $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.tsv 2>&1 | tee $(BUILD_DIR)/logs/scan_shift_sim.log

four_state_sim: $(BUILD_DIR)/6_final.v
	scripts/four_state_sim $(BUILD_DIR)/6_final.v 2>&1 | tee $(BUILD_DIR)/logs/four_state_sim.log

check_targets: $(BUILD_DIR)/6_final.odb
	scripts/check_targets $(BUILD_DIR) 2>&1 | tee $(BUILD_DIR)/logs/check_targets.log

# Each own check on the final views, and on a bad input made from them,
# which it must fail.
.PHONY: own_check_faults
own_check_faults: $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.tsv $(BUILD_DIR)/6_final.odb
	THREADS=$(NUM_CORES) tests/own_checks/run.sh $(BUILD_DIR) 2>&1 | tee $(BUILD_DIR)/logs/own_check_faults.log

# The sign-off command's feed points, the same as the own IR check's.
.PHONY: power_sources
power_sources: $(BUILD_DIR)/2_4_pdn.odb
	FEED_ODB=$< $(OPENROAD) flow/power_sources.tcl

ir_drop: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) flow/ir_drop.tcl 2>&1 | tee $(BUILD_DIR)/logs/ir_drop.log

# SIGN-OFF
# Both steppings from the committed sources: A0's views and own checks and
# the command on A0, then the B0 ECO on A0's final database, B0's route,
# views and own checks and the command on B0. Each part runs even when
# another fails, any failure fails the target, and the last line says
# whether each stepping signed off. signoff exits 0 for SIGNOFF OPEN too, so
# a stepping counts as signed off only when its run ends in SIGNOFF PASS.
.PHONY: signoff
signoff: | $(BUILD_DIR)/logs
	a0=1; b0=1; \
	passed() { tail -n 1 $$1 | grep -q '^SIGNOFF PASS '; }; \
	$(MAKE) views || a0=0; \
	$(MAKE) -k backend_checks || a0=0; \
	signoff run signoff/tulear_sfu.toml -j $(NUM_CORES) 2>&1 | tee $(BUILD_DIR)/logs/signoff.log; \
	passed $(BUILD_DIR)/logs/signoff.log || a0=0; \
	$(MAKE) $(B0_DIR)/design.json b0_views || b0=0; \
	$(B0_START_LINK) && $(B0_TAIL_MAKE) -k backend_checks || b0=0; \
	signoff run signoff/tulear_sfu_b0.toml -j $(NUM_CORES) -D b0_dir=$(B0_DIR) 2>&1 | tee $(BUILD_DIR)/logs/signoff_b0.log; \
	passed $(BUILD_DIR)/logs/signoff_b0.log || b0=0; \
	word() { if [ $$1 = 1 ]; then echo "signed off"; else echo "not signed off"; fi; }; \
	echo "make signoff: A0 $$(word $$a0), B0 $$(word $$b0)"; \
	[ $$a0 = 1 ] && [ $$b0 = 1 ]
