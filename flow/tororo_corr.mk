# ============================================================================
# tororo_corr.mk    Make rules of the top level tororo_corr
# ============================================================================

# Included by the root Makefile, which gives STAGE, OPENROAD, TOP, PART and
# the stage rules that every level shares. The rules here are the top's own:
# the partitions' views as inputs, chains threaded through the partitions'
# chains, and setup repair at placement.

TOP_EARLY      ?= build/$(TOP)/3_place.odb
PART_VIEWS     := build/$(PART)/$(PART).lef build/$(PART)/$(PART)_slow.lib
TOP_COMMON     := designs/$(TOP).json flow/$(TOP)/settings.tcl flow/scripts/load.tcl
TOP_SDC        := flow/sdc/$(TOP)_func.sdc flow/sdc/$(TOP)_shift.sdc

.PHONY: floorplan-top place-top check-top

# ----------------------------------------------------------------------------
# Stages that differ from the shared rules
# ----------------------------------------------------------------------------
build/$(TOP)/2_1_floorplan.odb: build/$(TOP)/1_synth.v part-abstract FORCE
	@$(STAGE) $@ build/$(TOP)/logs/2_1_floorplan.log \
	    build/$(TOP)/1_synth.v $(PART_VIEWS) $(TOP_COMMON) $(TOP_SDC) \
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
	    build/$(TOP)/3_place.odb $(PART_VIEWS) flow/scripts/picture.py \
	    -- $(PYTHON_EXE) flow/scripts/picture.py build/$(TOP)/3_place.def $@ \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(CURDIR)/build/$(PART)/$(PART).lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth-top: build/$(TOP)/1_synth.v

floorplan-top: build/$(TOP)/2_3_pdn.odb

place-top: build/$(TOP)/3_place.odb build/$(TOP)/3_place.png

check-top: build/$(TOP)/3_place.odb
	$(OPENROAD) tests/check_floorplan_top.tcl

# The placed database by default; TOP_EARLY=build/tororo_corr/1_synth.v
# judges the netlist where the top is not placed.
early-top: $(TOP_EARLY)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY) --out build/signoff/$(TOP).early
