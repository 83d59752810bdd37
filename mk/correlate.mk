# Flow slack against sign-off slack

# SIGNOFF_DIR holds one folder a level, as sign-off's --out writes them
SIGNOFF_DIR ?= $(BUILD)/signoff
CORRELATE ?= $(BUILD)/correlate
CORRELATE_MODES := func mbist shift
CORRELATE_CORNERS := slow fast
CORRELATE_COUNT ?= 100
CORRELATE_WITHIN ?= 5

# The finished levels, read here and never made, so that these targets rebuild no stage
CORRELATE_ODB_gw_slice ?= $(SLICE)/final.odb
CORRELATE_SPEF_gw_slice ?= $(SLICE)/final.spef
CORRELATE_ODB_ermenek_gw ?= $(TOP)/final.odb
CORRELATE_SPEF_ermenek_gw ?= $(TOP)/final.spef
CORRELATE_VIEWS ?= $(VIEWS)

CORRELATE_LIBS_gw_slice_slow = $(LIBS)
CORRELATE_LIBS_gw_slice_fast = $(FAST_LIBS)
CORRELATE_LIBS_ermenek_gw_slow = $(LIBS) $(CORRELATE_VIEWS)/gw_slice_slow.lib
CORRELATE_LIBS_ermenek_gw_fast = $(FAST_LIBS) $(CORRELATE_VIEWS)/gw_slice_fast.lib
CORRELATE_LEFS_gw_slice = $(LEFS)
CORRELATE_LEFS_ermenek_gw = $(LEFS) $(CORRELATE_VIEWS)/gw_slice.lef

.PHONY: correlate correlate-slice correlate-top correlate-broken

correlate: correlate-slice correlate-top

# Time the level's final database once for each mode and corner, then join: $1 level
define correlate_level
	@for input in $(CORRELATE_ODB_$1) $(CORRELATE_SPEF_$1) $(SIGNOFF_DIR)/$1; do \
	  test -e $$input || { echo "FAILED correlate: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(CORRELATE)/$1
	@for mode in $(CORRELATE_MODES); do \
	  for corner in $(CORRELATE_CORNERS); do \
	    echo "Timing $1 in $$mode at the $$corner corner"; \
	    if [ $$corner = slow ]; then libs="$(CORRELATE_LIBS_$1_slow)"; else libs="$(CORRELATE_LIBS_$1_fast)"; fi; \
	    FLOW_LEFS="$(CORRELATE_LEFS_$1)" FLOW_LIBS="$$libs" FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      FLOW_INPUT=$(CORRELATE_ODB_$1) FLOW_SPEF=$(CORRELATE_SPEF_$1) FLOW_SDC=constraints/$1.$$mode.sdc \
	      FLOW_OUTPUT=$(CORRELATE)/$1/$${mode}_$$corner.tsv FLOW_SIGNOFF_TIMING_HOOK=$(FLOW_SIGNOFF_TIMING_HOOK) \
	      $(PNR_RUN) flow/correlate.tcl > $(CORRELATE)/$1/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(CORRELATE)/$1/$${mode}_$$corner.log; exit 1; }; \
	    grep "^correlate:" $(CORRELATE)/$1/$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON) scripts/correlate.py --level $1 --flow $(CORRELATE)/$1 --signoff $(SIGNOFF_DIR)/$1 \
	  --modes "$(CORRELATE_MODES)" --corners "$(CORRELATE_CORNERS)" --count $(CORRELATE_COUNT) \
	  --within $(CORRELATE_WITHIN) --out $(CORRELATE)/$1.tsv
endef

correlate-slice:
	$(call correlate_level,gw_slice)

correlate-top:
	$(call correlate_level,ermenek_gw)

# The join on a damaged copy of each input must fail, each with its own reason
correlate-broken:
	@tests/correlate/broken.sh $(PYTHON)
