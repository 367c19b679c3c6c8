# ============================================================================
# tororo_corr.mk    Make rules of the top level tororo_corr
# ============================================================================

# Included by the root Makefile, which gives STAGE, OPENROAD, TOP, PART and
# the stage rules that every level shares. The rules here are the top's own:
# the partitions' views as inputs, chains threaded through the partitions'
# chains, the clock trunk, routing and the assembled GDS.

TOP_EARLY      ?= build/$(TOP)/3_place.odb
PART_VIEWS     := build/$(PART)/$(PART).lef $(foreach corner,$(CORNERS),build/$(PART)/$(PART)_$(corner).lib)
# The top's flow closes against the partition's budget views, which the same
# sessions write (flow/scripts/abstract.tcl); sign-off and the hand-off read
# the plain views.
PART_FLOW_VIEWS := $(PART_VIEWS) $(foreach corner,$(CORNERS),build/$(PART)/$(PART)_$(corner)_budget.lib \
                   build/$(PART)/$(PART)_$(corner)_budget_min.lib \
                   build/$(PART)/$(PART)_$(corner)_latency.txt)
PART_GDS       := build/$(PART)/6_final.gds
TOP_COMMON     := designs/$(TOP).json flow/$(TOP)/settings.tcl flow/scripts/load.tcl
# Inputs of every stage that routes
TOP_ROUTE      := flow/$(TOP)/obstructions.tcl
TOP_SDC        := flow/sdc/$(TOP)_func.sdc flow/sdc/$(TOP)_shift.sdc
TOP_SIGNOFF    := build/signoff/$(TOP)_full
KIT_LEFS        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: synth-top floorplan-top place-top check-top check-top-floorplan early-top cts-top route-top \
        final-top signoff-top

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The top reads whatever views the partition's own flow last wrote, and the
# stage stamps follow their content. The partition's stages run from here
# only when a view is missing, so that no top target rebuilds them while
# they are being worked on.
$(PART_FLOW_VIEWS) &:
	$(MAKE) part-abstract

# ----------------------------------------------------------------------------
# Stages that differ from the shared rules
# ----------------------------------------------------------------------------
build/$(TOP)/2_1_floorplan.odb: build/$(TOP)/1_synth.v $(PART_FLOW_VIEWS) FORCE
	@$(STAGE) $@ build/$(TOP)/logs/2_1_floorplan.log \
	    build/$(TOP)/1_synth.v $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) \
	    flow/scripts/floorplan.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/scripts/floorplan.tcl

# The partitions' own chain lengths set how many top flops each top chain
# may take.
build/$(TOP)/3_1_gplace.odb: build/$(TOP)/2_3_pdn.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/3_1_gplace.log \
	    build/$(TOP)/2_3_pdn.odb build/$(PART)/scan_chains.rpt $(TOP_COMMON) $(TOP_SDC) \
	    flow/$(TOP)/global_place.tcl flow/$(TOP)/scan_stitch.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/global_place.tcl

build/$(TOP)/3_place.odb: build/$(TOP)/3_1_gplace.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/3_place.log \
	    build/$(TOP)/3_1_gplace.odb $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/place.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/place.tcl

build/$(TOP)/3_place.png: build/$(TOP)/3_place.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/3_place_png.log \
	    build/$(TOP)/3_place.odb $(PART_FLOW_VIEWS) flow/scripts/picture.py \
	    -- $(PYTHON_EXE) flow/scripts/picture.py build/$(TOP)/3_place.def $@ \
	    $(KIT_LEFS) $(CURDIR)/build/$(PART)/$(PART).lef

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
build/$(TOP)/4_1_cts.odb: build/$(TOP)/3_place.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/4_1_cts.log \
	    build/$(TOP)/3_place.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) \
	    flow/$(TOP)/cts.tcl flow/$(TOP)/clock_trunk.tcl flow/$(TOP)/clock_measure.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/cts.tcl

build/$(TOP)/4_cts.odb: build/$(TOP)/4_1_cts.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/4_cts.log \
	    build/$(TOP)/4_1_cts.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) \
	    flow/$(TOP)/cts_repair.tcl flow/$(TOP)/clock_measure.tcl flow/$(TOP)/hold_points.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/cts_repair.tcl

build/$(TOP)/5_1_grt.odb: build/$(TOP)/4_cts.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_1_grt.log \
	    build/$(TOP)/4_cts.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) \
	    flow/$(TOP)/global_route.tcl $(TOP_ROUTE) \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/global_route.tcl

build/$(TOP)/5_2_route.odb: build/$(TOP)/5_1_grt.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_2_route.log \
	    build/$(TOP)/5_1_grt.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) flow/$(TOP)/detail_route.tcl $(TOP_ROUTE) \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/detail_route.tcl

build/$(TOP)/5_2_route_slow.spef: build/$(TOP)/5_2_route.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_2_route_extract.log \
	    build/$(TOP)/5_2_route.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$(TOP) STAGE=5_2_route $(OPENROAD) flow/scripts/extract.tcl

build/$(TOP)/5_3_eco.odb: build/$(TOP)/5_2_route.odb build/$(TOP)/5_2_route_slow.spef FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_3_eco.log \
	    build/$(TOP)/5_2_route.odb build/$(TOP)/5_2_route_slow.spef build/$(TOP)/5_2_route_fast.spef $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/eco.tcl $(TOP_ROUTE) \
	    flow/scripts/reports.tcl flow/$(TOP)/clock_measure.tcl flow/$(TOP)/hold_points.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/eco.tcl

build/$(TOP)/5_3_eco_slow.spef: build/$(TOP)/5_3_eco.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_3_eco_extract.log \
	    build/$(TOP)/5_3_eco.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$(TOP) STAGE=5_3_eco $(OPENROAD) flow/scripts/extract.tcl

build/$(TOP)/5_4_size.odb: build/$(TOP)/5_3_eco.odb build/$(TOP)/5_3_eco_slow.spef FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_4_size.log \
	    build/$(TOP)/5_3_eco.odb build/$(TOP)/5_3_eco_slow.spef build/$(TOP)/5_3_eco_fast.spef \
	    $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/eco_size.tcl $(TOP_ROUTE) flow/scripts/reports.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/eco_size.tcl

build/$(TOP)/5_4_size_slow.spef: build/$(TOP)/5_4_size.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_4_size_extract.log \
	    build/$(TOP)/5_4_size.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$(TOP) STAGE=5_4_size $(OPENROAD) flow/scripts/extract.tcl

build/$(TOP)/5_5_hold.odb: build/$(TOP)/5_4_size.odb build/$(TOP)/5_4_size_slow.spef FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_5_hold.log \
	    build/$(TOP)/5_4_size.odb build/$(TOP)/5_4_size_slow.spef build/$(TOP)/5_4_size_fast.spef \
	    $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/eco_hold.tcl $(TOP_ROUTE) flow/scripts/reports.tcl \
	    flow/$(TOP)/hold_points.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/eco_hold.tcl

build/$(TOP)/5_5_hold_slow.spef: build/$(TOP)/5_5_hold.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_5_hold_extract.log \
	    build/$(TOP)/5_5_hold.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$(TOP) STAGE=5_5_hold $(OPENROAD) flow/scripts/extract.tcl

build/$(TOP)/5_6_fanout.odb: build/$(TOP)/5_5_hold.odb build/$(TOP)/5_5_hold_slow.spef FORCE
	@$(STAGE) $@ build/$(TOP)/logs/5_6_fanout.log \
	    build/$(TOP)/5_5_hold.odb build/$(TOP)/5_5_hold_slow.spef build/$(TOP)/5_5_hold_fast.spef \
	    $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/eco_fanout.tcl $(TOP_ROUTE) flow/scripts/reports.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/eco_fanout.tcl

build/$(TOP)/6_final.odb: build/$(TOP)/5_6_fanout.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/6_final.log \
	    build/$(TOP)/5_6_fanout.odb $(PART_FLOW_VIEWS) $(TOP_COMMON) $(TOP_SDC) flow/$(TOP)/final.tcl \
	    flow/scripts/reports.tcl flow/$(TOP)/clock_measure.tcl \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/final.tcl

build/$(TOP)/6_final.gds: build/$(TOP)/6_final.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/6_final_gds.log \
	    build/$(TOP)/6_final.odb $(PART_FLOW_VIEWS) $(PART_GDS) flow/$(TOP)/gds.py \
	    -- $(PYTHON_EXE) flow/$(TOP)/gds.py build/$(TOP)/6_final.def $@ \
	    $(PART_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

build/$(TOP)/6_final.png: build/$(TOP)/6_final.odb FORCE
	@$(STAGE) $@ build/$(TOP)/logs/6_final_png.log \
	    build/$(TOP)/6_final.odb $(PART_FLOW_VIEWS) flow/scripts/picture.py \
	    -- $(PYTHON_EXE) flow/scripts/picture.py build/$(TOP)/6_final.def $@ \
	    $(KIT_LEFS) $(CURDIR)/build/$(PART)/$(PART).lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth-top: build/$(TOP)/1_synth.v

floorplan-top: build/$(TOP)/2_3_pdn.odb

place-top: build/$(TOP)/3_place.odb build/$(TOP)/3_place.png

cts-top: build/$(TOP)/4_cts.odb

route-top: build/$(TOP)/5_6_fanout.odb

final-top: build/$(TOP)/6_final.gds build/$(TOP)/6_final.png

check-top: build/$(TOP)/3_place.odb
	env DATABASE=build/$(TOP)/3_place.odb $(OPENROAD) tests/check_floorplan_top.tcl

# The floorplan alone, on the power grid stage: the checks that need placed
# cells are skipped there.
check-top-floorplan: build/$(TOP)/2_3_pdn.odb
	env DATABASE=build/$(TOP)/2_3_pdn.odb $(OPENROAD) tests/check_floorplan_top.tcl

# The placed database by default; TOP_EARLY=build/tororo_corr/1_synth.v
# judges the netlist where the top is not placed.
early-top: $(TOP_EARLY)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY) --out build/signoff/$(TOP).early

# A whole run takes about an hour, most of it in drc.
signoff-top: build/$(TOP)/6_final.gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF)
