# ============================================================================
# views.mk    Hand-off views of both levels
# ============================================================================

VIEWS_DIR      ?= build/views
VIEWS_LOGS      = $(VIEWS_DIR)/logs
VIEW_MODES     := func shift

# The builds that the views come from: the frozen levels, or ECO 1's
# (make views-eco). The views keep the levels' names either way.
VIEW_PART_BUILD ?= $(PART)
VIEW_TOP_BUILD  ?= $(TOP)
VIEW_BUILDS     = $(VIEW_PART_BUILD):$(PART) $(VIEW_TOP_BUILD):$(TOP)
VIEW_PART_VIEWS = build/$(VIEW_PART_BUILD)/$(PART).lef \
                  $(foreach corner,$(CORNERS),build/$(VIEW_PART_BUILD)/$(PART)_$(corner).lib)
VIEW_INPUTS     = $(foreach level,$(VIEW_PART_BUILD) $(VIEW_TOP_BUILD),$(addprefix build/$(level)/, \
                  6_final.odb 6_final.odb.sha256 6_final.gds 6_final.v $(CORNERS:%=6_final_%.spef)))

.PHONY: views views-eco pin-tables budget-table

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The final files are checked, never made: a rule on them would start the
# flow's stages, which may be running at the same time.
#
# The partition's Liberty and LEF are the ones make part-views (or make
# eco-views) wrote from its final database. make ci rewrites them from the
# placed database, and views older than the final database are refused.
# Earlier views are removed first, so that a failed run leaves none behind.
views:
	rm -rf $(VIEWS_DIR)/$(PART) $(VIEWS_DIR)/$(TOP) $(VIEWS_LOGS)
	@for file in $(VIEW_INPUTS) $(VIEW_PART_VIEWS); do \
	    if [[ ! -f $$file ]]; then echo "views: $$file is missing" >&2; exit 1; fi; \
	done
	@for file in $(VIEW_PART_VIEWS); do \
	    if [[ $$file -ot build/$(VIEW_PART_BUILD)/6_final.odb ]]; then \
	        echo "views: $$file is older than build/$(VIEW_PART_BUILD)/6_final.odb, run make part-views" >&2; exit 1; \
	    fi; \
	done
	mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/$(PART) $(VIEWS_DIR)/$(TOP)
	touch $(VIEWS_LOGS)/started
	cp $(VIEW_PART_VIEWS) $(VIEWS_DIR)/$(PART)/

	@echo "views: $(TOP) Liberty and LEF"
	for corner in $(CORNERS); do \
	    log=$(VIEWS_LOGS)/$(TOP)_views_$$corner.log; \
	    env DESIGN=$(VIEW_TOP_BUILD) CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR)/$(TOP) \
	        $(OPENROAD) flow/views/write_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h "^write_views:" $$log; \
	done

	@echo "views: GDS, netlists and parasitics"
	for pair in $(VIEW_BUILDS); do \
	    build=$${pair%%:*}; level=$${pair##*:}; \
	    cp build/$$build/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds; \
	    cp build/$$build/6_final.v $(VIEWS_DIR)/$$level/$$level.v; \
	    for corner in $(CORNERS); do \
	        cp build/$$build/6_final_$$corner.spef $(VIEWS_DIR)/$$level/$${level}_$$corner.spef; \
	    done; \
	done

	@echo "views: SDC"
	for pair in $(VIEW_BUILDS); do \
	    build=$${pair%%:*}; level=$${pair##*:}; \
	    for mode in $(VIEW_MODES); do \
	        log=$(VIEWS_LOGS)/$${level}_sdc_$$mode.log; \
	        { env DESIGN=$$build MODE=$$mode VIEWS_DIR=$(VIEWS_DIR)/$$level \
	              $(OPENROAD) flow/views/resolve_sdc.tcl && \
	          env DESIGN=$$build MODE=$$mode VIEWS_DIR=$(VIEWS_DIR)/$$level \
	              $(OPENROAD) flow/views/check_sdc.tcl; } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep -h "^resolve_sdc:\|^check_sdc:\|^worst slack" $$log; \
	    done; \
	done

# A flow stage that rewrote an input meanwhile leaves views of two runs.
	@changed=$$(find $(VIEW_INPUTS) $(VIEW_PART_VIEWS) -newer $(VIEWS_LOGS)/started); \
	if [[ -n $$changed ]]; then \
	    echo "views: rewritten while the views were written: $$changed" >&2; \
	    rm -rf $(VIEWS_DIR)/$(PART) $(VIEWS_DIR)/$(TOP); exit 1; \
	fi
	@ls -l $(VIEWS_DIR)/$(PART) $(VIEWS_DIR)/$(TOP)

# ECO 1's hand-off views, from its partition and the top assembled with it
views-eco:
	$(MAKE) views VIEWS_DIR=build/views_eco VIEW_PART_BUILD=$(ECO) VIEW_TOP_BUILD=$(TOP_ECO)

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------
pin-tables:
	@for level in $(PART) $(TOP); do \
	    if [[ ! -f build/$$level/6_final.odb ]]; then echo "pin-tables: build/$$level/6_final.odb is missing" >&2; exit 1; fi; \
	done
	env DESIGN=$(TOP) OUTPUT=doc/integration_pins.rst $(OPENROAD) flow/views/pin_table.tcl
	env DESIGN=$(PART) OUTPUT=doc/partition_pins.rst $(OPENROAD) flow/views/pin_table.tcl

# The partition's budget against its four placed contexts, from the flat
# timing logs of make check-flat CHECK_STAGE=6_final. BUDGET_RUN names the
# runs that made the databases.
BUDGET_RUN ?= unnamed
budget-table:
	python3 flow/views/budget_table.py 6_final "$(BUDGET_RUN)" doc/partition_budget.rst
