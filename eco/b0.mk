# B0 STEPPING RTL
# The frozen A0 sources are copied and patched, so the A0 build never sees
# the change. Any offset or fuzz fails the target, because the patch is
# written against the frozen files exactly.
B0_DIR ?= build/b0

.PHONY: b0_rtl
b0_rtl: $(B0_DIR)/rtl.stamp

$(B0_DIR)/rtl.stamp: $(RTL) eco/b0_rtl.patch eco/b0.mk
	rm -f $@
	rm -rf $(B0_DIR)/rtl
	mkdir -p $(B0_DIR)
	cp -r rtl $(B0_DIR)/rtl
	patch -d $(B0_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < eco/b0_rtl.patch | tee $(B0_DIR)/patch.log
	! grep -Eq 'offset|fuzz|FAILED|ignored' $(B0_DIR)/patch.log
	touch $@

# B0 TESTBENCH
# The bench patch goes on a copy of tb/, and the bench is built as sign-off
# builds A0's: same simulator, flags, seed and clock period. A0's twelve runs
# come first with their stimulus unchanged. Only the checks that skipping
# moves differ, and with full masks they reduce to A0's.
B0_TB_PATCH := eco/b0_tb.patch
B0_BENCH_DIR := $(B0_DIR)/bench
B0_BENCH_JOBS ?= 3
B0_TESTS := functions mixed backtoback fma_hazard workload fma75 zero_masks reset credits rob_full \
  scaled busy_head b0_mask_zero b0_low_half b0_f0f0 b0_one_thread b0_random b0_workload b0_fma75 \
  b0_reset b0_store_burst b0_full_masks b0_booking
B0_VERDICTS := $(B0_TESTS:%=$(B0_BENCH_DIR)/runs/%.verdict)

B0_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module tulear_sfu_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000

.PHONY: b0_tb b0_bench b0_bench_runs
b0_tb:
	rm -rf $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r tb $(B0_DIR)/tb
	patch -d $(B0_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $(B0_TB_PATCH) | tee $(B0_DIR)/tb_patch.log
	! grep -Eq 'offset|fuzz|FAILED|ignored' $(B0_DIR)/tb_patch.log

b0_bench: b0_rtl b0_tb
	rm -rf $(B0_BENCH_DIR)
	mkdir -p $(B0_BENCH_DIR)/runs
	$(B0_VERILATOR) --Mdir $(B0_BENCH_DIR)/obj $(B0_DIR)/tb/macros/*.sv tests/lane/icg_model.sv \
	  $(B0_DIR)/rtl/tulear_sfu_pkg.sv $$(ls $(B0_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$') \
	  $(B0_DIR)/tb/tulear_sfu_tb_classes.sv $(B0_DIR)/tb/tulear_sfu_tb.sv \
	  > $(B0_BENCH_DIR)/build.log 2>&1 || { tail -20 $(B0_BENCH_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(B0_BENCH_DIR)/obj -f Vbench.mk -j $(B0_BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(B0_BENCH_DIR)/build.log 2>&1 || { tail -20 $(B0_BENCH_DIR)/build.log; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(B0_BENCH_JOBS) b0_bench_runs
	cat $(B0_VERDICTS) > $(B0_BENCH_DIR)/verdicts.txt
	@echo "b0_bench: $$(grep -c '^PASS' $(B0_BENCH_DIR)/verdicts.txt) passed, $$(grep -c '^FAIL' $(B0_BENCH_DIR)/verdicts.txt) failed"
	! grep -q '^FAIL' $(B0_BENCH_DIR)/verdicts.txt

b0_bench_runs: $(B0_VERDICTS)

# A run passes when the last line that the bench prints is BENCH PASS, with no
# failure printed and a clean exit. The verdict is written either way, so that
# every run is made, and b0_bench fails on it afterwards.
$(B0_BENCH_DIR)/runs/%.verdict:
	@log=$(@D)/$*.log; \
	timeout 300 $(B0_BENCH_DIR)/obj/bench +verilator+seed+1 +test=$* +period_ns=1.25 > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	   && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  echo "PASS $*" > $@; \
	else \
	  echo "FAIL $* (exit $$status): $$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' $$log)" > $@; \
	fi; \
	grep -E '^(FIGURE|cycles per instruction|[0-9]+ picks within|[0-9]+ booking chains)' $$log | sed 's/^/  /' >> $@; \
	cat $@

# B0 SYNTHESIS
# The patched copy goes through the A0 synthesis settings unchanged. Its
# netlist is the reference that the ECO netlist is proved against, and the
# source of the gates that the ECO copies.
B0_ORFS_DIR := $(B0_DIR)/orfs
B0_RTL := $(RTL:rtl/%=$(abspath $(B0_DIR))/rtl/%)
B0_SYNTH_CORES ?= 4

.PHONY: b0_synth
b0_synth: $(B0_DIR)/1_synth.v

$(B0_DIR)/1_synth.v: $(B0_DIR)/rtl.stamp flow/config.mk
	rm -rf $(B0_ORFS_DIR)
	mkdir -p $(B0_DIR)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(B0_ORFS_DIR)) \
	  NUM_CORES=$(B0_SYNTH_CORES) "DONT_USE_CELLS=$(DONT_USE_CELLS)" "VERILOG_FILES=$(B0_RTL)" \
	  do-yosys-canonicalize do-yosys > $(B0_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/1_synth.log; exit 1; }
	cp $(B0_ORFS_DIR)/results/asap7/tulear_sfu/base/1_2_yosys.v $@

# B0 ECO ON THE ROUTED A0 DATABASE
# The patch is found on the database that B0_A0_ODB names: every register
# and macro input whose B0 function differs is rebuilt from B0 gates on A0
# nets of equal function. The cone is mapped by Yosys, and the database
# edits are written as Tcl and applied with the A0 cells locked. Mapped
# gates go onto freed A0 cells of the same function where one is near
# (B0_ECO_REUSE=0 makes every gate a new cell), and the new logic is then
# sized and buffered with the rest of A0 dont_touch. B0_ECO_ROUTE=0 leaves
# out the incremental global route.
B0_A0_ODB ?= $(BUILD_DIR)/6_final.odb
B0_ECO_DIR := $(B0_DIR)/eco
B0_ECO_LIMIT := 400
B0_ECO_ROUTE ?= 1
B0_ECO_REUSE ?= 1
B0_ECO_ENV := B0_ECO_INPUT=$(abspath $(B0_A0_ODB)) B0_ECO_WORK=$(abspath $(B0_ECO_DIR)) B0_ECO_REUSE=$(B0_ECO_REUSE)
OPENROAD_PYTHON := openroad -python -exit -no_init -no_splash -threads 1

.PHONY: b0_eco b0_eco_check
b0_eco: $(B0_DIR)/reports/5_3_b0_eco_count.txt

# The A0 database is read as it is and never remade from here, because its
# stages belong to the A0 build.
$(B0_ECO_DIR)/b0_cone.v: $(B0_DIR)/1_synth.v eco/b0_patch.py
	test -f $(B0_A0_ODB)
	mkdir -p $(B0_ECO_DIR) $(B0_DIR)/logs $(B0_DIR)/reports
	B0_ECO_STEP=cone B0_ECO_SYNTH=$(abspath $(B0_DIR)/1_synth.v) $(B0_ECO_ENV) $(OPENROAD_PYTHON) eco/b0_patch.py \
	  > $(B0_DIR)/logs/5_3_b0_cone.log 2>&1 || { tail -20 $(B0_DIR)/logs/5_3_b0_cone.log; exit 1; }

$(B0_ECO_DIR)/b0_cone_mapped.v: $(B0_ECO_DIR)/b0_cone.v eco/b0_cone.tcl
	B0_ECO_WORK=$(abspath $(B0_ECO_DIR)) yosys -q -c eco/b0_cone.tcl > $(B0_DIR)/logs/5_3_b0_cone_map.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/5_3_b0_cone_map.log; exit 1; }

$(B0_ECO_DIR)/b0_edits.tcl: $(B0_ECO_DIR)/b0_cone_mapped.v eco/b0_edits.py
	B0_ECO_STEP=edits $(B0_ECO_ENV) $(OPENROAD_PYTHON) eco/b0_patch.py \
	  > $(B0_DIR)/logs/5_3_b0_edits.log 2>&1 || { tail -20 $(B0_DIR)/logs/5_3_b0_edits.log; exit 1; }

$(B0_DIR)/5_3_b0_eco_placed.odb: $(B0_ECO_DIR)/b0_edits.tcl eco/b0_eco.tcl $(FLOW_COMMON)
	BUILD_DIR=$(B0_DIR) B0_ECO_ROUTE=$(B0_ECO_ROUTE) $(B0_ECO_ENV) $(OPENROAD) eco/b0_eco.tcl \
	  > $(B0_DIR)/logs/5_3_b0_eco.log 2>&1 || { tail -20 $(B0_DIR)/logs/5_3_b0_eco.log; exit 1; }

$(B0_DIR)/reports/5_3_b0_eco_count.txt: $(B0_DIR)/5_3_b0_eco_placed.odb scripts/eco_count
	scripts/eco_count $(B0_A0_ODB) $< $(B0_ECO_LIMIT) | tee $@.new
	mv $@.new $@

# The placed ECO database is simulated against the B0 netlist from fresh
# random register values, as the patch was found on the A0 database; any
# register or macro input that differs fails.
b0_eco_check: $(B0_DIR)/5_3_b0_eco_placed.odb
	B0_ECO_STEP=check B0_ECO_SYNTH=$(abspath $(B0_DIR)/1_synth.v) B0_ECO_INPUT=$(abspath $<) \
	  B0_ECO_WORK=$(abspath $(B0_ECO_DIR)) $(OPENROAD_PYTHON) eco/b0_patch.py 2>&1 | tee $(B0_DIR)/logs/5_3_b0_eco_check.log

# B0 SIGN-OFF DESIGN
# design.json with the RTL and bench taken from the patched copies.
$(B0_DIR)/design.json: design.json $(B0_DIR)/rtl.stamp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) b0_tb B0_DIR=$(B0_DIR)
	sed -e 's|"rtl/|"$(B0_DIR)/rtl/|' -e 's|"tb/|"$(B0_DIR)/tb/|' $< > $@

# B0 ROUTE
# The nets that the ECO left without wires are routed on the A0 wires to
# convergence, in as many sessions as DRT-1231 asks for, as the A0 repair
# rounds are (flow/detail_route_continue.tcl). Needs the placed database
# from B0_ECO_ROUTE=1.
.PHONY: b0_route b0_final b0_views b0_own_check_faults
b0_route: $(B0_DIR)/5_4_b0_route.odb

$(B0_DIR)/5_4_b0_route.odb: $(B0_DIR)/5_3_b0_eco_placed.odb flow/detail_route_continue.tcl
	mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports
	$(call continue_route,$<,$@,5_4_b0_route,,$(B0_DIR))

# B0 TAIL
# From the route on, B0 takes A0's own stages: extraction, a repair round
# on the extracted wires (flow/route_repair.tcl with eco/b0_repair_edits.tcl,
# sizes and hold buffers only) whose touched nets are routed again, then
# threshold swaps and fill and supplies (flow/final.tcl), in the B0 folder.
$(B0_DIR)/5_4_b0_route.spef $(B0_DIR)/5_5_b0_repair.spef: $(B0_DIR)/%.spef: $(B0_DIR)/%.odb flow/extract.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ BUILD_DIR=$(B0_DIR) $(OPENROAD) flow/extract.tcl > $(B0_DIR)/logs/$*_extract.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/$*_extract.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

B0_REPAIR_EDITS := eco/b0_repair_edits.tcl
.PHONY: b0_repair
b0_repair: $(B0_DIR)/5_5_b0_repair.odb

$(B0_DIR)/5_5_b0_repair_placed.odb: $(B0_DIR)/5_4_b0_route.odb $(B0_DIR)/5_4_b0_route.spef flow/route_repair.tcl \
    $(B0_REPAIR_EDITS) $(FLOW_COMMON) $(BACKEND_COMMON)
	BUILD_DIR=$(B0_DIR) ECO_BASE=5_4_b0_route ECO_STAGE=5_5_b0_repair ECO_EDITS=$(B0_REPAIR_EDITS) \
	  $(OPENROAD) flow/route_repair.tcl > $(B0_DIR)/logs/5_5_b0_repair_placed.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/5_5_b0_repair_placed.log; exit 1; }

$(B0_DIR)/5_5_b0_repair.odb: $(B0_DIR)/5_5_b0_repair_placed.odb flow/detail_route_continue.tcl
	$(call continue_route,$<,$@,5_5_b0_repair,$(B0_DIR)/reports/5_5_b0_repair_rerouted_nets.txt,$(B0_DIR))

$(B0_DIR)/5_3_vt_swap.odb: $(B0_DIR)/5_5_b0_repair.odb $(B0_DIR)/5_5_b0_repair.spef flow/vt_swap.tcl $(FLOW_COMMON) $(BACKEND_COMMON)
	BUILD_DIR=$(B0_DIR) ROUTED=5_5_b0_repair $(OPENROAD) flow/vt_swap.tcl > $(B0_DIR)/logs/5_6_b0_vt_swap.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/5_6_b0_vt_swap.log; exit 1; }

$(B0_DIR)/6_final.odb: $(B0_DIR)/5_3_vt_swap.odb flow/final.tcl flow/check_supply.tcl $(FLOW_COMMON)
	BUILD_DIR=$(B0_DIR) $(OPENROAD) flow/final.tcl > $(B0_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(B0_DIR)/logs/6_final.log; exit 1; }

# The whole ECO is counted again on the final database, since the repair
# round after the route adds hold buffers and moves resized cells.
$(B0_DIR)/reports/6_b0_eco_count.txt: $(B0_DIR)/6_final.odb scripts/eco_count
	scripts/eco_count $(B0_A0_ODB) $< $(B0_ECO_LIMIT) | tee $@.new
	mv $@.new $@

b0_final: $(B0_DIR)/6_final.odb $(B0_DIR)/reports/6_b0_eco_count.txt

# The GDS, abstract, parasitics, timing models, constraints and pin order
# are A0's rules, made in the B0 folder on the final database above.
B0_TAIL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(B0_DIR) \
  -o $(B0_DIR)/6_final.odb -o $(B0_DIR)/scan_chains.tsv
b0_views: $(B0_DIR)/6_final.odb
	$(B0_TAIL_MAKE) views

# The own checks (scan shift through every chain with the ECO's flops,
# four-state after reset, the targets) on B0's final views, with their
# bad inputs. The ECO wrote B0's scan chain table. B0 keeps A0's floorplan,
# so the starting utilization is read from A0's starting database, linked
# into the B0 folder where the target check looks for it.
B0_START_LINK = ln -sfn $(abspath $(dir $(B0_A0_ODB))2_5_scan_swap.odb) $(B0_DIR)/2_5_scan_swap.odb
b0_own_check_faults: $(B0_DIR)/6_final.odb
	$(B0_START_LINK)
	$(B0_TAIL_MAKE) own_check_faults
