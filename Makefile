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

# Views of the partition's cells, for streaming and pictures
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PART_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PART_MACROS:%=$(SRAM_DIR)/lef/%.lef)
PART_CELL_GDS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PART_MACROS:%=$(SRAM_DIR)/gds/%.gds)

# Inputs every OpenROAD stage of level $* reads
COMMON          = designs/$*.json flow/$*/settings.tcl flow/scripts/load.tcl
SOURCES         = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json)
SDC             = $$(ls flow/sdc/$(or $(LEVEL_OF_$*),$*)_*.sdc)

.SECONDARY:

.PHONY: FORCE synth-part floorplan-part gplace-part place-part part-abstract \
        cts-part route-part final-part part-views signoff-part check-part check-part-final \
        early-part signoff signoff-part-all ci eco-rtl eco-function eco-route eco-final eco-views signoff-eco signoff-top-eco check-write-age check-eco check-top-eco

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

build/%/4_1_cts.odb: build/%/3_place.odb FORCE
	@$(STAGE) $@ build/$*/logs/4_1_cts.log \
	    build/$*/3_place.odb $(COMMON) flow/scripts/cts.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/cts.tcl

build/%/4_cts.odb: build/%/4_1_cts.odb FORCE
	@$(STAGE) $@ build/$*/logs/4_cts.log \
	    build/$*/4_1_cts.odb $(COMMON) flow/scripts/repair.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/repair.tcl

build/%/5_1_route.odb: build/%/4_cts.odb FORCE
	@$(STAGE) $@ build/$*/logs/5_1_route.log \
	    build/$*/4_cts.odb $(COMMON) flow/scripts/route.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/route.tcl

build/%/5_1_route_slow.spef: build/%/5_1_route.odb FORCE
	@$(STAGE) $@ build/$*/logs/5_1_extract.log \
	    build/$*/5_1_route.odb $(COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$* STAGE=5_1_route $(OPENROAD) flow/scripts/extract.tcl

build/%/5_route.odb: build/%/5_1_route.odb build/%/5_1_route_slow.spef FORCE
	@$(STAGE) $@ build/$*/logs/5_route.log \
	    build/$*/5_1_route.odb build/$*/5_1_route_slow.spef build/$*/5_1_route_fast.spef \
	    $(COMMON) flow/scripts/eco.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/eco.tcl

build/%/5_route_slow.spef: build/%/5_route.odb FORCE
	@$(STAGE) $@ build/$*/logs/5_route_extract.log \
	    build/$*/5_route.odb $(COMMON) flow/scripts/extract.tcl \
	    -- env DESIGN=$* STAGE=5_route $(OPENROAD) flow/scripts/extract.tcl

build/%/5_3_eco.odb: build/%/5_route.odb build/%/5_route_slow.spef FORCE
	@$(STAGE) $@ build/$*/logs/5_3_eco.log \
	    build/$*/5_route.odb build/$*/5_route_slow.spef build/$*/5_route_fast.spef \
	    $(COMMON) flow/scripts/eco_incremental.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/eco_incremental.tcl

build/%/6_final.odb: build/%/5_3_eco.odb FORCE
	@$(STAGE) $@ build/$*/logs/6_final.log \
	    build/$*/5_3_eco.odb $(COMMON) flow/scripts/finish.tcl flow/scripts/reports.tcl $(SDC) \
	    -- env DESIGN=$* $(OPENROAD) flow/scripts/finish.tcl

build/%/6_final.gds: build/%/6_final.odb FORCE
	@$(STAGE) $@ build/$*/logs/6_final_gds.log \
	    build/$*/6_final.odb build/$*/6_final.def flow/scripts/stream.py \
	    -- $(PYTHON_EXE) flow/scripts/stream.py build/$*/6_final.def $@ $(or $(LEVEL_OF_$*),$*) $(PART_CELL_LEFS) $(PART_CELL_GDS)

build/%/6_final.png: build/%/6_final.odb FORCE
	@$(STAGE) $@ build/$*/logs/6_final_png.log \
	    build/$*/6_final.odb build/$*/6_final.def flow/scripts/picture.py \
	    -- $(PYTHON_EXE) flow/scripts/picture.py build/$*/6_final.def $@ $(PART_CELL_LEFS)

# ----------------------------------------------------------------------------
# ECO of the partition
# ----------------------------------------------------------------------------
# The frozen RTL stays as it is. The ECO's patches go onto a copy, which
# designs/corr_part_eco.json names.
ECO            := corr_part_eco
ECO_RTL        := build/eco/rtl
LEVEL_OF_$(ECO) := $(PART)

$(ECO_RTL)/.patched: FORCE
	@rm -rf build/eco
	@mkdir -p $(ECO_RTL)
	@cp rtl/*.sv $(ECO_RTL)/
	@for patch in eco/*.patch; do patch -s -p1 -d build/eco < $$patch; done
	@touch $@

build/$(ECO)/1_synth.v: $(ECO_RTL)/.patched

eco-rtl: $(ECO_RTL)/.patched

# The netlist change on the frozen partition's final database, which
# make final-part builds first. The partition's last repair stage and its
# finish follow as for any level.
build/$(ECO)/5_route.odb: FORCE
	@$(STAGE) $@ build/$(ECO)/logs/5_route.log \
	    build/$(PART)/6_final.odb build/$(PART)/6_final_slow.spef build/$(PART)/6_final_fast.spef \
	    designs/$(ECO).json flow/$(ECO)/settings.tcl flow/$(PART)/settings.tcl flow/scripts/load.tcl \
	    flow/scripts/eco_read_ahead.tcl flow/scripts/reports.tcl $$(ls flow/sdc/$(PART)_*.sdc) \
	    -- env DESIGN=$(ECO) $(OPENROAD) flow/scripts/eco_read_ahead.tcl

eco-route: build/$(ECO)/5_3_eco.odb

eco-final: build/$(ECO)/6_final.gds build/$(ECO)/6_final.png

# The ECO's views, named as the partition's, for the top level
eco-views: build/$(ECO)/6_final.odb
	@$(STAGE) build/$(ECO)/6_final_pin_joins.txt build/$(ECO)/logs/pin_joins.log \
	    build/$(ECO)/6_final.odb flow/scripts/pin_joins.py \
	    -- $(OPENROAD) -python flow/scripts/pin_joins.py build/$(ECO)/6_final.odb \
	    build/$(ECO)/6_final_pin_joins.txt
	@for corner in $(CORNERS); do \
	    $(STAGE) build/$(ECO)/$(PART)_$$corner.lib build/$(ECO)/logs/abstract_$$corner.log \
	        build/$(ECO)/6_final.odb build/$(ECO)/6_final_$$corner.spef designs/$(ECO).json \
	        flow/$(ECO)/settings.tcl flow/$(PART)/settings.tcl build/$(ECO)/6_final_pin_joins.txt \
	        flow/scripts/load.tcl flow/scripts/abstract.tcl flow/sdc/$(PART)_*.sdc \
	        -- env DESIGN=$(ECO) CORNER=$$corner STAGE=6_final $(OPENROAD) flow/scripts/abstract.tcl; \
	done

signoff-eco: build/$(ECO)/1_synth.v build/$(ECO)/6_final.gds
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(ECO)

# The top with the ECO's partition: the frozen top's database with the
# ECO's partition abstract, assembled with the ECO's partition GDS
TOP_ECO        := tororo_corr_eco

build/$(TOP_ECO)/6_final.odb: FORCE
	@$(STAGE) $@ build/$(TOP_ECO)/logs/6_final.log \
	    build/$(TOP)/6_final.def build/$(ECO)/$(PART).lef flow/$(TOP)/eco_assemble.tcl flow/scripts/load.tcl \
	    $(CORNERS:%=build/$(TOP)/6_final_%.spef) \
	    -- env DESIGN=$(TOP) $(OPENROAD) flow/$(TOP)/eco_assemble.tcl

build/$(TOP_ECO)/6_final.gds: build/$(TOP_ECO)/6_final.odb build/$(ECO)/6_final.gds FORCE
	@$(STAGE) $@ build/$(TOP_ECO)/logs/6_final_gds.log \
	    build/$(TOP_ECO)/6_final.def build/$(ECO)/6_final.gds flow/$(TOP)/gds.py \
	    -- $(PYTHON_EXE) flow/$(TOP)/gds.py build/$(TOP_ECO)/6_final.def $@ \
	    build/$(ECO)/6_final.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

signoff-top-eco: build/$(TOP_ECO)/6_final.gds
	signoff run signoff/$(TOP_ECO).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP_ECO)

# The top's own checks with the ECO's partition. The top's chain report
# takes the ECO's partition chains in place of the frozen ones.
check-top-eco:
	@mkdir -p build/checks/logs build/$(TOP_ECO)
	env LEVEL=$(ECO) STAGE=6_final $(OPENROAD) tests/scan_shift/write_views.tcl > build/checks/logs/views_eco.log
	env LEVEL=$(TOP) STAGE=6_final $(OPENROAD) tests/scan_shift/write_views.tcl > build/checks/logs/views_top_eco.log
	awk 'NR == FNR { if (FNR > 1) part[$$1] = $$2; next } \
	     FNR == 1 { print; next } \
	     { inner = $$1 < 32 ? part[$$1 % 8] : 0; \
	       printf "%-6d %7d %7d %9d  %-40s %s\n", $$1, $$3 + inner, $$3, inner, $$5, $$6 }' \
	    build/$(ECO)/scan_chains.rpt build/$(TOP)/scan_chains.rpt > build/$(TOP_ECO)/scan_chains.rpt
	env PART_NETLIST=build/checks/views/$(ECO)_6_final.v PART_REPORT=build/$(ECO)/scan_chains.rpt \
	    TOP_NETLIST=build/checks/views/$(TOP)_6_final.v TOP_REPORT=build/$(TOP_ECO)/scan_chains.rpt \
	    tests/scan_shift/run.sh $(TOP) 6_final
	@set -o pipefail; status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        env PART_LEVEL=$(ECO) STAGE=6_final MODE=$$mode CORNER=$$corner $(CHECK_STA) tests/flat_timing.tcl \
	            | tee build/checks/logs/flat_eco_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	env PART_LEVEL=$(ECO) STAGE=6_final CORNER=slow $(CHECK_STA) tests/clock_tree.tcl \
	    | tee build/checks/logs/clock_eco_slow.log || status=1; \
	exit $$status

check-write-age: $(ECO_RTL)/.patched
	tests/write_age/run.sh $(ECO_RTL)

# The project's own checks that read the partition alone, on the ECO. Every
# one runs before the verdict.
check-eco: $(ECO_RTL)/.patched
	@mkdir -p build/checks/logs
	@status=0; \
	tests/write_age/run.sh $(ECO_RTL) || status=1; \
	tests/fourstate/run.sh $(ECO_RTL) || status=1; \
	env DESIGN=$(PART) DATABASE=build/$(ECO)/6_final.odb $(OPENROAD) tests/check_floorplan.tcl || status=1; \
	set -o pipefail; $(OPENROAD) -python tests/pin_diodes.py build/$(ECO)/6_final.odb \
	    | grep -v '^\[INFO' | tee build/checks/logs/pin_diodes_eco.log || status=1; \
	env LEVEL=$(ECO) STAGE=6_final $(OPENROAD) tests/scan_shift/write_views.tcl \
	    > build/checks/logs/views_eco.log || status=1; \
	env PART_NETLIST=build/checks/views/$(ECO)_6_final.v PART_REPORT=build/$(ECO)/scan_chains.rpt \
	    tests/scan_shift/run.sh $(PART) 6_final || status=1; \
	exit $$status

eco-function: $(ECO_RTL)/.patched
	signoff run signoff/$(ECO).toml --only design,bench,coverage,mutants -j 4 --out build/signoff/eco_function

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
synth-part: build/$(PART)/1_synth.v

floorplan-part: build/$(PART)/2_3_pdn.odb

gplace-part: build/$(PART)/3_1_gplace.odb

place-part: build/$(PART)/3_place.odb build/$(PART)/3_place.png

cts-part: build/$(PART)/4_cts.odb

route-part: build/$(PART)/5_3_eco.odb

final-part: build/$(PART)/6_final.gds build/$(PART)/6_final.png

# The top reads these views. They come from the routed partition with its
# tree and extracted parasitics; CI, which stops at placement, writes them
# from the placed one (PART_VIEW_STAGE=3_place). One OpenROAD session a
# corner, and the slow one also writes the LEF.
PART_VIEW_STAGE ?= 6_final
PART_VIEW_SPEF   = $(if $(filter 6_final,$(PART_VIEW_STAGE)),build/$(PART)/6_final_$$corner.spef)

part-views: build/$(PART)/$(PART_VIEW_STAGE).odb
	@$(STAGE) build/$(PART)/$(PART_VIEW_STAGE)_pin_joins.txt build/$(PART)/logs/pin_joins.log \
	    build/$(PART)/$(PART_VIEW_STAGE).odb flow/scripts/pin_joins.py \
	    -- $(OPENROAD) -python flow/scripts/pin_joins.py build/$(PART)/$(PART_VIEW_STAGE).odb \
	    build/$(PART)/$(PART_VIEW_STAGE)_pin_joins.txt
	@for corner in $(CORNERS); do \
	    $(STAGE) build/$(PART)/$(PART)_$$corner.lib build/$(PART)/logs/abstract_$$corner.log \
	        build/$(PART)/$(PART_VIEW_STAGE).odb $(PART_VIEW_SPEF) designs/$(PART).json flow/$(PART)/settings.tcl \
	        build/$(PART)/$(PART_VIEW_STAGE)_pin_joins.txt \
	        flow/scripts/load.tcl flow/scripts/abstract.tcl flow/sdc/$(PART)_*.sdc \
	        -- env DESIGN=$(PART) CORNER=$$corner STAGE=$(PART_VIEW_STAGE) $(OPENROAD) flow/scripts/abstract.tcl; \
	done

part-abstract: part-views

SIGNOFF_JOBS ?= 6
signoff-part: build/$(PART)/6_final.gds
	signoff run signoff/$(PART).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(PART)

check-part: build/$(PART)/3_place.odb
	env DESIGN=$(PART) DATABASE=build/$(PART)/3_place.odb $(OPENROAD) tests/check_floorplan.tcl

check-part-final: build/$(PART)/6_final.odb
	env DESIGN=$(PART) DATABASE=build/$(PART)/6_final.odb $(OPENROAD) tests/check_floorplan.tcl

early-part: build/$(PART)/3_place.odb
	signoff run signoff/$(PART).toml --early build/$(PART)/3_place.odb

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/$(TOP).mk

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Both levels are built to GDS first and the run stops if either fails.
# The partition's sign-off runs while the top is built, since it reads
# nothing of the top. The command and the project's own checks then all
# run, and the target fails if any of them did.
SIGNOFF_CHECKS := signoff-top check-fourstate check-part-final check-pin-diodes \
                  check-scan:CHECK_STAGE=6_final check-flat:CHECK_STAGE=6_final \
                  check-clock:CLOCK_STAGE=6_final signoff-top-eco check-eco check-top-eco
SIGNOFF_PART_LOG := build/signoff/make_signoff_part.log

# The frozen partition's sign-off, then ECO 1 on its database, beside the
# top's flow
signoff-part-all:
	status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) eco-final eco-views signoff-eco || status=1; \
	exit $$status

signoff:
	$(MAKE) final-part
	$(MAKE) part-views
	@mkdir -p $(dir $(SIGNOFF_PART_LOG)); rm -f $(SIGNOFF_PART_LOG).status; \
	{ $(MAKE) signoff-part-all > $(SIGNOFF_PART_LOG) 2>&1; echo $$? > $(SIGNOFF_PART_LOG).status; } & \
	part=$$!; \
	if $(MAKE) final-top; then top=0; else top=1; fi; \
	wait $$part; \
	echo "make signoff: signoff-part-all"; cat $(SIGNOFF_PART_LOG); \
	failed=""; \
	if [[ ! -f $(SIGNOFF_PART_LOG).status || $$(cat $(SIGNOFF_PART_LOG).status) != 0 ]]; then failed=" signoff-part-all"; fi; \
	if [[ $$top != 0 ]]; then echo "make signoff: final-top failed"; exit 1; fi; \
	for step in $(SIGNOFF_CHECKS); do \
	    target=$${step%%:*}; setting=$$(echo $${step#*:} | grep = || true); \
	    echo "make signoff: $$target $$setting"; \
	    $(MAKE) $$target $$setting || failed="$$failed $$target"; \
	done; \
	if [[ -n $$failed ]]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition's bench, coverage and mutants run beside the rest, on the
# frozen RTL and on ECO 1's, and the target waits for them at the end.
CI_PART_LOG := build/signoff/ci_part.log

ci:
	@mkdir -p $(dir $(CI_PART_LOG))
	{ signoff run signoff/$(PART).toml --only design,bench,coverage,mutants -j 4 --out build/signoff/ci_part \
	    && $(MAKE) eco-function check-write-age; } > $(CI_PART_LOG) 2>&1 & part=$$!; \
	status=0; \
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top \
	    && $(MAKE) check-fourstate \
	    && $(MAKE) place-part \
	    && $(MAKE) early-part \
	    && $(MAKE) part-views PART_VIEW_STAGE=3_place \
	    && $(MAKE) early-top \
	    && $(MAKE) check-top \
	    && tests/scan_shift/chain_limit_test.sh \
	    && $(MAKE) check-part || status=1; \
	wait $$part || status=1; \
	echo "make ci: signoff run of $(PART)"; cat $(CI_PART_LOG); \
	exit $$status
include flow/checks.mk
include flow/views.mk
