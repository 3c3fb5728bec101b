SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build/flow
THREADS ?= 8
CPUS ?= 0-7

export THREADS
export LIBERTY_DIR := $(abspath $(BUILD))/liberty

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PLATFORM_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = taskset -c $(CPUS) yosys -q -c
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all tile top liberty ci-flow check-floorplan-fails check-constraints-fails clean-flow
.DELETE_ON_ERROR:

all: tile top

# LIBERTY
# ABC and the timing-model writer read plain text, so the platform's compressed views are expanded at run time.
# Several make processes may expand them at once (CI runs the tile flow and the top's synthesis side by side), so each
# expands into a folder of its own and renames the files in; a rename replaces a file whole.
$(LIBERTY_DIR)/.expanded:
	mkdir -p $(LIBERTY_DIR)
	tmp=$$(mktemp -d $(LIBERTY_DIR)/.tmp.XXXXXX) && \
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gzip -dc $$file > $$tmp/$$name ;; *) cp $$file $$tmp/$$name ;; esac || exit 1; \
	  mv -f $$tmp/$$name $(LIBERTY_DIR)/$$name || exit 1; \
	done && \
	rmdir $$tmp
	touch $@

liberty: $(LIBERTY_DIR)/.expanded

# FBF_TILE
TILE := $(BUILD)/fbf_tile
TILE_RTL ?= $(call rtl_files,fbf_tile)
TILE_SDC := constraints/fbf_tile.func.sdc constraints/fbf_tile.shift.sdc
TILE_COMMON := flow/lib/openroad.tcl flow/lib/platform.tcl flow/fbf_tile/setup.tcl

$(TILE)/synth.v: $(TILE_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/fbf_tile/setup.tcl $(LIBERTY_DIR)/.expanded
	mkdir -p $(TILE)/logs
	LEVEL=fbf_tile OUT_DIR=$(TILE) RTL_FILES="$(TILE_RTL)" $(YOSYS) flow/lib/synth.tcl 2>&1 | tee $(TILE)/logs/1_synth.log

$(TILE)/scan.odb: $(TILE)/synth.v $(TILE_COMMON) flow/lib/scan.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/scan.tcl 2>&1 | tee $(TILE)/logs/2_scan.log

$(TILE)/floorplan.odb: $(TILE)/scan.odb $(TILE_COMMON) flow/fbf_tile/floorplan.tcl flow/lib/pins.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/fbf_tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/3_floorplan.log

$(TILE)/global.odb: $(TILE)/floorplan.odb $(TILE_COMMON) flow/lib/global_place.tcl flow/lib/scan_chains.tcl flow/fbf_tile/clock.tcl $(TILE_SDC)
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(TILE)/logs/4_global.log

$(TILE)/place.odb: $(TILE)/global.odb $(TILE_COMMON) flow/lib/place.tcl flow/fbf_tile/clock.tcl flow/fbf_tile/eco.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(TILE)/logs/5_place.log

$(TILE)/cts.odb: $(TILE)/place.odb $(TILE_COMMON) flow/lib/cts.tcl flow/fbf_tile/clock.tcl $(TILE_SDC)
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(TILE)/logs/6_cts.log

$(TILE)/grt.odb: $(TILE)/cts.odb $(TILE_COMMON) flow/lib/global_route.tcl flow/fbf_tile/clock.tcl $(TILE_SDC)
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/global_route.tcl 2>&1 | tee $(TILE)/logs/7_global_route.log

$(TILE)/route.odb: $(TILE)/grt.odb $(TILE_COMMON) flow/lib/detail_route.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/detail_route.tcl 2>&1 | tee $(TILE)/logs/8_detail_route.log

$(TILE)/eco.odb: $(TILE)/route.odb $(TILE_COMMON) flow/lib/route_eco.tcl flow/lib/eco_procs.tcl $(TILE_SDC)
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/route_eco.tcl 2>&1 | tee $(TILE)/logs/9_eco.log

$(TILE)/final.odb: $(TILE)/eco.odb $(TILE_COMMON) flow/lib/final.tcl $(TILE_SDC)
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) flow/lib/final.tcl 2>&1 | tee $(TILE)/logs/10_final.log

$(TILE)/final.gds: $(TILE)/final.odb flow/lib/stream.py
	DESIGN=fbf_tile OUT_DIR=$(TILE) LEF_FILES="$(PLATFORM_LEFS)" GDS_FILES="$(PLATFORM_GDS)" \
	  klayout -zz -r flow/lib/stream.py 2>&1 | tee $(TILE)/logs/11_stream.log

$(TILE)/views/.written: $(TILE)/final.odb $(TILE_COMMON) flow/lib/abstract.tcl
	mkdir -p $(TILE)/views
	for corner in SS TT FF; do \
	  LEVEL=fbf_tile OUT_DIR=$(TILE) VIEW_STAGE=final CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	    | tee $(TILE)/logs/12_views_$$corner.log || exit 1; \
	done
	for kind in v spef sdc; do cp $(TILE)/final.$$kind $(TILE)/views/fbf_tile.$$kind; done
	touch $@

$(TILE)/abstract/.written: $(TILE)/place.odb $(TILE_COMMON) flow/lib/abstract.tcl
	mkdir -p $(TILE)/abstract
	for corner in SS TT FF; do \
	  LEVEL=fbf_tile OUT_DIR=$(TILE) VIEW_STAGE=place CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	    | tee $(TILE)/logs/6_abstract_$$corner.log || exit 1; \
	done
	touch $@

.PHONY: fbf_tile-synth fbf_tile-scan fbf_tile-floorplan fbf_tile-global fbf_tile-place fbf_tile-abstract fbf_tile-cts \
  fbf_tile-grt fbf_tile-route fbf_tile-eco fbf_tile-final fbf_tile-gds fbf_tile-views
fbf_tile-synth: $(TILE)/synth.v
fbf_tile-scan: $(TILE)/scan.odb
fbf_tile-floorplan: $(TILE)/floorplan.odb
fbf_tile-global: $(TILE)/global.odb
fbf_tile-place: $(TILE)/place.odb
fbf_tile-abstract: $(TILE)/abstract/.written
fbf_tile-cts: $(TILE)/cts.odb
fbf_tile-grt: $(TILE)/grt.odb
fbf_tile-route: $(TILE)/route.odb
fbf_tile-eco: $(TILE)/eco.odb
fbf_tile-final: $(TILE)/final.odb
fbf_tile-gds: $(TILE)/final.gds
fbf_tile-views: $(TILE)/views/.written
tile: fbf_tile-gds fbf_tile-views

# FBF_TOP
# TOP_FLOW=1.1 selects the planned flow of doc/plan.rst (flow/fbf_top/plan.tcl), built in TOP_BUILD beside the tile
# of BUILD. TOP_ECO selects the routed ECO rounds: plan (the default) runs the planned flow's two rounds, with the
# clock centred on the routed extraction, after release 1.0's placement, tree and routes; 1.0 runs release 1.0's five
# rounds. TOP_FLOW=1.1 takes the planned rounds in any case. The planned rounds, the final stage and the views read
# plan.tcl (TOP_ECO=plan in their environment).
TOP_FLOW ?= 1.0
export TOP_FLOW
TOP_ECO ?= plan
ifeq ($(TOP_FLOW),1.1)
override TOP_ECO := plan
endif
TOP_ECO_ENV := $(if $(filter plan,$(TOP_ECO)),TOP_ECO=plan) $(if $(filter 1 2,$(TOP_FIX)),TOP_FIX=$(TOP_FIX))
TOP_BUILD ?= $(BUILD)
TOP := $(TOP_BUILD)/fbf_top
TOP_RTL ?= $(call rtl_files,fbf_top)
TOP_SDC := constraints/fbf_top.func.sdc constraints/fbf_top.shift.sdc
TOP_COMMON := flow/lib/openroad.tcl flow/lib/platform.tcl flow/fbf_top/setup.tcl
TILE_VIEWS := $(TILE)/views
TOP_ENV = LEVEL=fbf_top OUT_DIR=$(TOP) TILE_VIEWS=$(TILE_VIEWS)

$(TOP)/synth.v: $(TOP_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/fbf_top/setup.tcl $(LIBERTY_DIR)/.expanded
	mkdir -p $(TOP)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/lib/synth.tcl 2>&1 | tee $(TOP)/logs/1_synth.log

$(TOP)/scan.odb: $(TOP)/synth.v $(TOP_COMMON) $(TILE_VIEWS)/.written flow/lib/scan.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/scan.tcl 2>&1 | tee $(TOP)/logs/2_scan.log

$(TOP)/floorplan.odb: $(TOP)/scan.odb $(TOP_COMMON) flow/fbf_top/floorplan.tcl flow/lib/pins.tcl flow/lib/rail_vias.tcl
	$(TOP_ENV) $(OPENROAD) flow/fbf_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/3_floorplan.log

$(TOP)/global.odb: $(TOP)/floorplan.odb $(TOP_COMMON) flow/lib/global_place.tcl flow/lib/scan_chains.tcl flow/fbf_top/clock.tcl $(TOP_SDC)
	$(TOP_ENV) $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(TOP)/logs/4_global.log

$(TOP)/place.odb: $(TOP)/global.odb $(TOP_COMMON) flow/lib/place.tcl flow/fbf_top/clock.tcl flow/fbf_top/eco.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(TOP)/logs/5_place.log

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP_COMMON) flow/lib/cts.tcl flow/fbf_top/clock.tcl $(TOP_SDC)
	$(TOP_ENV) $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(TOP)/logs/6_cts.log

$(TOP)/grt.odb: $(TOP)/cts.odb $(TOP_COMMON) flow/lib/global_route.tcl flow/fbf_top/clock.tcl $(TOP_SDC)
	$(TOP_ENV) $(OPENROAD) flow/lib/global_route.tcl 2>&1 | tee $(TOP)/logs/7_global_route.log

$(TOP)/route.odb: $(TOP)/grt.odb $(TOP_COMMON) flow/lib/detail_route.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/detail_route.tcl 2>&1 | tee $(TOP)/logs/8_detail_route.log

$(TOP)/route.spef: $(TOP)/route.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract.log

ifeq ($(TOP_FLOW),1.1)
# PLANNED FLOW
# The long-net rule from the platform before placement
$(TOP)/long_net_rule.txt: flow/lib/long_net_rule.tcl $(TOP_COMMON) flow/fbf_top/plan.tcl $(TOP_SDC) $(LIBERTY_DIR)/.expanded
	mkdir -p $(TOP)/logs
	$(TOP_ENV) $(OPENROAD) flow/lib/long_net_rule.tcl 2>&1 | tee $(TOP)/logs/5_long_net_rule.log

$(TOP)/place.odb: $(TOP)/long_net_rule.txt flow/fbf_top/plan.tcl
endif

ifeq ($(TOP_ECO),plan)
# PLANNED ROUTED ECO ROUNDS
# At most two, each on the extraction of the routes before it. TOP_ROUNDS=size takes route_eco_plan_size.tcl, which
# sizes up the drivers over the slew limit first and leaves the changed nets' wires to the router (run P31, whose first
# round's detailed route did not end clean).
TOP_ROUNDS ?= plan
ROUND_SCRIPT := flow/lib/route_eco_plan$(if $(filter size,$(TOP_ROUNDS)),_size).tcl
$(TOP)/eco1_place.odb: $(TOP)/route.odb $(TOP)/route.spef $(TOP_COMMON) flow/fbf_top/plan.tcl $(ROUND_SCRIPT) \
  flow/lib/eco_procs.tcl flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=1 $(OPENROAD) $(ROUND_SCRIPT) 2>&1 | tee $(TOP)/logs/9_eco1_place.log

$(TOP)/eco1.odb: $(TOP)/eco1_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=1 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco1_route.log

$(TOP)/eco1.spef: $(TOP)/eco1.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) EXTRACT_STAGE=eco1 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco1.log

$(TOP)/eco2_place.odb: $(TOP)/eco1.odb $(TOP)/eco1.spef $(TOP_COMMON) flow/fbf_top/plan.tcl $(ROUND_SCRIPT) \
  flow/lib/eco_procs.tcl flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=2 $(OPENROAD) $(ROUND_SCRIPT) 2>&1 | tee $(TOP)/logs/9_eco2_place.log

$(TOP)/eco2.odb: $(TOP)/eco2_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=2 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco2_route.log

$(TOP)/eco2.spef: $(TOP)/eco2.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) EXTRACT_STAGE=eco2 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco2.log

# Repair of what the two rounds left: detoured nets routed again, long nets split, the resizer's repairs
$(TOP)/eco3_place.odb: $(TOP)/eco2.odb $(TOP)/eco2.spef $(TOP_COMMON) flow/fbf_top/plan.tcl flow/lib/route_eco_fix.tcl \
  flow/lib/eco_procs.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_PREVIOUS=eco2 ECO_TAG=eco3 $(OPENROAD) flow/lib/route_eco_fix.tcl 2>&1 \
	  | tee $(TOP)/logs/9_eco3_place.log

$(TOP)/eco3.odb: $(TOP)/eco3_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=3 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco3_route.log

# The third stage's own detailed route (eco3.odb) failed on P23 (run P24). TOP_FIX=1 instead places the third stage's
# split buffers again in signal order and routes the whole design again on that placement, every signal net but the
# clock's, globally with layer adjustments of 0.10 and then in detail (run P28; with the level's 0.25 and the split
# buffers where they were, run P25 kept 240 pins over the slew limit).
$(TOP)/eco4_place.odb: $(TOP)/eco3_place.odb $(TOP_COMMON) flow/lib/route_again_global.tcl flow/lib/eco_procs.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_PREVIOUS=eco3_place ECO_TAG=eco4 ECO_STRAIGHTEN_SPLITS=1 ECO_GRT_ADJUST=0.10 $(OPENROAD) \
	  flow/lib/route_again_global.tcl 2>&1 | tee $(TOP)/logs/9_eco4_place.log

$(TOP)/eco4.odb: $(TOP)/eco4_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=4 ECO_ROUTE_PASSES=64 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 \
	  | tee $(TOP)/logs/9_eco4_route.log

$(TOP)/eco4.spef: $(TOP)/eco4.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) EXTRACT_STAGE=eco4 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco4.log

# A routed round on the fourth stage's extraction: the drivers of nets over the slew limit sized up, then the resizer's
# repairs, with the changed nets' wires left to the incremental global route to destroy
$(TOP)/eco5_place.odb: $(TOP)/eco4.odb $(TOP)/eco4.spef $(TOP_COMMON) flow/fbf_top/plan.tcl flow/lib/route_eco_size.tcl \
  flow/lib/eco_procs.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_PREVIOUS=eco4 ECO_TAG=eco5 $(OPENROAD) flow/lib/route_eco_size.tcl 2>&1 \
	  | tee $(TOP)/logs/9_eco5_place.log

$(TOP)/eco5.odb: $(TOP)/eco5_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) ECO_ROUND=5 ECO_ROUTE_PASSES=64 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 \
	  | tee $(TOP)/logs/9_eco5_route.log

$(TOP)/eco5.spef: $(TOP)/eco5.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) $(TOP_ECO_ENV) EXTRACT_STAGE=eco5 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco5.log

# Trials run by hand and recorded in runs/ring_handshakes.rst (Top, runs P25 to P29), none of them signed off:
# route_eco_guided.tcl (guide boxes instead of a global route), route_again_global.tcl with ECO_REBUFFER_WIRE_UM (long
# nets buffered again, then all routed again) or with ECO_SPLIT_SLOW=1 (nets over the slew limit split, then all
# routed again). TOP_FIX=2 takes the fifth stage (eco5) into the final stage: P28's recipe, then the sizing round.
TOP_LAST_ECO := $(if $(filter 2,$(TOP_FIX)),eco5,$(if $(filter 1,$(TOP_FIX)),eco4,eco2))
else
$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/route.spef $(TOP_COMMON) flow/lib/route_eco.tcl flow/lib/eco_procs.tcl $(TOP_SDC)
	$(TOP_ENV) $(OPENROAD) flow/lib/route_eco.tcl 2>&1 | tee $(TOP)/logs/9_eco.log

$(TOP)/eco.spef: $(TOP)/eco.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) EXTRACT_STAGE=eco $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco.log

# The second routed ECO round: repairs on the first round's routes, then a detailed route of only what they changed
$(TOP)/eco2_place.odb: $(TOP)/eco.odb $(TOP)/eco.spef $(TOP_COMMON) flow/lib/route_eco2.tcl flow/lib/eco_procs.tcl \
  flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) $(OPENROAD) flow/lib/route_eco2.tcl 2>&1 | tee $(TOP)/logs/9_eco2_place.log

$(TOP)/eco2.odb: $(TOP)/eco2_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco2_route.log

$(TOP)/eco2.spef: $(TOP)/eco2.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) EXTRACT_STAGE=eco2 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco2.log

# The third round: repairs on the second round's routes, with its wires of changed nets estimated at M2 and more hold
# margin at the tiles' clock pins, then a detailed route of only what they changed
$(TOP)/eco3_place.odb: $(TOP)/eco2.odb $(TOP)/eco2.spef $(TOP_COMMON) flow/lib/route_eco2.tcl flow/lib/eco_procs.tcl \
  flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) ECO_ROUND=3 $(OPENROAD) flow/lib/route_eco2.tcl 2>&1 | tee $(TOP)/logs/9_eco3_place.log

$(TOP)/eco3.odb: $(TOP)/eco3_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) ECO_ROUND=3 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco3_route.log

$(TOP)/eco3.spef: $(TOP)/eco3.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) EXTRACT_STAGE=eco3 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco3.log

# The fourth round: the third round's settings on its routes, and the nets left over the slew limit split
$(TOP)/eco4_place.odb: $(TOP)/eco3.odb $(TOP)/eco3.spef $(TOP_COMMON) flow/lib/route_eco2.tcl flow/lib/eco_procs.tcl \
  flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) ECO_ROUND=4 $(OPENROAD) flow/lib/route_eco2.tcl 2>&1 | tee $(TOP)/logs/9_eco4_place.log

$(TOP)/eco4.odb: $(TOP)/eco4_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) ECO_ROUND=4 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco4_route.log

$(TOP)/eco4.spef: $(TOP)/eco4.odb $(TOP_COMMON) flow/lib/route_extract.tcl
	$(TOP_ENV) EXTRACT_STAGE=eco4 $(OPENROAD) flow/lib/route_extract.tcl 2>&1 | tee $(TOP)/logs/9_extract_eco4.log

# The fifth round: stronger drivers for the nets that the fourth round's routes left over the slew limit
$(TOP)/eco5_place.odb: $(TOP)/eco4.odb $(TOP)/eco4.spef $(TOP_COMMON) flow/lib/route_eco2.tcl flow/lib/eco_procs.tcl \
  flow/lib/port_spread.tcl $(TOP_SDC)
	$(TOP_ENV) ECO_ROUND=5 $(OPENROAD) flow/lib/route_eco2.tcl 2>&1 | tee $(TOP)/logs/9_eco5_place.log

$(TOP)/eco5.odb: $(TOP)/eco5_place.odb $(TOP_COMMON) flow/lib/route_eco2_route.tcl flow/lib/eco_procs.tcl
	$(TOP_ENV) ECO_ROUND=5 $(OPENROAD) flow/lib/route_eco2_route.tcl 2>&1 | tee $(TOP)/logs/9_eco5_route.log

TOP_LAST_ECO := eco5
endif

$(TOP)/final.odb: $(TOP)/$(TOP_LAST_ECO).odb $(TOP_COMMON) flow/lib/final.tcl $(TOP_SDC)
	$(TOP_ENV) $(TOP_ECO_ENV) $(OPENROAD) flow/lib/final.tcl 2>&1 | tee $(TOP)/logs/10_final.log

$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds flow/lib/stream.py
	DESIGN=fbf_top OUT_DIR=$(TOP) LEF_FILES="$(PLATFORM_LEFS) $(TILE_VIEWS)/fbf_tile.lef" \
	  GDS_FILES="$(PLATFORM_GDS) $(TILE)/final.gds" klayout -zz -r flow/lib/stream.py 2>&1 | tee $(TOP)/logs/11_stream.log

$(TOP)/views/.written: $(TOP)/final.odb $(TOP_COMMON) flow/lib/abstract.tcl
	mkdir -p $(TOP)/views
	for corner in SS TT FF; do \
	  $(TOP_ENV) $(TOP_ECO_ENV) VIEW_STAGE=final CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	    | tee $(TOP)/logs/12_views_$$corner.log || exit 1; \
	done
	for kind in v spef sdc; do cp $(TOP)/final.$$kind $(TOP)/views/fbf_top.$$kind; done
	touch $@

.PHONY: fbf_top-synth fbf_top-scan fbf_top-floorplan fbf_top-global fbf_top-place fbf_top-check \
  fbf_top-cts fbf_top-grt fbf_top-route fbf_top-eco fbf_top-eco2 fbf_top-eco3 fbf_top-eco4 fbf_top-eco5 fbf_top-final fbf_top-gds \
  fbf_top-views
fbf_top-synth: $(TOP)/synth.v
fbf_top-scan: $(TOP)/scan.odb
fbf_top-floorplan: $(TOP)/floorplan.odb
fbf_top-global: $(TOP)/global.odb
fbf_top-place: $(TOP)/place.odb
fbf_top-cts: $(TOP)/cts.odb
fbf_top-grt: $(TOP)/grt.odb
fbf_top-route: $(TOP)/route.odb
fbf_top-eco: $(TOP)/eco.odb
fbf_top-eco2: $(TOP)/eco2.odb
fbf_top-eco3: $(TOP)/eco3.odb
fbf_top-eco4: $(TOP)/eco4.odb
fbf_top-eco5: $(TOP)/eco5.odb
fbf_top-final: $(TOP)/final.odb
fbf_top-gds: $(TOP)/final.gds
fbf_top-views: $(TOP)/views/.written
fbf_top-check: $(TOP)/place.odb
	$(TOP_ENV) ODB=$(TOP)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log
top: fbf_top-check fbf_top-gds fbf_top-views

# PICTURES
# Placed and routed layouts of both levels for the run records, about 1,000 px square
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl
PICTURE_OUT ?= build/pictures

.PHONY: pictures
pictures: runs/fbf_tile_place.png runs/fbf_tile_route.png runs/fbf_top_place.png runs/fbf_top_route.png \
  runs/fbf_top_congestion.png

runs/fbf_tile_place.png: $(TILE)/place.odb flow/lib/picture.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) STAGE=place PICTURE=$@ $(PICTURE)

runs/fbf_tile_route.png: $(TILE)/final.odb flow/lib/picture.tcl
	LEVEL=fbf_tile OUT_DIR=$(TILE) STAGE=final PICTURE=$@ $(PICTURE)

runs/fbf_top_place.png: $(TOP)/place.odb flow/lib/picture.tcl
	$(TOP_ENV) STAGE=place PICTURE=$@ $(PICTURE)

runs/fbf_top_route.png: $(TOP)/final.odb flow/lib/picture.tcl
	$(TOP_ENV) STAGE=final PICTURE=$@ $(PICTURE)

# Global-route demand over capacity of the top, for each gcell and layer, from a global route of its final database
# with the flow's layers and adjustments (about 10 minutes). The map takes the worst layer of each gcell, and the text
# keeps the router's table and the gcells above 90% and 100% on each layer.
TOP_USAGE = $(PICTURE_OUT)/fbf_top_usage.txt
TOP_SEGMENTS = $(PICTURE_OUT)/fbf_top.segments

$(TOP_USAGE) $(TOP_SEGMENTS) &: $(TOP)/final.odb $(TOP_COMMON) flow/fbf_top/clock.tcl $(TOP_SDC) flow/lib/congestion_map.tcl
	mkdir -p $(PICTURE_OUT)
	$(TOP_ENV) STAGE=final USAGE=$(TOP_USAGE) SEGMENTS=$(TOP_SEGMENTS) $(OPENROAD) flow/lib/congestion_map.tcl 2>&1 \
	  | tee $(PICTURE_OUT)/fbf_top_usage.log

runs/fbf_top_congestion.png runs/fbf_top_congestion.txt &: $(TOP_USAGE) $(TOP_SEGMENTS) scripts/layout_map.py
	python3 scripts/layout_map.py --def $(TOP)/final.def --usage $(TOP_USAGE) --segments $(TOP_SEGMENTS) \
	  --tile-size $$(awk '$$1 == "SIZE" {print $$2; exit}' $(TILE_VIEWS)/fbf_tile.lef) \
	  --out runs/fbf_top_congestion.png > $(PICTURE_OUT)/fbf_top_congestion.log
	{ echo "Written by make runs/fbf_top_congestion.txt: flow/lib/congestion_map.tcl routes $(TOP)/final.odb"; \
	  echo "globally again, and scripts/layout_map.py counts the gcells of each layer by demand over capacity."; \
	  echo; sed -n '/GRT-0096/,/^Total/p' $(PICTURE_OUT)/fbf_top_usage.log; \
	  echo; cat $(PICTURE_OUT)/fbf_top_congestion.log; } > runs/fbf_top_congestion.txt

# HAND-OFF
# Each level's views for the chip, all written again from its final database: GDS, LEF, Liberty at SS, TT and FF, the
# netlist with and without supply pins, parasitics for each corner and the SDC of each mode, with the logs and clock
# arrival reports beside them. HANDOFF_BUILD is the flow folder that holds both levels. The top's timing views are
# written against the tile's views from the same hand-off.
HANDOFF ?= build/handoff
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_ENV = LEVEL=$* OUT_DIR=$(HANDOFF_BUILD)/$* TILE_VIEWS=$(HANDOFF)/fbf_tile VIEW_DIR=$(@D) \
  REPORT_DIR=$(@D)/reports VIEW_STAGE=final

.PHONY: handoff
handoff: $(HANDOFF)/fbf_tile/.written $(HANDOFF)/fbf_top/.written
	ls -l $(HANDOFF)/*

$(HANDOFF)/fbf_top/.written: $(HANDOFF)/fbf_tile/.written

$(HANDOFF)/%/.written: $(HANDOFF_BUILD)/%/final.odb $(HANDOFF_BUILD)/%/final.gds flow/lib/abstract.tcl flow/lib/openroad.tcl \
  flow/lib/platform.tcl flow/%/setup.tcl flow/%/clock.tcl constraints/%.func.sdc constraints/%.shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	cp $(HANDOFF_BUILD)/$*/final.gds $(@D)/$*.gds
	$(HANDOFF_ENV) VIEW_KIND=netlist CORNER=SS $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(@D)/logs/netlist.log
	for mode in func shift; do \
	  $(HANDOFF_ENV) VIEW_KIND=sdc MODE=$$mode CORNER=SS $(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	    | tee $(@D)/logs/sdc_$$mode.log || exit 1; \
	done
	for corner in SS TT FF; do \
	  $(HANDOFF_ENV) CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(@D)/logs/timing_$$corner.log || exit 1; \
	done
	touch $@

# COMMITTED VIEWS
# The LEF, the slow and fast Liberty and the clock arrival reports of both levels are committed under views/ for the
# chip. Sign-off compares the LEF and Liberty with a fresh hand-off ([[rebuilt]] in each level's configuration), so
# they are copied again after every layout.
.PHONY: views
views: $(HANDOFF)/fbf_tile/.written $(HANDOFF)/fbf_top/.written
	mkdir -p views
	for level in fbf_tile fbf_top; do \
	  cp $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$${level}_SS.lib $(HANDOFF)/$$level/$${level}_FF.lib views/; \
	  for corner in SS FF; do \
	    cp $(HANDOFF)/$$level/reports/final_clock_arrival_$$corner.txt views/$${level}_clock_arrival_$$corner.txt; \
	  done; \
	done

# READ-BACK
# A fresh session with the platform and each level's LEF and Liberty places the block in a wrapper, in R0 and
# mirrored, lists its pins and obstructions and times its ports at SS and FF. readback-fails requires it to stop on a
# LEF without in_valid or without SYMMETRY, on a Liberty file cut short and on a clock tree path whose minimum lies
# above its maximum.
READBACK_VIEWS ?= views
READBACK_OUT ?= build/readback

.PHONY: readback readback-fails clock-tree-case
readback:
	mkdir -p $(READBACK_OUT)
	status=0; \
	for level in fbf_tile fbf_top; do \
	  LEVEL=$$level VIEWS=$(READBACK_VIEWS) $(OPENROAD) scripts/readback.tcl > $(READBACK_OUT)/$$level.log 2>&1 || status=1; \
	  grep '^READBACK' $(READBACK_OUT)/$$level.log | grep -v '^READBACK PINS'; \
	done; \
	exit $$status

READBACK_PIN_fbf_top = in_valid
READBACK_PIN_fbf_tile = sample_valid

readback-fails:
	rm -rf $(READBACK_OUT)/fails
	for level in fbf_tile fbf_top; do \
	  dir=$(READBACK_OUT)/fails/$$level; \
	  for case in no_pin no_symmetry cut_liberty clock_tree_order; do \
	    mkdir -p $$dir/$$case; \
	    cp $(READBACK_VIEWS)/$$level.lef $(READBACK_VIEWS)/$${level}_*.lib $(READBACK_VIEWS)/$${level}_clock_arrival_*.txt $$dir/$$case/; \
	  done; \
	  pin=$$(if [ $$level = fbf_top ]; then echo $(READBACK_PIN_fbf_top); else echo $(READBACK_PIN_fbf_tile); fi); \
	  awk -v pin=$$pin '$$0 == "  PIN " pin {skip = 1} !skip {print} $$0 == "  END " pin {skip = 0}' \
	    $(READBACK_VIEWS)/$$level.lef > $$dir/no_pin/$$level.lef; \
	  grep -v '^  SYMMETRY ' $(READBACK_VIEWS)/$$level.lef > $$dir/no_symmetry/$$level.lef; \
	  head -c 200000 $(READBACK_VIEWS)/$${level}_FF.lib > $$dir/cut_liberty/$${level}_FF.lib; \
	  awk '/timing_type : min_clock_tree_path;/ {raise = 1} raise && /values\(/ {sub(/values\("[-0-9.]+"\)/, "values(\"999.0\")"); raise = 0} {print}' \
	    $(READBACK_VIEWS)/$${level}_FF.lib > $$dir/clock_tree_order/$${level}_FF.lib; \
	done
	for level in fbf_tile fbf_top; do \
	  for case in no_pin no_symmetry cut_liberty clock_tree_order; do \
	    log=$(READBACK_OUT)/fails/$$level/$$case.log; \
	    if LEVEL=$$level VIEWS=$(READBACK_OUT)/fails/$$level/$$case $(OPENROAD) scripts/readback.tcl > $$log 2>&1; then \
	      echo "readback passed the $$level views of $$case"; exit 1; \
	    fi; \
	    grep '^READBACK FAIL' $$log | sed "s|^|$$level $$case: |" || exit 1; \
	  done; \
	done

# write_timing_model against the clock tree path rewrite on two registers and one hardened block
clock-tree-case:
	mkdir -p build/checks/clock_tree_model
	OUT_DIR=build/checks/clock_tree_model sta -no_init -no_splash -exit tests/cases/clock_tree_model.tcl \
	  > build/checks/clock_tree_model/case.log 2>&1; status=$$?; \
	grep '^CLOCK TREE CASE' build/checks/clock_tree_model/case.log; exit $$status

# SIGN-OFF
# Both levels from a clean build to GDS, the sign-off command on each level and the project's own checks, which read the
# sign-off runs' layouts and parasitics. The tile's sign-off runs on SIGNOFF_CPUS (TILE_SIGNOFF_JOBS) beside the top's
# flow.
# The top's synthesis runs beside the tile's flow. SIGNOFF_FLAGS passes --record or --release; a release compares its
# figures with the recorded ones, so the two never go together. Every step runs, and the target fails if any of them
# failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_CPUS ?= $(CPUS)
TILE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) clean-flow
	mkdir -p build/signoff
	$(MAKE) -j 2 tile $(HANDOFF)/fbf_tile/.written fbf_top-synth
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/fbf_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/fbf_tile > build/signoff/fbf_tile.log 2>&1 & tile=$$!; \
	$(MAKE) top handoff || status=1; \
	wait $$tile || status=1; \
	tail -n 40 build/signoff/fbf_tile.log; \
	taskset -c $(CPUS) signoff run signoff/fbf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/fbf_top > build/signoff/fbf_top.log 2>&1 || status=1; \
	tail -n 40 build/signoff/fbf_top.log; \
	$(MAKE) --no-print-directory own-checks-judged || status=1; \
	exit $$status

# Timing and electrical reports of one stage of the top, to judge it before the next: make stage-timing STAGE=eco4
# (its SPEF at SS, TT and FF), or PARASITICS=global on a stage that holds a global route (SS only).
.PHONY: stage-timing
stage-timing:
	$(TOP_ENV) $(TOP_ECO_ENV) STAGE=$(STAGE) PARASITICS=$(or $(PARASITICS),spef) $(OPENROAD) scripts/stage_timing.tcl

# CONTINUOUS INTEGRATION
# The test command: model self-check, function checks of both levels, the tile through global placement and the
# early constraint checks, each logged under build/ci.
.PHONY: ci
ci:
	scripts/ci.sh

# The tile through global placement, its constraints, macros and supplies, and its floorplan and scan targets.
ci-flow: $(TILE)/global.odb check-floorplan-fails check-constraints-fails
	LEVEL=fbf_tile OUT_DIR=$(TILE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

# The check must reject a copy of the tile settings with a west pin moved to the north edge.
check-floorplan-fails: $(TILE)/global.odb
	if LEVEL=fbf_tile OUT_DIR=$(TILE) SETTINGS=tests/cases/fbf_tile_pin_wrong_side.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong side"; exit 1; \
	fi
	grep -q "CHECK FAIL" $(TILE)/logs/check_floorplan_bad.log
	grep "CHECK FAIL" $(TILE)/logs/check_floorplan_bad.log

# The constraint reader must reject a name that matches nothing.
check-constraints-fails: $(TILE)/global.odb
	if LEVEL=fbf_tile OUT_DIR=$(TILE) SDC=tests/cases/fbf_tile_unmatched_port.sdc \
	  $(OPENROAD) scripts/check_constraints.tcl > $(TILE)/logs/check_constraints_bad.log 2>&1; then \
	  echo "check_constraints passed a name that matches nothing"; exit 1; \
	fi
	grep "CHECK FAIL" $(TILE)/logs/check_constraints_bad.log

clean-flow:
	rm -rf $(BUILD)/fbf_tile $(BUILD)/fbf_top

# OWN SIGN-OFF SCRIPTS
# The checks that signoff leaves to the project: flat timing over both levels, the scan chains, known control outputs
# after reset, and the remaining targets. They read the routed layout and the sign-off reports, and fail on any input
# that is missing. Each *-fails target runs its script on a bad input from tests/cases and requires the failure. The
# bad inputs use the placed layout, so they run before routing too. None of them builds a flow stage.
CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: own-checks own-checks-judged flat-timing flat-timing-icg scan-shift four-state targets
.PHONY: flat-timing-fails scan-shift-fails four-state-fails targets-fails own-pending-fails
own-checks: flat-timing scan-shift four-state targets flat-timing-fails scan-shift-fails four-state-fails targets-fails \
  own-pending-fails

# The four checks side by side, each logged with its exit status under build/checks/own, then judged against the
# own:CHECK:ITEM rows of tb/pending (scripts/own_pending.py): a failed item without a row, a row under which nothing
# failed, or a check that failed without a FAIL line fails the verdict.
OWN_CHECKS := flat-timing scan-shift four-state targets
own-checks-judged:
	rm -rf $(CHECKS)/own
	mkdir -p $(CHECKS)/own
	for check in $(OWN_CHECKS); do \
	  ( $(MAKE) --no-print-directory $$check > $(CHECKS)/own/$$check.log 2>&1; echo $$? > $(CHECKS)/own/$$check.rc ) & \
	done; \
	wait
	for check in $(OWN_CHECKS); do grep -E '^[A-Z][A-Z ]*[A-Z] (PASS|FAIL)' $(CHECKS)/own/$$check.log || true; done
	python3 scripts/own_pending.py tb/pending $(addprefix $(CHECKS)/own/,$(OWN_CHECKS))

flat-timing:
	mkdir -p $(CHECKS)/flat_timing
	status=0; \
	$(MAKE) --no-print-directory flat-timing-icg || status=1; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    tclsh scripts/flat_timing.tcl --mode $$mode --corner $$corner --threads $(CHECK_THREADS) \
	      > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	    grep '^FLAT TIMING' $(CHECKS)/flat_timing/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# A clock gate held open must pass both clock edges to its flip-flops with the library edit of the flat timing, and
# with the installed library it passes only the falling one.
flat-timing-icg:
	mkdir -p $(CHECKS)/flat_timing
	status=0; \
	tclsh tests/cases/icg_shift.tcl > $(CHECKS)/flat_timing/icg_shift.log 2>&1 || status=1; \
	grep '^ICG CASE' $(CHECKS)/flat_timing/icg_shift.log; \
	exit $$status

scan-shift:
	STAGE=$(CHECK_STAGE) THREADS=$(CHECK_THREADS) scripts/scan_shift.sh fbf_tile
	STAGE=$(CHECK_STAGE) THREADS=$(CHECK_THREADS) scripts/scan_shift.sh fbf_top

four-state:
	scripts/four_state.sh rtl
	scripts/four_state.sh synth

targets:
	mkdir -p $(CHECKS)
	STAGE=$(CHECK_STAGE) $(CHECK_OPENROAD) scripts/targets.tcl 2>&1 | tee $(CHECKS)/targets.log

# Parasitics that annotate a single net must not pass, and the worst paths printed in that run must leave its verdict
# at FAIL. An SDC without clocks must fail for want of paths, and sequential libraries whose clock gates lack the
# conditional arc must fail before timing. The chain tracer writes the placed netlists.
FAILS_NETLISTS = TILE_NETLIST=$(CHECKS)/fails/flat_timing/fbf_tile.v TOP_NETLIST=$(CHECKS)/fails/flat_timing/fbf_top.v
FAILS_LIBERTY := $(CHECKS)/fails/flat_timing/platforms/asap7/lib/NLDM

flat-timing-fails:
	mkdir -p $(CHECKS)/fails/flat_timing
	LEVEL=fbf_tile OUT_DIR=$(CHECKS)/fails/flat_timing ODB=$(TILE)/place.odb \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl > $(CHECKS)/fails/flat_timing/netlists.log 2>&1
	LEVEL=fbf_top OUT_DIR=$(CHECKS)/fails/flat_timing ODB=$(TOP)/place.odb \
	  TILE_CHAINS=$(CHECKS)/fails/flat_timing/fbf_tile_chains.txt \
	  $(CHECK_OPENROAD) scripts/scan_shift.tcl >> $(CHECKS)/fails/flat_timing/netlists.log 2>&1
	if $(FAILS_NETLISTS) TILE_SPEF=tests/cases/flat_timing_no_nets.spef TOP_SPEF=tests/cases/flat_timing_no_nets.spef \
	  tclsh scripts/flat_timing.tcl --threads $(CHECK_THREADS) > $(CHECKS)/fails/flat_timing.log 2>&1; then \
	  echo "flat_timing passed with parasitics of one net"; exit 1; \
	fi
	grep '^FLAT TIMING FAIL parasitics' $(CHECKS)/fails/flat_timing.log
	grep '^FLAT TIMING PASS paths setup func SS' $(CHECKS)/fails/flat_timing.log
	grep '^FLAT TIMING FAIL func SS: ' $(CHECKS)/fails/flat_timing.log
	if $(FAILS_NETLISTS) FLAT_SDC=tests/cases/flat_timing_no_clock.sdc \
	  tclsh scripts/flat_timing.tcl --estimate --threads $(CHECK_THREADS) \
	  > $(CHECKS)/fails/flat_timing_no_clock.log 2>&1; then \
	  echo "flat_timing passed without a clock"; exit 1; \
	fi
	grep '^FLAT TIMING FAIL paths setup' $(CHECKS)/fails/flat_timing_no_clock.log
	grep '^FLAT TIMING FAIL func SS: ' $(CHECKS)/fails/flat_timing_no_clock.log
	mkdir -p $(FAILS_LIBERTY)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*; do \
	  case $$file in \
	    *_SEQ_*) gzip -dcf $$file | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $(FAILS_LIBERTY)/$$(basename $$file .gz) ;; \
	    *) ln -sf $$file $(FAILS_LIBERTY)/ ;; \
	  esac; \
	done
	if $(FAILS_NETLISTS) FLOW_HOME=$(CHECKS)/fails/flat_timing \
	  tclsh scripts/flat_timing.tcl --estimate --threads $(CHECK_THREADS) \
	  > $(CHECKS)/fails/flat_timing_no_condition.log 2>&1; then \
	  echo "flat_timing passed clock gates without the conditional arc"; exit 1; \
	fi
	grep '^FLAT TIMING FAIL clock gates' $(CHECKS)/fails/flat_timing_no_condition.log

# A flip-flop whose scan enable is cut must break its chain.
scan-shift-fails:
	mkdir -p $(CHECKS)/fails
	if STAGE=place OUT_DIR=$(CHECKS)/fails/scan_shift EDIT=tests/cases/scan_shift_enable_cut.tcl \
	  THREADS=$(CHECK_THREADS) scripts/scan_shift.sh fbf_tile > $(CHECKS)/fails/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a flip-flop without scan enable"; exit 1; \
	fi
	grep '^SCAN SHIFT FAIL chain' $(CHECKS)/fails/scan_shift.log

# A drain register left out of the reset must show as an unknown out_valid.
four-state-fails:
	mkdir -p $(CHECKS)/fails
	if OUT_DIR=$(CHECKS)/fails/four_state PATCH=tests/cases/four_state_drain_busy_unreset.patch \
	  scripts/four_state.sh rtl > $(CHECKS)/fails/four_state.log 2>&1; then \
	  echo "four_state passed a drain register without reset"; exit 1; \
	fi
	grep '^FOUR STATE FAIL out_valid' $(CHECKS)/fails/four_state.log

# IR drops that add up to 3.2% on VDD must fail.
# The judge of the own checks must fail an item without a row, a row under which nothing failed and a check that
# exited without a FAIL line, and must leave open the items that have rows (tests/cases/own_pending).
own-pending-fails:
	mkdir -p $(CHECKS)/fails
	cases=tests/cases/own_pending; \
	python3 scripts/own_pending.py $$cases/pending_covered $$cases/flat-timing $$cases/four-state \
	  > $(CHECKS)/fails/own_pending_covered.log 2>&1 || { echo "own_pending failed covered items"; exit 1; }; \
	grep '^OWN CHECKS OPEN: 2 failed items' $(CHECKS)/fails/own_pending_covered.log; \
	for case in missing:"has no row" stale:"must be removed" crash:"without a FAIL line"; do \
	  name=$${case%%:*}; text=$${case#*:}; \
	  if [ $$name = crash ]; then args="$$cases/pending_covered $$cases/flat-timing $$cases/scan-shift"; \
	  else args="$$cases/pending_$$name $$cases/flat-timing $$cases/four-state"; fi; \
	  if python3 scripts/own_pending.py $$args > $(CHECKS)/fails/own_pending_$$name.log 2>&1; then \
	    echo "own_pending passed the $$name case"; exit 1; \
	  fi; \
	  grep "^fail .*$$text" $(CHECKS)/fails/own_pending_$$name.log || exit 1; \
	done

targets-fails:
	mkdir -p $(CHECKS)/fails
	if STAGE=place TILE_REPORT=tests/cases/targets_ir_over.json TOP_REPORT=tests/cases/targets_ir_over.json \
	  $(CHECK_OPENROAD) scripts/targets.tcl > $(CHECKS)/fails/targets.log 2>&1; then \
	  echo "targets passed 3.2% of IR drop"; exit 1; \
	fi
	grep '^TARGETS FAIL ir drop VDD' $(CHECKS)/fails/targets.log
