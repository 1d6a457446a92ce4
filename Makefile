# FLOW
# Synthesis through OpenROAD-flow-scripts, then the project's own stages in
# openroad. Each stage runs again only when the content of its inputs
# changes; logs and results go to build/flow.
FLOW_BUILD ?= build/flow
FLOW_SDC ?= flow/constraints/btrx.sdc
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_PLATFORM = $(FLOW_BUILD)/platform
FLOW_RUN = $(FLOW_BUILD)/btrx
FLOW_STAMPS = $(FLOW_BUILD)/stamps
export FLOW_BUILD FLOW_SDC FLOW_RTL FLOW_PLATFORM

OPENROAD = openroad -threads 8 -no_init -exit
STAGE = flow/stage.sh
FLOW_COMMON = flow/settings.tcl flow/common.tcl flow/stage.sh
FLOW_LATE = $(FLOW_COMMON) flow/dont_use.tcl flow/late.tcl

KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
          $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
KIT_SRAM = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8, \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds \
             $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_*.lib))

.PHONY: platform synth floorplan scan global_place place cts global_route detail_route route_tracks eco tracks finish gds ci-flow flow-check

platform:
	@$(STAGE) platform "flow/platform.tcl flow/sram_openings.py $(FLOW_COMMON) $(KIT_LIB) $(KIT_LEF) $(KIT_SRAM)" \
	    "$(FLOW_PLATFORM)/padding.tcl" $(OPENROAD) flow/platform.tcl

synth: platform
	@$(STAGE) synth "flow/synth.sh flow/config.mk flow/synth_tables.tcl $(FLOW_RTL) $(FLOW_SDC) $(FLOW_STAMPS)/platform" \
	    "$(FLOW_RUN)/1_synth.v" flow/synth.sh

floorplan: synth
	@$(STAGE) floorplan "flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_RUN)/1_synth.v $(FLOW_SDC) $(FLOW_STAMPS)/platform" \
	    "$(FLOW_RUN)/2_floorplan.odb" $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan "flow/scan.tcl $(FLOW_COMMON) $(FLOW_STAMPS)/floorplan" \
	    "$(FLOW_RUN)/3_1_scan.odb" $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) global_place "flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_STAMPS)/scan" \
	    "$(FLOW_RUN)/3_2_global_place.odb" $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place "flow/place.tcl $(FLOW_COMMON) flow/dont_use.tcl $(FLOW_SDC) $(FLOW_STAMPS)/global_place" \
	    "$(FLOW_RUN)/3_place.odb $(FLOW_RUN)/3_place.png" env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) cts "flow/cts.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_STAMPS)/place" \
	    "$(FLOW_RUN)/4_cts.odb" $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) global_route "flow/global_route.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_STAMPS)/cts" \
	    "$(FLOW_RUN)/5_1_grt.odb" $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) detail_route "flow/detail_route.tcl $(FLOW_LATE) $(FLOW_STAMPS)/global_route" \
	    "$(FLOW_RUN)/5_2_route.odb" $(OPENROAD) flow/detail_route.tcl

route_tracks: detail_route
	@$(STAGE) route_tracks "flow/route_tracks.tcl flow/track_repair.tcl flow/route.tcl $(FLOW_LATE) $(FLOW_STAMPS)/detail_route" \
	    "$(FLOW_RUN)/5_2_tracks.odb" $(OPENROAD) flow/route_tracks.tcl

eco: route_tracks
	@$(STAGE) eco "flow/eco.tcl flow/route.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_STAMPS)/route_tracks" \
	    "$(FLOW_RUN)/5_3_eco.odb" $(OPENROAD) flow/eco.tcl

# The route_tracks stage closes reserved-track crossings on the detailed
# route (flow/track_repair.tcl). The tracks stage applies the same repair to an
# ECO database, out of the chain: in R15 its detailed route, the first of a
# new session on the ECO's database, lost wire pieces of nets that it did
# not reroute (9 LVS opens and 17 DRC faults at sign-off), since the ECO's
# extractions re-encode the wires that the router then reads (trace T4).
tracks: eco
	@$(STAGE) tracks "flow/tracks.tcl flow/track_repair.tcl flow/route.tcl $(FLOW_LATE) $(FLOW_STAMPS)/eco" \
	    "$(FLOW_RUN)/5_4_tracks.odb" $(OPENROAD) flow/tracks.tcl

finish: eco
	@$(STAGE) finish "flow/finish.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_STAMPS)/eco" \
	    "$(FLOW_RUN)/6_final.odb $(FLOW_RUN)/6_final.def $(FLOW_RUN)/6_final.v" \
	    env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds "flow/gds.sh $(FLOW_STAMPS)/finish $(KIT_SRAM)" "$(FLOW_RUN)/6_final.gds" flow/gds.sh

# Hand-off views from the final database: the stream, LEF abstract, pin
# order and netlists, for each corner its SPEF and Liberty timing model, and
# the constraints of each mode, a session each. VIEWS_BUILD=no takes the
# database that FLOW_BUILD already holds instead of building it.
VIEWS = abstract ss tt ff func shift
VIEWS_BUILD ?= yes
VIEWS_THREADS = $(or $(FLOW_THREADS),8)
VIEWS_OPENROAD = env FLOW_THREADS=$(VIEWS_THREADS) openroad -threads $(VIEWS_THREADS) -no_init -exit
VIEWS_DIR = $(FLOW_RUN)/handoff
ifeq ($(VIEWS_BUILD),no)
VIEWS_DEPENDS =
VIEWS_DATABASE = $(FLOW_RUN)/6_final.odb $(FLOW_RUN)/6_final.gds
else
VIEWS_DEPENDS = gds
VIEWS_DATABASE = $(FLOW_STAMPS)/gds
endif
views_abstract_outputs = btrx.gds btrx.lef btrx.pins btrx.v btrx_physical.v
views_corner_outputs = btrx_$(1).lib btrx_$(1).spef
views_mode_outputs = btrx_$(1).sdc
views_outputs = $(addprefix $(VIEWS_DIR)/,$(if $(filter abstract,$(1)),$(views_abstract_outputs),\
    $(if $(filter func shift,$(1)),$(call views_mode_outputs,$(1)),$(call views_corner_outputs,$(1)))))

.PHONY: views views-check
views: $(addprefix views-,$(VIEWS))
views-func views-shift: views-ss
views-%: $(VIEWS_DEPENDS)
	@$(STAGE) views_$* "flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(VIEWS_DATABASE)$(if $(filter func shift,$*), $(VIEWS_DIR)/btrx_ss.spef)" \
	    "$(call views_outputs,$*)" env VIEW=$* $(VIEWS_OPENROAD) flow/views.tcl

# Each view against the database it came from, and each check once on a
# planted fault, which it must catch.
views-check: views
	@env FLOW_THREADS=$(VIEWS_THREADS) tools/check_views.sh $(VIEWS_DIR)

# The placed-design checks run on every invocation, in both modes.
flow-check: global_place
	@for mode in func shift; do \
	    echo "flow-check: $$mode"; \
	    FLOW_DB=$(FLOW_RUN)/3_2_global_place.odb SIGNOFF_MODE=$$mode $(OPENROAD) tools/check_flow.tcl \
	        > $(FLOW_BUILD)/logs/flow-check-$$mode.log 2>&1 \
	        || { grep -E '^(FAIL|ERROR|Error)' $(FLOW_BUILD)/logs/flow-check-$$mode.log; exit 1; }; \
	    grep -E '^(PASS|FAIL|OPEN|note)' $(FLOW_BUILD)/logs/flow-check-$$mode.log; \
	done

ci-flow: flow-check

# Chip met5 feed points for the IR check, from the final database's supply
# pins. IR_SOURCES elsewhere writes a copy to compare against.
IR_SOURCES ?= signoff/btrx.sources.toml
.PHONY: ir-sources
ir-sources: finish
	@FLOW_DB=$(FLOW_RUN)/6_final.odb IR_SOURCES=$(IR_SOURCES) $(OPENROAD) tools/ir_sources.tcl \
	    > $(FLOW_BUILD)/logs/ir-sources.log 2>&1 \
	    || { grep -E '^(FAIL|ERROR|Error)' $(FLOW_BUILD)/logs/ir-sources.log; exit 1; }
	@grep -E '^(PASS|VDD|VSS)' $(FLOW_BUILD)/logs/ir-sources.log

# CHECKS
.PHONY: ci signoff cases cases-check cases-taps bench bench-taps early sims sim-faults

ci:
	@tools/ci.sh

# The block from a clean checkout to GDS, the sign-off command and the
# project's own checks on the final database.
signoff:
	@tools/signoff.sh

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# The clean and offset cases through the model at every allowed TAPS.
cases-taps:
	python3 model/check_taps.py

bench:
	signoff run signoff/btrx.toml --only lock,design,bench

# The bench's isolated-packet runs on the block built at TAPS 4 and at TAPS 6.
bench-taps:
	tools/bench_taps.sh 4
	tools/bench_taps.sh 6

early: global_place
	signoff run signoff/btrx.toml --early $(FLOW_RUN)/3_2_global_place.odb

# Scan shift and four-state reset simulations of the final netlist.
sims: finish
	tools/scan_shift.sh $(FLOW_RUN)/6_final.odb $(FLOW_BUILD)/sims/scan_shift
	tools/reset_sim.sh $(FLOW_RUN)/6_final.odb $(FLOW_BUILD)/sims/reset

sim-faults: finish
	tools/plant_sim_faults.sh $(FLOW_RUN)/6_final.odb

# The corner turn's own directed testbench, outside the sign-off bench.
.PHONY: unit
unit:
	tools/unit_cturn.sh
