# ----------------------------------------------------------------------------
# Makefile
# Implementation flow of agadir_cpm
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
BUILD_DIR  ?= build/agadir_cpm
SDC_FILE   ?= constraints/agadir_cpm_func.sdc

# A fixed thread count keeps placement and repair repeatable run to run. The
# clock-tree stage's mirroring step is the exception seen so far: on the same
# placement it has left three clock buffers in other orientations (README,
# open items).
THREADS    := 4

OPENROAD   := openroad -threads $(THREADS) -no_init -exit

# The stages after placement run on more threads, also pinned. Detailed
# routing at 10 threads peaked at 35.9 GB of the machine's 48 (run 41).
LATE_THREADS := 12
OPENROAD_LATE := openroad -threads $(LATE_THREADS) -no_init -exit
ORFS_WORK  := $(abspath $(BUILD_DIR))/orfs
ORFS_OUT   := $(ORFS_WORK)/results/asap7/agadir_cpm/base
RTL        := $(sort $(wildcard rtl/*.sv))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME BUILD_DIR SDC_FILE

.PHONY: all synth floorplan scan pdn global_place place report cts scan_hold global_route detail_route route eco eco_repair swap correlation final \
        signoff hold-classes ci ci-model ci-function ci-flow ci-units ci-early check-floorplan pictures \
        check-slvt bench clean handoff

all: report

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Its hash
# covers its own inputs and the hash of the stage before it.
hash = cat $(1) | sha256sum | cut -d' ' -f1

# $(1) stage, $(2) input files, $(3) commands, $(4) settings to hash besides
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@new=$$( { $(call hash,$(2)); echo "$(THREADS) $(DONT_USE)$(4)"; } | sha256sum | cut -d' ' -f1 ); \
	old=$$(cat $(BUILD_DIR)/$(1).inputs.sha 2>/dev/null); \
	if [ "$$new" = "$$old" ] && [ -f $(BUILD_DIR)/$(1).odb ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).inputs.sha; \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  ( $(3) ) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	  echo $$new > $(BUILD_DIR)/$(1).inputs.sha; \
	  grep -h "^Elapsed\|elapsed" $(BUILD_DIR)/logs/$(1).log | tail -1; \
	fi
endef

TIMED := /usr/bin/time -f 'elapsed %e s peak %M kB'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The platform's Makefile gives its synthesis outputs 1_2_yosys.v and
# 1_2_yosys.sdc in one plain rule with two targets, so that a parallel make
# runs that rule once for each: two syntheses into the same files. Its make
# runs serially (-j1), also when this one runs in parallel, as in CI.
synth:
	$(call stage,1_synth,$(RTL) flow/config.mk flow/scripts/synth_unloaded.tcl $(SDC_FILE),\
	  rm -rf $(ORFS_WORK) && \
	  $(TIMED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)" synth && \
	  cp $(ORFS_OUT)/1_2_yosys.v $(BUILD_DIR)/1_synth.v && \
	  cp $(ORFS_OUT)/1_synth.odb $(BUILD_DIR)/1_synth.odb)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/1_synth.inputs.sha flow/scripts/floorplan.tcl,\
	  $(TIMED) $(OPENROAD) flow/scripts/floorplan.tcl)

scan: floorplan
	$(call stage,2_scan,$(BUILD_DIR)/2_floorplan.inputs.sha flow/scripts/scan_replace.tcl,\
	  $(TIMED) $(OPENROAD) flow/scripts/scan_replace.tcl)

pdn: scan
	$(call stage,2_pdn,$(BUILD_DIR)/2_scan.inputs.sha flow/scripts/pdn.tcl,\
	  $(TIMED) $(OPENROAD) flow/scripts/pdn.tcl)

global_place: pdn
	$(call stage,3_global_place,$(BUILD_DIR)/2_pdn.inputs.sha flow/scripts/global_place.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD) flow/scripts/global_place.tcl)

place: global_place
	$(call stage,3_place,$(BUILD_DIR)/3_global_place.inputs.sha flow/scripts/place.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD) flow/scripts/place.tcl)

report: place
	@mkdir -p $(BUILD_DIR)/logs
	REPORT_STAGE=3_place QT_QPA_PLATFORM=offscreen $(TIMED) $(OPENROAD) flow/scripts/report.tcl \
	  > $(BUILD_DIR)/logs/3_place_report.log 2>&1
	@cat $(BUILD_DIR)/reports/3_place_summary.txt

cts: place
	$(call stage,4_cts,$(BUILD_DIR)/3_place.inputs.sha flow/scripts/cts.tcl flow/scripts/hold_classes.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/cts.tcl, $(LATE_THREADS))

scan_hold: cts
	$(call stage,4_scan_hold,$(BUILD_DIR)/4_cts.inputs.sha flow/scripts/scan_hold.tcl flow/scripts/hold_classes.tcl \
	  flow/scripts/corners.tcl constraints/agadir_cpm_shift.sdc,\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/scan_hold.tcl, $(LATE_THREADS))

global_route: scan_hold
	$(call stage,5_1_grt,$(BUILD_DIR)/4_scan_hold.inputs.sha flow/scripts/global_route.tcl flow/scripts/hold_classes.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/global_route.tcl, $(LATE_THREADS))

detail_route: global_route
	$(call stage,5_2_droute,$(BUILD_DIR)/5_1_grt.inputs.sha flow/scripts/detail_route.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/detail_route.tcl, $(LATE_THREADS))

route: detail_route
	$(call stage,5_route,$(BUILD_DIR)/5_2_droute.inputs.sha flow/scripts/fill.tcl,\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/fill.tcl, $(LATE_THREADS))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The four report sessions (two modes, two corners) only read the final
# database and run side by side, each with its own log.
REPORT_THREADS := 3
OPENROAD_REPORT := openroad -threads $(REPORT_THREADS) -no_init -exit

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written next to the DEF. The kit ships no GDS for fakeram_256x64,
# which stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FINAL_GDS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Setup and hold are closed on the routed block by flavour swaps, which keep
# every wire. The hold phase and the setup guard run twice, so that a cell
# can move two flavours slower; once a hold phase changes nothing, the
# phases after it are skipped. The two checks only read the result and run
# side by side, each with its own log. ROUTE_ECO=1 puts the route ECO below
# ahead of the swaps.
ROUTE_ECO ?= 0
SWAP_IN   := $(if $(filter 1,$(ROUTE_ECO)),5_eco_repair,5_route)
SWAP_STEPS := extract:slow setup:slow hold:fast setup_guard:slow hold:fast setup_guard:slow
SIDE_THREADS := 5
OPENROAD_SIDE := openroad -threads $(SIDE_THREADS) -no_init -exit

# $(1) build folder, $(2) database that the swaps start from
define swap_commands
	  export BUILD_DIR=$(1) && \
	  for step in $(SWAP_STEPS); do \
	    SWAP_IN=$(2) SWAP_PHASE=$${step%:*} FLOW_CORNERS=$${step#*:} \
	      $(TIMED) $(OPENROAD_LATE) flow/scripts/swap.tcl || exit 1; \
	  done && \
	  pids=; for corner in slow fast; do \
	    SWAP_PHASE=check FLOW_CORNERS=$$corner $(TIMED) $(OPENROAD_SIDE) flow/scripts/swap.tcl \
	      > $(1)/logs/5_swap_check_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  cat $(1)/logs/5_swap_check_slow.log $(1)/logs/5_swap_check_fast.log; \
	  [ $$failed -eq 0 ] && cp $(1)/5_swap_work.odb $(1)/5_swap.odb
endef

swap: $(if $(filter 1,$(ROUTE_ECO)),eco_repair,route)
	$(call stage,5_swap,$(BUILD_DIR)/$(SWAP_IN).inputs.sha flow/scripts/swap.tcl \
	  flow/scripts/corners.tcl $(SDC_FILE),\
	  $(call swap_commands,$(BUILD_DIR),$(SWAP_IN)), $(LATE_THREADS) $(SWAP_IN))

# Route ECO, outside the default build: hold buffers and setup swaps on the
# routed database, on parasitics extracted from it in a session of their
# own. This build's detailed router has no incremental mode, so the stage
# routes the whole block again.
eco: route
	$(call stage,5_eco,$(BUILD_DIR)/5_route.inputs.sha flow/scripts/eco_extract.tcl \
	  flow/scripts/eco.tcl flow/scripts/corners.tcl $(SDC_FILE),\
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/eco_extract.tcl && \
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/eco.tcl, $(LATE_THREADS))

# Markers that the ECO's routing leaves are cleared on their nets alone. A
# pin that finds no access point sends the stage round again, at most three
# times.
eco_repair: eco
	$(call stage,5_eco_repair,$(BUILD_DIR)/5_eco.inputs.sha flow/scripts/eco_repair.tcl,\
	  rm -f $(BUILD_DIR)/reports/5_eco_repair_pins.txt && \
	  for attempt in 1 2 3; do \
	    $(TIMED) $(OPENROAD_LATE) flow/scripts/eco_repair.tcl && break; \
	    [ $$attempt -lt 3 ] && [ -s $(BUILD_DIR)/reports/5_eco_repair_pins.txt ] || exit 1; \
	  done, $(LATE_THREADS))

# $(1) build folder
define final_commands
	  export BUILD_DIR=$(1) && \
	  $(TIMED) $(OPENROAD_LATE) flow/scripts/final.tcl && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/final.lyt \
	    --lef-files $(FINAL_LEFS) --reference-dir $(1) && \
	  GDS_ALLOW_EMPTY='fakeram_256x64' $(TIMED) klayout -zz -rd design_name=agadir_cpm \
	    -rd in_def=$(1)/final.def -rd in_files="$(FINAL_GDS)" -rd seal_file= \
	    -rd out_file=$(1)/final.gds -rd tech_file=$(1)/final.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scripts/gds_picture.py \
	    -rd gds=$(1)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd out=$(1)/reports/final_gds.png && \
	  pids=; for mode in func shift; do \
	    for corner in slow fast; do \
	      REPORT_STAGE=final REPORT_MODE=$$mode FLOW_CORNERS=$$corner QT_QPA_PLATFORM=offscreen \
	        $(TIMED) $(OPENROAD_REPORT) flow/scripts/report.tcl \
	        > $(1)/logs/final_report_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  cat $(foreach mode,func shift,$(foreach corner,slow fast,$(1)/logs/final_report_$(mode)_$(corner).log)); \
	  [ $$failed -eq 0 ]
endef

final: swap
	$(call stage,final,$(BUILD_DIR)/5_swap.inputs.sha flow/scripts/final.tcl flow/scripts/gds_picture.py \
	  flow/scripts/report.tcl flow/scripts/corners.tcl constraints/agadir_cpm_func.sdc \
	  constraints/agadir_cpm_shift.sdc,\
	  $(call final_commands,$(BUILD_DIR)), $(LATE_THREADS))
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD_DIR)/reports/final_$(mode)_$(corner)_summary.txt))

# The sign-off, with the project's own checks beside it. Nothing else may
# share the machine: on a machine 1.6 times slower, the rtl check of a
# sign-off that shared it with flow stages or with another sign-off read the
# RTL a second way after about an hour and reported differences that it did
# not find when run alone (run record 20). Both runs always end; the target
# fails if either does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 6

signoff: final
	@mkdir -p build/signoff build/own_checks; \
	status=0; \
	THREADS=2 tests/flow/run_own_checks.sh > build/own_checks/summary.log 2>&1 & own=$$!; \
	signoff run signoff/agadir_cpm.toml --out build/signoff/agadir_cpm \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/agadir_cpm.log 2>&1 || status=1; \
	wait $$own || status=1; \
	cat build/signoff/agadir_cpm.log build/own_checks/summary.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The function checks, the flow and the unit benches run side by side; the
# early sign-off run needs the placed database. The flow's stages are the
# longest chain, so the function checks and the unit benches run at the
# lowest priority and take only the cores that synthesis and placement
# leave.
# One make runs them side by side: the early sign-off starts once global
# placement is done, not after the function checks (at -j3 with the early
# run after them, CI took 1,323 s at fe33b69).
ci:
	$(MAKE) --no-print-directory -j5 ci-model ci-function ci-flow ci-units ci-early

ci-model:
	python3 -m pytest model -q
	python3 model/check_referral.py
	python3 model/check_long_run.py

# The mutant runs take the cores that the flow's four threads and the unit
# benches leave, at the lowest priority. Global placement, the longest part,
# runs no faster at 8 threads than at 4 (634 and 652 s beside other runs).
ci-function:
	nice -n 19 signoff run signoff/agadir_cpm.toml --only lock,design,bench,mutants,coverage \
	  -j 8 --out build/signoff/function

ci-flow: global_place
	$(MAKE) --no-print-directory check-floorplan

# Unit benches of the crossings, the reset events, the engine and the
# arithmetic units, at the lowest priority
ci-units:
	THREADS=1 nice -n 19 tests/unit/run_infra.sh
	nice -n 19 tests/unit/run_cdc_sweep.sh
	nice -n 19 tests/unit/run_reset_events.sh
	THREADS=1 nice -n 19 tests/unit/run_engine.sh
	THREADS=1 nice -n 19 tests/unit/run_fp.sh fma refit kalman

ci-early: global_place
	signoff run signoff/agadir_cpm.toml --early $(BUILD_DIR)/3_global_place.odb \
	  -j $(THREADS) --out build/signoff/early

bench:
	tests/run_bench.sh

check-floorplan:
	CHECK_DB=$(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/3_global_place.odb) \
	  $(OPENROAD) tests/flow/check_floorplan.tcl
	CHECK_DB=$(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/3_global_place.odb) \
	  $(OPENROAD) tests/flow/unloaded_cells.tcl

check-slvt:
	CHECK_DB=$(if $(CHECK_DB),$(CHECK_DB),$(BUILD_DIR)/3_place.odb) \
	  $(OPENROAD) tests/flow/slvt_share.tcl

.PHONY: power-up
power-up:
	tests/power_up/run.sh

clean:
	rm -rf $(BUILD_DIR)

# Estimate against extraction: endpoint slacks and pin slews on the global
# route's estimate (platform layers and the layers scaled for hold) and on
# the routed block's extraction ahead of the swaps.
CORRELATION_DIR := $(BUILD_DIR)/correlation

correlation: swap
	$(if $(filter 1,$(ROUTE_ECO)),$(error correlation reads 5_route.odb, which ROUTE_ECO=1 does not extract))
	@mkdir -p $(CORRELATION_DIR)
	@for run in estimate:setup estimate:hold extracted:setup; do \
	  for check in func:fast shift:fast func:slow; do echo $$run:$$check; done; \
	done | xargs -P 5 -I{} sh -c 'set -- $$(echo {} | tr : " "); \
	  CORRELATION_SOURCE=$$1 CORRELATION_RC=$$2 CORRELATION_MODE=$$3 FLOW_CORNERS=$$4 \
	  CORRELATION_OUT=$(CORRELATION_DIR)/$$1_$$2_$$3_$$4.tsv \
	  $(OPENROAD) flow/scripts/correlation.tcl > $(CORRELATION_DIR)/$$1_$$2_$$3_$$4.log 2>&1 || \
	  { echo "correlation: $$* failed"; exit 255; }'
	@for rc in setup hold; do \
	  echo "Global-route estimate with the $$rc layers against extraction"; \
	  python3 flow/scripts/correlation.py $(CORRELATION_DIR) estimate_$$rc extracted_setup || exit 1; \
	done | tee $(BUILD_DIR)/reports/correlation.txt

# Hold endpoints by class at FF before the clock-tree stage's hold repair,
# on the placement estimate, and the hold buffers that each database holds
HOLD_DIR := $(BUILD_DIR)/hold_classes
HOLD_DBS := 4_cts_prehold 4_cts 4_scan_hold 5_1_grt 5_route final

hold-classes: final
	@mkdir -p $(HOLD_DIR)
	@{ for mode in func shift; do echo slack:$$mode; done; \
	   for db in $(HOLD_DBS); do echo buffers:$$db; done; } | xargs -P 7 -I{} sh -c \
	  'set -- $$(echo {} | tr : " "); \
	  if [ $$1 = slack ]; then \
	    CORRELATION_SOURCE=placement CORRELATION_DB=$(BUILD_DIR)/4_cts_prehold.odb \
	    CORRELATION_MODE=$$2 FLOW_CORNERS=fast CORRELATION_OUT=$(HOLD_DIR)/prehold_$$2_fast.tsv \
	    $(OPENROAD) flow/scripts/correlation.tcl > $(HOLD_DIR)/prehold_$$2.log 2>&1; \
	  else \
	    HOLD_BUFFERS_DB=$(BUILD_DIR)/$$2.odb HOLD_BUFFERS_OUT=$(HOLD_DIR)/buffers_$$2.tsv \
	    $(OPENROAD) flow/scripts/hold_buffers.tcl > $(HOLD_DIR)/buffers_$$2.log 2>&1; \
	  fi || { echo "hold-classes: $$* failed"; exit 255; }'
	@{ python3 flow/scripts/correlation.py --slack $(HOLD_DIR)/prehold_func_fast.tsv \
	    $(HOLD_DIR)/prehold_shift_fast.tsv && \
	  python3 flow/scripts/hold_buffers.py $(foreach db,$(HOLD_DBS),$(db)=$(HOLD_DIR)/buffers_$(db).tsv); } \
	  > $(BUILD_DIR)/reports/hold_classes.txt; status=$$?; cat $(BUILD_DIR)/reports/hold_classes.txt; exit $$status

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The die of the release (runs/routed.png)
LAYOUT_PICTURE := QT_QPA_PLATFORM=offscreen klayout -z -r flow/scripts/layout_picture.py \
                  -rd lef=$(PLATFORM_DIR)/lef/fakeram_256x64.lef

pictures: final
	@mkdir -p build/pictures
	$(LAYOUT_PICTURE) -rd gds=$(BUILD_DIR)/final.gds -rd def=$(BUILD_DIR)/final.def \
	  -rd out=build/pictures/routed.png -rd title="agadir_cpm"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract LEF, timing models of both modes at SS and FF, netlist, SPEF
# and the SDC of each mode and corner. Every view is read back once, and
# every port arc of the models is compared with flat timing.
HANDOFF_DIR ?= build/handoff

handoff: final
	HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) flow/scripts/handoff.sh
