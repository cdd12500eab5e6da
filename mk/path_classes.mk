# Worst path of each class of the top at every stage of its layout: clock
# domains, AXI, AHB, crossings, tile north pins, operand pins and resets,
# setup at the slow corner and hold at the fast one, in both modes on the
# ECO database. Each stage is read as it stands.

CLASS_BUILD := $(BUILD)/path_classes
CLASS_STAGES := 4_place 5_cts 6_route 7_eco
CLASS_RUNS := $(foreach stage,$(CLASS_STAGES),$(foreach check,setup hold,$(stage)_$(check)_func)) \
  $(foreach check,setup hold,7_eco_$(check)_shift)

class_stage = $(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*))
class_check = $(word 3,$(subst _, ,$*))
class_mode = $(word 4,$(subst _, ,$*))
class_spef = $(if $(filter 6_route,$(class_stage)),$(TOP_BUILD)/final.spef,$(if $(filter 7_eco,$(class_stage)),$(TOP_BUILD)/7_eco.spef))

$(CLASS_BUILD)/%.rpt: scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	@FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(if $(filter hold,$(class_check)),$(TOP_FAST_LIBS),$(TOP_LIBS))" \
	  FLOW_DB=$(TOP_BUILD)/$(class_stage).odb FLOW_SDC=constraints/titania_smem/$(class_mode).sdc \
	  FLOW_RC=$(KIT_RC) FLOW_SPEF="$(class_spef)" FLOW_PROPAGATED=$(if $(filter 4_place,$(class_stage)),0,1) \
	  FLOW_CHECK=$(class_check) FLOW_REPORT=$@.new \
	  $(call place_route,scripts/path_classes.tcl,$(basename $@).log) > /dev/null 2>&1 \
	  || { grep -hE '^Error' $(basename $@).log; exit 1; }
	@mv $@.new $@
	@echo "== $*"; cat $@

.PHONY: top-path-classes
top-path-classes: $(foreach run,$(CLASS_RUNS),$(CLASS_BUILD)/$(run).rpt)
