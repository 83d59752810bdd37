# Hold buffers by class, and the input port paths' hold against what their buffers give

CLASSES ?= $(BUILD)/classes

# The recovery stage's input and the final database of each level, read here and
# never made, so that these targets rebuild no stage
CLASSES_BEFORE_gw_slice ?= $(SLICE)/eco.odb
CLASSES_BEFORE_ermenek_gw ?= $(TOP)/shift_repaired.odb
CLASSES_AFTER_gw_slice ?= $(SLICE)/final.odb
CLASSES_AFTER_ermenek_gw ?= $(TOP)/final.odb
INPUT_HOLD_MODES := func shift

.PHONY: hold-classes input-hold

# Count each level's hold buffers (the repairs' hold* and the timing ECO's eco_hold*)
# by where they sit, before and after the recovery: $1 level
define hold_classes_level
	@for stage in BEFORE AFTER; do \
	  case $$stage in BEFORE) db=$(CLASSES_BEFORE_$1);; AFTER) db=$(CLASSES_AFTER_$1);; esac; \
	  test -e $$db || { echo "FAILED hold classes: $$db is missing"; exit 1; }; \
	  name=$$(echo $$stage | tr A-Z a-z); \
	  FLOW_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" LIBS="$(LIBS)" FLOW_SLICE_LIB=$(VIEWS)/gw_slice_slow.lib PNR_RUN="$(PNR_RUN)" \
	    scripts/ports/hold_classes.sh $$db $(CLASSES)/$1.$$name > $(CLASSES)/$1.$$name.txt \
	    || { cat $(CLASSES)/$1.$$name.txt; exit 1; }; \
	  grep -q "hold buffers by where they sit" $(CLASSES)/$1.$$name.txt \
	    || { echo "FAILED hold classes: no class table in $(CLASSES)/$1.$$name.txt"; exit 1; }; \
	  echo "$1, $$name the recovery ($$db):"; sed -n '/hold buffers by where they sit/,$$p' $(CLASSES)/$1.$$name.txt; \
	done
endef

hold-classes:
	@mkdir -p $(CLASSES)
	$(call hold_classes_level,gw_slice)
	$(call hold_classes_level,ermenek_gw)

# Hold at FF on the top's input port paths of the final database, func and shift
input-hold:
	@mkdir -p $(CLASSES)
	@for input in $(TOP)/final.odb $(TOP)/final.spef $(VIEWS)/gw_slice.lef $(VIEWS)/gw_slice_fast.lib; do \
	  test -e $$input || { echo "FAILED input hold: $$input is missing"; exit 1; }; \
	done
	@for mode in $(INPUT_HOLD_MODES); do \
	  FLOW_LEFS="$(LEFS) $(VIEWS)/gw_slice.lef" FLOW_LIBS="$(FAST_LIBS) $(VIEWS)/gw_slice_fast.lib" \
	    INPUT_DB=$(TOP)/final.odb INPUT_SPEF=$(TOP)/final.spef INPUT_SDC=constraints/ermenek_gw.$$mode.sdc \
	    INPUT_OUT=$(CLASSES)/input_hold.$$mode.txt $(PNR_RUN) scripts/ports/input_hold.tcl \
	    > $(CLASSES)/input_hold.$$mode.log 2>&1 || { tail -20 $(CLASSES)/input_hold.$$mode.log; exit 1; }; \
	  grep "^input hold:" $(CLASSES)/input_hold.$$mode.log; \
	done
	$(PYTHON) scripts/ports/input_hold.py $(foreach mode,$(INPUT_HOLD_MODES),$(CLASSES)/input_hold.$(mode).txt)
