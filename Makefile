# ============================================================================
# Makefile    Tororo-CORR implementation flow
# ============================================================================

SHELL          := bash
.SHELLFLAGS    := -euo pipefail -c
.DEFAULT_GOAL  := place-part

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR  := /tmp

PART           := corr_part
TOP            := tororo_corr
STAGE          := flow/scripts/stage.sh
OPENROAD       := openroad -no_init -no_splash -exit
CORNERS        := slow typ fast

# Inputs every OpenROAD stage of level $* reads
COMMON          = designs/$*.json flow/$*/settings.tcl flow/scripts/load.tcl
SOURCES         = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json)
SDC             = $$(ls flow/sdc/$*_*.sdc)

.SECONDARY:

.PHONY: FORCE synth-part floorplan-part gplace-part place-part part-abstract \
        check-part early-part ci

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
build/%/1_synth.v: FORCE
	@$(STAGE) $@ build/$*/logs/1_synth.log \
	    designs/$*.json flow/$*/settings.tcl flow/scripts/synth.tcl flow/scripts/abc_speed.abc $(SOURCES) \
	    -- env DESIGN=$* yosys -c flow/scripts/synth.tcl

build/%/2_1_floorplan.odb: build/%/1_synth.v FORCE
	@$(STAGE) $@ build/$*/logs/2_1_floorplan.log \
	    build/$*/1_synth.v $(COMMON) flow/scripts/floorplan.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/floorplan.tcl

build/%/2_2_scan.odb: build/%/2_1_floorplan.odb FORCE
	@$(STAGE) $@ build/$*/logs/2_2_scan.log \
	    build/$*/2_1_floorplan.odb $(COMMON) flow/scripts/scan_swap.tcl \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/scan_swap.tcl

build/%/2_3_pdn.odb: build/%/2_2_scan.odb FORCE
	@$(STAGE) $@ build/$*/logs/2_3_pdn.log \
	    build/$*/2_2_scan.odb $(COMMON) flow/scripts/pdn.tcl flow/$*/pdn.tcl \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/pdn.tcl

build/%/3_1_gplace.odb: build/%/2_3_pdn.odb FORCE
	@$(STAGE) $@ build/$*/logs/3_1_gplace.log \
	    build/$*/2_3_pdn.odb $(COMMON) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/global_place.tcl

build/%/3_place.odb: build/%/3_1_gplace.odb FORCE
	@$(STAGE) $@ build/$*/logs/3_place.log \
	    build/$*/3_1_gplace.odb $(COMMON) flow/scripts/place.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/place.tcl

build/%/3_place.png: build/%/3_place.odb FORCE
	@$(STAGE) $@ build/$*/logs/3_place_png.log \
	    build/$*/3_place.odb flow/scripts/picture.py \
	    -- $(PYTHON_EXE) flow/scripts/picture.py build/$*/3_place.def $@ \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
synth-part: build/$(PART)/1_synth.v

floorplan-part: build/$(PART)/2_3_pdn.odb

gplace-part: build/$(PART)/3_1_gplace.odb

place-part: build/$(PART)/3_place.odb build/$(PART)/3_place.png

# One OpenROAD session a corner; the slow one also writes the LEF.
part-abstract: build/$(PART)/3_place.odb
	@for corner in $(CORNERS); do \
	    $(STAGE) build/$(PART)/$(PART)_$$corner.lib build/$(PART)/logs/abstract_$$corner.log \
	        build/$(PART)/3_place.odb designs/$(PART).json flow/$(PART)/settings.tcl \
	        flow/scripts/load.tcl flow/scripts/abstract.tcl flow/sdc/$(PART)_*.sdc \
	        -- env DESIGN=$(PART) CORNER=$$corner STAGE=3_place $(OPENROAD) flow/scripts/abstract.tcl; \
	done

check-part: build/$(PART)/3_place.odb
	env DESIGN=$(PART) DATABASE=build/$(PART)/3_place.odb $(OPENROAD) tests/check_floorplan.tcl

early-part: build/$(PART)/3_place.odb
	signoff run signoff/$(PART).toml --early build/$(PART)/3_place.odb

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/$(TOP).mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/ci_top
	$(MAKE) place-part
	$(MAKE) early-part
	$(MAKE) early-top
	$(MAKE) check-part
