# Zebrafish-EVB block flow: technology set-up, synthesis, floorplan and placement with ORFS.
# Each stage reruns when the content of its inputs changes (flow/stamp.sh), never because of file dates.

SHELL := /bin/bash

NUM_CORES ?= 8
SRC_FIFO_DEPTH ?= 8

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/sram.mk

BUILD := build/flow
KIT_DIR := build/kit
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/ihp-sg13g2/evb/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/evb/base
LOGS := $(BUILD)/logs/ihp-sg13g2/evb/base
STAMP := flow/stamp.sh

# design sources, as design.json lists them
DESIGN_FILES ?= $(sort $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
SDC_FILES := $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD) \
    KIT_DIR=$(CURDIR)/$(KIT_DIR) \
    DESIGN_FILES="$(abspath $(DESIGN_FILES))" \
    SRC_FIFO_DEPTH=$(SRC_FIFO_DEPTH) \
    NUM_CORES=$(NUM_CORES)

SETTINGS = NUM_CORES=$(NUM_CORES) SRC_FIFO_DEPTH=$(SRC_FIFO_DEPTH)

.PHONY: all ci function early check-floorplan kit synth floorplan place-gp place-legal place cts grt drt route swaps eco final views write-views check-views signoff check-clocks check-clocks-fault check-antenna-gds check-withdrawn picture picture-routed clean-flow model scan-sim xsim throughput

all: place

# run-time platform with only the SRAM shapes in use
kit:
	@$(STAMP) $(STAMPS)/kit.sha256 $(KIT_DIR)/config.mk "$(SRAM_SHAPES)" \
	    flow/make_kit.sh flow/sram.mk -- \
	    flow/make_kit.sh $(KIT_DIR) $(SRAM_SHAPES)

# netlist, then the database that carries the constraints into the floorplan
synth: kit
	@$(STAMP) $(STAMPS)/netlist.sha256 $(RESULTS)/1_2_yosys.v "$(SETTINGS)" \
	    $(STAMPS)/kit.sha256 $(DESIGN_FILES) flow/config.mk flow/sram.mk flow/synth.tcl flow/abc.script -- \
	    $(ORFS) do-yosys-canonicalize do-yosys
	@$(STAMP) $(STAMPS)/synth.sha256 $(RESULTS)/1_synth.odb "$(SETTINGS)" \
	    $(STAMPS)/netlist.sha256 $(SDC_FILES) flow/report_synth.tcl -- \
	    sh -c '$(ORFS) do-1_synth && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v && \
	        openroad -exit -no_splash -threads $(NUM_CORES) flow/report_synth.tcl | tee $(REPORTS)/synth_summary.txt'

floorplan: synth
	@$(STAMP) $(STAMPS)/floorplan.sha256 $(RESULTS)/2_floorplan.odb "$(SETTINGS)" \
	    $(STAMPS)/synth.sha256 flow/config.mk $(SDC_FILES) \
	    flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/macro_halos.tcl flow/pdn.tcl flow/pdn_check.tcl flow/bank_stacks.tcl \
	    flow/make_tracks.tcl flow/fastroute.tcl flow/pin_order.tcl flow/wire_rc.tcl -- \
	    sh -c '$(ORFS) do-floorplan && \
	        openroad -exit -no_splash -threads $(NUM_CORES) flow/pin_order.tcl && \
	        flow/check_flow_sdc.sh $(RESULTS)/2_floorplan.sdc'

# Global placement with the scan chains stitched, then the checks that stop the flow: a name in
# either mode's SDC that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply.
place-gp: floorplan
	@$(STAMP) $(STAMPS)/place_gp.sha256 $(RESULTS)/3_3_place_gp.odb "$(SETTINGS)" \
	    $(STAMPS)/floorplan.sha256 flow/config.mk $(SDC_FILES) flow/scan_stitch.tcl flow/check_placed.tcl flow/wire_rc.tcl -- \
	    sh -c '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	        for mode in func shift; do \
	            EVB_ODB=$(RESULTS)/3_3_place_gp.odb EVB_SDC=constraints/evb_$$mode.sdc EVB_MODE=$$mode \
	                openroad -exit -no_splash -threads $(NUM_CORES) flow/check_placed.tcl \
	                > $(REPORTS)/check_placed_$$mode.log 2>&1 || { cat $(REPORTS)/check_placed_$$mode.log; exit 1; }; \
	            if grep -E "(WARNING|ERROR) STA-" $(REPORTS)/check_placed_$$mode.log; then \
	                echo "place-gp: the $$mode constraints name objects that do not exist"; exit 1; fi; \
	            grep -E "^(ok|FAIL)" $(REPORTS)/check_placed_$$mode.log; \
	        done'

# Global placement legalized without the placement repair. CI runs its checks on this database:
# the repair and its legalization took 13 minutes in run flow-58, and CI took 24 with them.
place-legal: place-gp
	@$(STAMP) $(STAMPS)/place_legal.sha256 $(RESULTS)/3_3_place_legal.odb "$(SETTINGS)" \
	    $(STAMPS)/place_gp.sha256 flow/place_legal.tcl -- \
	    sh -c 'EVB_ODB_IN=$(RESULTS)/3_3_place_gp.odb EVB_ODB_OUT=$(RESULTS)/3_3_place_legal.odb \
	        openroad -exit -no_splash -threads $(NUM_CORES) flow/place_legal.tcl > $(LOGS)/3_3_place_legal.log 2>&1 || { \
	        tail -5 $(LOGS)/3_3_place_legal.log; exit 1; }'

place: place-gp
	@$(STAMP) $(STAMPS)/place.sha256 $(RESULTS)/3_place.odb "$(SETTINGS)" \
	    $(STAMPS)/place_gp.sha256 flow/config.mk flow/place_repair.tcl flow/report_place.tcl flow/wire_rc.tcl -- \
	    sh -c '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	        openroad -exit -no_splash -threads $(NUM_CORES) flow/report_place.tcl | tee $(REPORTS)/place_timing.txt'

# Floorplan and scan targets on the placed block; the same check must fail on a broken copy.
FLOORPLAN_CHECK = EVB_SYNTH_ODB=$(RESULTS)/1_synth.odb EVB_FLOW_CONFIG=flow/config.mk \
    openroad -exit -no_splash tests/check_floorplan.tcl
CHECKED_STAGE ?= place
CHECKED_ODB ?= $(RESULTS)/3_place.odb
check-floorplan: $(CHECKED_STAGE)
	@mkdir -p $(BUILD)/fault
	@EVB_PLACED_ODB=$(CHECKED_ODB) $(FLOORPLAN_CHECK) 2>&1 | tee $(REPORTS)/check_floorplan.log | grep -E "^(ok|FAIL|check_floorplan)"; \
	    test $${PIPESTATUS[0]} -eq 0
	@EVB_PLACED_ODB=$(CHECKED_ODB) EVB_FAULT_ODB=$(BUILD)/fault/placed.odb \
	    openroad -exit -no_splash tests/floorplan_fault.tcl > $(BUILD)/fault/make.log 2>&1 || { \
	    tail -5 $(BUILD)/fault/make.log; echo "check-floorplan: the broken copy could not be made"; exit 1; }
	@if EVB_PLACED_ODB=$(BUILD)/fault/placed.odb $(FLOORPLAN_CHECK) > $(BUILD)/fault/check.log 2>&1; then \
	    echo "check-floorplan: a floorplan with an unturned bank, a pin on the wrong edge and a cut chain passed"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/fault/check.log | sed 's/^/check-floorplan: broken copy: /'

# Simulation models of the kit's cells and of the SRAM shapes in use
SIM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(addprefix sg13g2_sram/verilog/, RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
        RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_2P_512x16_c2_bm_bist.v \
        RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v))

# Scan shift through every chain of the placed netlist, against the chain lengths of the flow report
SCAN_SIM_ODB ?= $(RESULTS)/3_place.odb
SCAN_SIM_CHAINS ?= $(REPORTS)/scan_chains.txt
scan-sim:
	@tests/scan_sim.sh $(SCAN_SIM_ODB) $(SCAN_SIM_CHAINS) build/scan_sim $(SIM_MODELS)

# Four-state RTL run: no control output unknown after reset, tlast included while its tvalid is low;
# XSIM_FLAGS passes plusargs to the bench
XSIM := build/xsim
xsim:
	@rm -rf $(XSIM) && mkdir -p $(XSIM)
	@iverilog -g2012 -DFUNCTIONAL -Pxsim_tb.SRC_FIFO_DEPTH=$(SRC_FIFO_DEPTH) -s xsim_tb -o $(XSIM)/xsim.vvp \
	    tests/xsim_tb.v rtl/*.v $(SIM_MODELS) > $(XSIM)/compile.log 2>&1 || { \
	    grep -v "sorry: ifnone" $(XSIM)/compile.log; echo "xsim: FAIL, the RTL does not compile"; exit 1; }
	@vvp -n $(XSIM)/xsim.vvp $(XSIM_FLAGS) > $(XSIM)/xsim.log 2>&1; status=$$?; \
	    grep "^xsim:" $(XSIM)/xsim.log; test $$status -eq 0 && grep -q "^xsim: pass$$" $(XSIM)/xsim.log

# Bank conflicts of the buffer over the saturation run's measuring windows. The bench is built with
# Verilator, as sign-off builds it, since Icarus does not take its queues and associative arrays;
# tests/bank_conflicts.v is the second top level.
THROUGHPUT_DIR ?= build/throughput
throughput:
	@rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -j 2 \
	    -Mdir $(THROUGHPUT_DIR)/obj -o evb_throughput tb/*.sv rtl/*.v tests/bank_conflicts.v $(addprefix -v ,$(SIM_MODELS)) \
	    > $(THROUGHPUT_DIR)/build.log 2>&1 || { \
	    grep -m10 "%Error" $(THROUGHPUT_DIR)/build.log; echo "throughput: FAIL, the bench does not build"; exit 1; }
	@log=$(THROUGHPUT_DIR)/saturation.log; \
	    timeout 600 $(THROUGHPUT_DIR)/obj/evb_throughput +test=saturation \
	        +period_ns=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	        > $$log 2>&1; status=$$?; \
	    grep -E "^(phase [0-9]+:|FIGURE sustained_|THROUGHPUT |ERROR|BENCH )" $$log; \
	    phases=$$(grep -cE "^phase [0-9]+:" $$log); \
	    test $$status -eq 0 || { echo "throughput: FAIL, the simulation ended with status $$status"; exit 1; }; \
	    ! grep -qE "BENCH FAIL|^ERROR|%Error" $$log && grep -q "^BENCH PASS$$" $$log || { \
	        echo "throughput: FAIL, the bench did not pass"; exit 1; }; \
	    grep -qE "^FIGURE sustained_writes_per_kcycle [0-9]+$$" $$log && \
	        grep -qE "^FIGURE sustained_reads_per_kcycle [0-9]+$$" $$log || { \
	        echo "throughput: FAIL, a sustained-rate figure is missing"; exit 1; }; \
	    test $$phases -gt 0 && test $$(grep -c "^THROUGHPUT phase " $$log) -eq $$phases && \
	        grep -qE "^THROUGHPUT all window_cycles [1-9]" $$log || { \
	        echo "throughput: FAIL, the bank conflict counts are missing for $$phases measured phases"; exit 1; }

# sign-off's early checks (constraints and taps) on the placed block
early: $(CHECKED_STAGE)
	signoff run signoff/evb.toml --early $(CHECKED_ODB) --out build/signoff/early

# RTL checks of sign-off: lock, design, bench, mutants and coverage
function:
	signoff run signoff/evb.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/function

# The continuous-integration run. Sign-off's RTL checks run beside the flow, which keeps to its own
# threads, and their log is printed once both have ended.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	    $(MAKE) --no-print-directory check-withdrawn early check-floorplan \
	        CHECKED_STAGE=place-legal CHECKED_ODB=$(RESULTS)/3_3_place_legal.odb; flow_status=$$?; \
	    wait $$function_pid; function_status=$$?; \
	    cat build/ci_function.log; \
	    echo "ci: sign-off's RTL checks exit $$function_status, flow and its checks exit $$flow_status"; \
	    test $$flow_status -eq 0 && test $$function_status -eq 0

# small picture of the placed block
picture: place
	@$(STAMP) $(STAMPS)/picture.sha256 build/evb_placed.png "" \
	    $(STAMPS)/place.sha256 flow/picture.tcl flow/picture.py -- \
	    sh -c 'EVB_PICTURE_ODB=$(RESULTS)/3_place.odb EVB_PICTURE_BOXES=$(BUILD)/evb_placed_boxes.txt \
	        openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 && \
	        klayout -zz -r flow/picture.py -rd boxes_file=$(BUILD)/evb_placed_boxes.txt \
	            -rd png_file=build/evb_placed.png -rd width=1000 >> $(BUILD)/picture.log 2>&1'

# Clock tree with the early macro and divider taps and setup repair, then hold repair at the fast
# and the slow corner, and at the fast corner in the shift mode, each in a session of its own. The
# shift mode's own session is there because its clock reaches the register block through the scan
# mux rather than the divider, and one port path of that block missed hold by 43 ps there after
# routing (run flow-50).
HOLD_REPAIR = PLATFORM_DIR=$(KIT_DIR) EVB_SDC_FILE=constraints/evb_func.sdc LAYER_PARASITICS_FILE=flow/wire_rc.tcl
cts: place
	@$(STAMP) $(STAMPS)/cts.sha256 $(RESULTS)/4_cts.odb "$(SETTINGS)" \
	    $(STAMPS)/place.sha256 flow/config.mk $(SDC_FILES) flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl flow/rebuffer_strings.tcl flow/clock_taps.tcl flow/clock_arrival.tcl \
	    flow/hold_repair.tcl flow/wire_rc.tcl -- \
	    sh -c '$(ORFS) do-4_1_cts && \
	        $(HOLD_REPAIR) EVB_CORNER=fast EVB_ODB_IN=$(RESULTS)/4_1_cts.odb EVB_ODB_OUT=$(RESULTS)/4_2_hold_fast.odb \
	            openroad -exit -no_splash -threads $(NUM_CORES) flow/hold_repair.tcl > $(LOGS)/4_2_hold_fast.log 2>&1 && \
	        $(HOLD_REPAIR) EVB_CORNER=slow EVB_ODB_IN=$(RESULTS)/4_2_hold_fast.odb EVB_ODB_OUT=$(RESULTS)/4_3_hold_slow.odb \
	            openroad -exit -no_splash -threads $(NUM_CORES) flow/hold_repair.tcl > $(LOGS)/4_3_hold_slow.log 2>&1 && \
	        $(HOLD_REPAIR) EVB_SDC_FILE=constraints/evb_shift.sdc EVB_CORNER=fast \
	            EVB_ODB_IN=$(RESULTS)/4_3_hold_slow.odb EVB_ODB_OUT=$(RESULTS)/4_4_hold_shift.odb \
	            openroad -exit -no_splash -threads $(NUM_CORES) flow/hold_repair.tcl > $(LOGS)/4_4_hold_shift.log 2>&1 && \
	        cp $(RESULTS)/4_4_hold_shift.odb $(RESULTS)/4_cts.odb'

# Global routing with the SRAMs' antenna diodes (flow/macro_diodes.tcl), repair and antenna diodes; judged
# for overflow and timing before detailed routing
grt: cts
	@$(STAMP) $(STAMPS)/grt.sha256 $(RESULTS)/5_1_grt.odb "$(SETTINGS)" \
	    $(STAMPS)/cts.sha256 flow/config.mk flow/fastroute.tcl flow/grt_pre.tcl flow/macro_diodes.tcl flow/report_grt.tcl flow/wire_rc.tcl -- \
	    sh -c '$(ORFS) do-5_1_grt && \
	        grep -E "overflow|GRT-0096|^(tns|wns|worst slack)|Failing" $(LOGS)/5_1_grt.log | tee $(REPORTS)/grt_summary.txt'

# Detailed routing, in two stamped steps, so that a stopped run starts again from the router's own
# database: the stock router with its antenna round, kept as 5_2_drt.odb; then more router rounds on
# it (flow/route_rounds.tcl) into 5_2_route.odb, and when nets are still over the antenna ratio,
# their diodes and the router's rounds again in a session of their own; when the router's checker
# still names nets, those nets routed again from their guides in another session
# (flow/route_shorts.tcl); then fill and the route stage's outputs. The stamps hold ROUTE_CORES like NUM_CORES. The stock router's rounds keep the
# twelve threads that flow/fill_cells.tcl sets.
ROUTE_CORES ?= 14
ROUTE_SETTINGS = $(SETTINGS) ROUTE_CORES=$(ROUTE_CORES)
ROUNDS = EVB_ODB_OUT=$(RESULTS)/5_2_route.odb EVB_REPORTS=$(REPORTS) EVB_THREADS=$(ROUTE_CORES)
drt: grt
	@$(STAMP) $(STAMPS)/drt.sha256 $(RESULTS)/5_2_drt.odb "$(ROUTE_SETTINGS)" \
	    $(STAMPS)/grt.sha256 flow/config.mk flow/fill_cells.tcl -- \
	    sh -c '$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_drt.odb'

route: drt
	@$(STAMP) $(STAMPS)/route.sha256 $(RESULTS)/5_route.odb "$(ROUTE_SETTINGS)" \
	    $(STAMPS)/drt.sha256 flow/config.mk flow/fill_cells.tcl flow/route_rounds.tcl flow/route_shorts.tcl -- \
	    sh -c '$(ROUNDS) EVB_ODB_IN=$(RESULTS)/5_2_drt.odb EVB_ANTENNA_REPAIR=1 \
	            openroad -exit -no_splash flow/route_rounds.tcl > $(LOGS)/5_2_route_rounds.log 2>&1 && \
	        grep -E "Number of violations|^route_rounds:" $(LOGS)/5_2_route_rounds.log | tail -2 && \
	        if [ -f $(RESULTS)/5_2_route.odb.diodes ]; then \
	            $(ROUNDS) EVB_ODB_IN=$(RESULTS)/5_2_route.odb EVB_ANTENNA_REPAIR=0 \
	                openroad -exit -no_splash flow/route_rounds.tcl > $(LOGS)/5_2_route_antenna.log 2>&1 && \
	            grep -E "Number of violations|^route_rounds:" $(LOGS)/5_2_route_antenna.log | tail -2; fi && \
	        if grep -q "net:" $(REPORTS)/5_route_drc.rpt; then \
	            $(ROUNDS) EVB_ODB_IN=$(RESULTS)/5_2_route.odb EVB_DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	                openroad -exit -no_splash flow/route_shorts.tcl > $(LOGS)/5_2_route_shorts.log 2>&1 && \
	            grep -E "Number of violations|^route_shorts:" $(LOGS)/5_2_route_shorts.log | tail -2; fi && \
	        $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc'

# Cell swaps on the routed block (flow/route_swaps.tcl): the drivers of SRAM inputs within 20 ps of
# a hold miss at the fast corner one drive down (found in a session of their own), the clock
# divider's flop and the drivers of pins over their slew or capacitance limit one drive up, found on
# the block's own extraction in one session and made in another, then a hard blockage 3 um wide
# round every macro, legalization, which moves the cells in that band out of it, and the touched
# nets routed again in a session of their own, with diodes on the nets left over the antenna ratio;
# while a session puts diodes in, another routes them and, twice at the most, repairs what is still
# over the ratio, since on run flow-67 the session that routed three nets' diodes left a fourth net
# over it; then the checker's last nets routed again, as in the route stage. The result replaces the route stage's 5_route.odb, and a rerun starts again from
# 5_3_fillcell.odb.
SWAPS = PLATFORM_DIR=$(KIT_DIR) EVB_SWAPS=$(RESULTS)/5_4_swaps.txt
swaps: route
	@$(STAMP) $(STAMPS)/swaps.sha256 $(RESULTS)/5_4_swaps.odb "$(ROUTE_SETTINGS)" \
	    $(STAMPS)/route.sha256 $(SDC_FILES) flow/route_swaps.tcl flow/route_rounds.tcl flow/route_shorts.tcl -- \
	    sh -c '$(SWAPS) EVB_STEP=hold EVB_ODB_IN=$(RESULTS)/5_3_fillcell.odb EVB_RCX_RULES=$(KIT_DIR)/IHP_rcx_patterns.rules \
	            EVB_SDC_FILE=constraints/evb_func.sdc \
	            openroad -exit -no_splash -threads $(NUM_CORES) flow/route_swaps.tcl > $(LOGS)/5_4_swaps_hold.log 2>&1 && \
	        $(SWAPS) EVB_STEP=find EVB_ODB_IN=$(RESULTS)/5_3_fillcell.odb EVB_RCX_RULES=$(KIT_DIR)/IHP_rcx_patterns.rules \
	            EVB_SDC_FILE=constraints/evb_func.sdc \
	            openroad -exit -no_splash -threads $(NUM_CORES) flow/route_swaps.tcl > $(LOGS)/5_4_swaps_find.log 2>&1 && \
	        $(SWAPS) EVB_STEP=apply EVB_ODB_IN=$(RESULTS)/5_3_fillcell.odb EVB_ODB_OUT=$(RESULTS)/5_4_swaps_placed.odb \
	            openroad -exit -no_splash flow/route_swaps.tcl > $(LOGS)/5_4_swaps_apply.log 2>&1 && \
	        grep -E "^route_swaps:" $(LOGS)/5_4_swaps_hold.log $(LOGS)/5_4_swaps_find.log $(LOGS)/5_4_swaps_apply.log && \
	        EVB_ODB_OUT=$(RESULTS)/5_4_swaps.odb EVB_REPORTS=$(REPORTS) EVB_THREADS=$(ROUTE_CORES) \
	            EVB_ODB_IN=$(RESULTS)/5_4_swaps_placed.odb EVB_ANTENNA_REPAIR=1 \
	            openroad -exit -no_splash flow/route_rounds.tcl > $(LOGS)/5_4_swaps_route.log 2>&1 && \
	        grep -E "Number of violations|^route_rounds:" $(LOGS)/5_4_swaps_route.log | tail -2 && \
	        for round in 1 2 3; do \
	            test -f $(RESULTS)/5_4_swaps.odb.diodes || break; \
	            repair=$$([ $$round -lt 3 ] && echo 1 || echo 0); \
	            EVB_ODB_OUT=$(RESULTS)/5_4_swaps.odb EVB_REPORTS=$(REPORTS) EVB_THREADS=$(ROUTE_CORES) \
	                EVB_ODB_IN=$(RESULTS)/5_4_swaps.odb EVB_ANTENNA_REPAIR=$$repair \
	                openroad -exit -no_splash flow/route_rounds.tcl > $(LOGS)/5_4_swaps_antenna$$round.log 2>&1 || exit 1; \
	            grep -E "Number of violations|^route_rounds:" $(LOGS)/5_4_swaps_antenna$$round.log | tail -2; \
	        done && \
	        if grep -q "net:" $(REPORTS)/5_route_drc.rpt; then \
	            EVB_ODB_OUT=$(RESULTS)/5_4_swaps.odb EVB_REPORTS=$(REPORTS) EVB_THREADS=$(ROUTE_CORES) \
	                EVB_ODB_IN=$(RESULTS)/5_4_swaps.odb EVB_DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	                openroad -exit -no_splash flow/route_shorts.tcl > $(LOGS)/5_4_swaps_shorts.log 2>&1 && \
	            grep -E "Number of violations|^route_shorts:" $(LOGS)/5_4_swaps_shorts.log | tail -2; fi && \
	        cp $(RESULTS)/5_4_swaps.odb $(RESULTS)/5_route.odb'

# ECO on the routed block: repair on the extracted parasitics, then the whole block routed again,
# into 5_4_eco.odb. It reads the router's database (5_3_fillcell.odb), so it can run again on its
# own. It stays out of the chain to the final stage: its one complete run (run flow-43) gained
# 0.12 ns of setup and left 284 router violations against the route stage's 231.
eco: route
	@$(STAMP) $(STAMPS)/eco.sha256 $(RESULTS)/5_4_eco.odb "$(SETTINGS)" \
	    $(STAMPS)/route.sha256 flow/config.mk $(SDC_FILES) flow/eco.tcl flow/wire_rc.tcl -- \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# final database, netlist, SPEF and the merged GDS
final: swaps
	@$(STAMP) $(STAMPS)/final.sha256 $(RESULTS)/6_final.gds "$(SETTINGS)" \
	    $(STAMPS)/swaps.sha256 flow/config.mk -- \
	    $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views of the final database, built by write-views from VIEWS_FROM (the flow's results by
# default) and then held to each other by check-views
VIEWS := build/views
VIEWS_FROM ?= $(RESULTS)
VIEWS_FAULT := $(BUILD)/views_fault
RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
views: final
	@$(MAKE) --no-print-directory write-views check-views

# GDS with the macros merged, abstract LEF, netlists, pin order and SPEF for each corner, then a
# Liberty model for each corner and the SDC of each mode, each in a session of its own, so that no
# corner's delays leak into another's
VIEWS_TIMING = EVB_ODB=$(VIEWS_FROM)/6_final.odb PLATFORM_DIR=$(KIT_DIR) \
    openroad -exit -no_splash -threads $(NUM_CORES) flow/views_timing.tcl
write-views: kit
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(BUILD)/views_logs
	@cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/evb_top.gds
	@EVB_ODB=$(VIEWS_FROM)/6_final.odb EVB_VIEWS=$(VIEWS) EVB_RCX_RULES=$(RCX_RULES) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/views_layout.tcl > $(BUILD)/views_logs/layout.log 2>&1 || { \
	    tail -5 $(BUILD)/views_logs/layout.log; echo "write-views: the layout views failed"; exit 1; }
	@grep "^Views:" $(BUILD)/views_logs/layout.log
	@for corner in slow typ fast; do \
	    EVB_CORNER=$$corner EVB_MODE=func EVB_SPEF=$(VIEWS)/evb_top_$$corner.spef EVB_LIB=$(VIEWS)/evb_top_$$corner.lib \
	        $(VIEWS_TIMING) > $(BUILD)/views_logs/liberty_$$corner.log 2>&1 || { \
	        tail -5 $(BUILD)/views_logs/liberty_$$corner.log; echo "write-views: the $$corner Liberty failed"; exit 1; }; \
	    echo "write-views: $$corner Liberty, $$(grep -E '^worst slack' $(BUILD)/views_logs/liberty_$$corner.log | tr '\n' ' ')"; \
	done
	@for mode in func shift; do \
	    EVB_CORNER=slow EVB_MODE=$$mode EVB_SPEF=$(VIEWS)/evb_top_slow.spef EVB_SDC_OUT=$(VIEWS)/evb_top_$$mode.sdc \
	        $(VIEWS_TIMING) > $(BUILD)/views_logs/sdc_$$mode.log 2>&1 || { \
	        tail -5 $(BUILD)/views_logs/sdc_$$mode.log; echo "write-views: the $$mode SDC failed"; exit 1; }; \
	done
	@ls $(VIEWS)

# The views must agree, and the same check must fail on a copy whose slow Liberty lacks a port.
check-views:
	@mkdir -p $(BUILD)/views_logs
	@python3 tests/check_views.py $(VIEWS) 2>&1 | tee $(BUILD)/views_logs/check.log; test $${PIPESTATUS[0]} -eq 0
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	@for view in $(VIEWS)/*; do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(VIEWS_FAULT)/; done
	@rm $(VIEWS_FAULT)/evb_top_slow.lib
	@sed '/^ *pin("abort_ready") {/,/^    }/d' $(VIEWS)/evb_top_slow.lib > $(VIEWS_FAULT)/evb_top_slow.lib
	@if cmp -s $(VIEWS)/evb_top_slow.lib $(VIEWS_FAULT)/evb_top_slow.lib; then \
	    echo "check-views: the broken copy could not be made"; exit 1; fi
	@if python3 tests/check_views.py $(VIEWS_FAULT) > $(BUILD)/views_logs/check_fault.log 2>&1; then \
	    echo "check-views: views whose slow Liberty lacks abort_ready passed"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/views_logs/check_fault.log | sed 's/^/check-views: broken copy: /'

# clock insertion delay and skew at both corners, against the clock plan
CLOCK_REPORT_ODB ?= $(RESULTS)/6_final.odb
CLOCK_REPORT_SPEF ?= $(RESULTS)/6_final.spef
check-clocks:
	@failed=0; for corner in slow fast; do \
	    EVB_ODB=$(CLOCK_REPORT_ODB) EVB_SPEF=$(CLOCK_REPORT_SPEF) EVB_SDC=constraints/evb_func.sdc EVB_CORNER=$$corner \
	        openroad -exit -no_splash -threads $(NUM_CORES) flow/report_clocks.tcl > $(REPORTS)/clocks_$$corner.txt 2>&1 || failed=1; \
	    grep -v "^\[" $(REPORTS)/clocks_$$corner.txt; \
	done; test $$failed -eq 0

# The same report must fail on the placed block, which has no tree and no early taps.
check-clocks-fault: place
	@if $(MAKE) --no-print-directory check-clocks CLOCK_REPORT_ODB=$(RESULTS)/3_place.odb CLOCK_REPORT_SPEF= > $(BUILD)/clocks_fault.log 2>&1; then \
	    echo "check-clocks: the placed block without a tree passed"; exit 1; fi
	@grep -m3 "FAIL" $(BUILD)/clocks_fault.log | sed 's/^/check-clocks: placed block: /'

# The kit's antenna deck in a strict form (a driver or diode counts only from the metal layer that
# joins it, and no net is taken as protected as a whole), run on the GDS with the macros merged,
# where the metal and gates inside the SRAMs count too. The deck is copied into the build folder
# and changed there at run time; the check first runs it on two small layouts of tests/antenna_fault.py,
# and must fail on the gate without a diode and pass on the gate with one.
ANTENNA_GDS ?= $(RESULTS)/6_final.gds
ANTENNA_DIR := $(CURDIR)/build/antenna_gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RUN = timeout 10800 klayout -b -r $(ANTENNA_DIR)/strict.drc -rd topcell=evb_top -rd threads=$(NUM_CORES)
check-antenna-gds:
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)/fault
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc && grep -q '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc && \
	    grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/strict.drc && grep -q "^script_dir = '/" $(ANTENNA_DIR)/strict.drc || { \
	    echo "check-antenna-gds: FAIL, the kit's antenna deck did not take the strict changes"; exit 1; }
	@$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module} tests/antenna_fault.py $(ANTENNA_DIR)/fault
	@for case in bad good; do \
	    $(ANTENNA_RUN) -rd input=$(ANTENNA_DIR)/fault/antenna_$$case.gds -rd report=$(ANTENNA_DIR)/fault/$$case.lyrdb \
	        > $(ANTENNA_DIR)/fault/$$case.log 2>&1 || { tail -5 $(ANTENNA_DIR)/fault/$$case.log; \
	        echo "check-antenna-gds: FAIL, the deck stopped on the $$case fault layout"; exit 1; }; \
	done
	@if python3 tests/check_antenna_gds.py $(ANTENNA_DIR)/fault/bad.lyrdb $(ANTENNA_DIR)/fault/bad.log > $(ANTENNA_DIR)/fault/bad.txt 2>&1; then \
	    echo "check-antenna-gds: FAIL, a gate on a Metal4 plate of 1000 times its area passed"; exit 1; fi
	@python3 tests/check_antenna_gds.py $(ANTENNA_DIR)/fault/good.lyrdb $(ANTENNA_DIR)/fault/good.log > $(ANTENNA_DIR)/fault/good.txt 2>&1 || { \
	    cat $(ANTENNA_DIR)/fault/good.txt; echo "check-antenna-gds: FAIL, the same gate with a diode on Metal1 failed"; exit 1; }
	@echo "check-antenna-gds: fault layouts: without the diode, $$(grep -m1 '^gate at' $(ANTENNA_DIR)/fault/bad.txt); with it, no marker"
	@$(ANTENNA_RUN) -rd input=$(ANTENNA_GDS) -rd report=$(ANTENNA_DIR)/evb.lyrdb > $(ANTENNA_DIR)/evb.log 2>&1 || { \
	    tail -5 $(ANTENNA_DIR)/evb.log; echo "check-antenna-gds: FAIL, the deck stopped on $(ANTENNA_GDS)"; exit 1; }
	@python3 tests/check_antenna_gds.py $(ANTENNA_DIR)/evb.lyrdb $(ANTENNA_DIR)/evb.log 2>&1 | tee $(ANTENNA_DIR)/check.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# The whole sign-off on the final database, then the project's own checks, the antenna deck on the
# GDS beside sign-off since it takes the longest. Every check runs; the
# target then fails unless the verdict is PASS, or OPEN with rows standing in signoff/pending, and
# every own check passed.
signoff: final
	@mkdir -p build; failed=""; \
	    $(MAKE) --no-print-directory check-antenna-gds > build/check-antenna-gds.log 2>&1 & antenna_pid=$$!; \
	    signoff run signoff/evb.toml -j $(NUM_CORES) --out build/signoff/whole 2>&1 | tee build/signoff-whole.log; \
	    test $${PIPESTATUS[0]} -eq 0 || failed="$$failed signoff-run"; \
	    for check in check-clocks check-clocks-fault "scan-sim SCAN_SIM_ODB=$(RESULTS)/6_final.odb" xsim; do \
	        $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	    done; \
	    wait $$antenna_pid || failed="$$failed check-antenna-gds"; \
	    cat build/check-antenna-gds.log; \
	    verdict=$$(grep -oE "^SIGNOFF (PASS|OPEN|FAIL|ERROR)" build/signoff-whole.log | tail -1); \
	    pending=$$(grep -cE "^[^#[:space:]]" signoff/pending 2>/dev/null); \
	    case "$$verdict" in \
	        "SIGNOFF PASS") ;; \
	        "SIGNOFF OPEN") test "$${pending:-0}" -gt 0 || failed="$$failed verdict-open-without-pending-rows" ;; \
	        "") failed="$$failed no-verdict" ;; \
	        *) failed="$$failed verdict" ;; \
	    esac; \
	    echo "signoff: verdict '$${verdict:-none}', $${pending:-0} pending rows, failed:$${failed:- none}"; \
	    test -z "$$failed"

# small picture of the routed block, from the final database, without the signal wires
picture-routed: final
	@EVB_PICTURE_ODB=$(RESULTS)/6_final.odb EVB_PICTURE_BOXES=$(BUILD)/evb_routed_boxes.txt \
	    openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1 && \
	    klayout -zz -r flow/picture.py -rd boxes_file=$(BUILD)/evb_routed_boxes.txt -rd png_file=build/evb_routed.png \
	        -rd width=1000 >> $(BUILD)/picture_routed.log 2>&1 || { tail -5 $(BUILD)/picture_routed.log; exit 1; }
	@tail -1 $(BUILD)/picture_routed.log

# A design that names the withdrawn 1024x64 shape must fail synthesis; the real design must pass.
WITHDRAWN_SHAPE := RM_IHPSG13_1P_1024x64_c2_bm_bist
PROBE := $(BUILD)/withdrawn
check-withdrawn: kit
	@rm -rf $(PROBE) && mkdir -p $(PROBE)
	@printf 'module probe (input wire clk, output wire [63:0] q);\n  %s u_sram (.A_CLK(clk), .A_DOUT(q));\nendmodule\n' \
	    $(WITHDRAWN_SHAPE) > $(PROBE)/probe.v
	@if grep -rl $(WITHDRAWN_SHAPE) $(KIT_DIR); then echo "check-withdrawn: the kit still names the shape"; exit 1; fi
	@if $(ORFS) WORK_HOME=$(CURDIR)/$(PROBE)/bad DESIGN_FILES=$(CURDIR)/$(PROBE)/probe.v \
	        DESIGN_NAME=probe VERILOG_TOP_PARAMS= do-yosys-canonicalize > $(PROBE)/bad.log 2>&1; then \
	    echo "check-withdrawn: a design with $(WITHDRAWN_SHAPE) passed synthesis"; exit 1; fi
	@grep -q "not part of the design" $(PROBE)/bad.log || { tail -5 $(PROBE)/bad.log; \
	    echo "check-withdrawn: synthesis failed for another reason"; exit 1; }
	@echo "check-withdrawn: probe with $(WITHDRAWN_SHAPE) fails: $$(grep -m1 'not part of the design' $(PROBE)/bad.log)"
	@$(ORFS) WORK_HOME=$(CURDIR)/$(PROBE)/good do-yosys-canonicalize > $(PROBE)/good.log 2>&1 || { \
	    tail -5 $(PROBE)/good.log; echo "check-withdrawn: the design fails synthesis"; exit 1; }
	@echo "check-withdrawn: the design reads with the kit views"

# Murphi models of the page and lookup protocols; rumur must be installed
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
