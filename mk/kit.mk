# Kit files and the content stamp shared by every level.
#
# A stage depends on a stamp that holds the content hashes of its inputs.
# The stamp is rewritten only when a hash changes, so a stage is redone when
# its inputs' content changes, not when their dates do.

# kit
# The OpenROAD flow's platform files, where the machine keeps them unless
# FLOW_HOME says otherwise
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_PLATFORM)/lib/NLDM
KIT_LEF_DIR := $(KIT_PLATFORM)/lef
KIT_VTS := R L SL
KIT_SS_LIBS := $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# typical and fast corners, for hold repair and the views
kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
KIT_TT_LIBS := $(call kit_libs,TT)
KIT_FF_LIBS := $(call kit_libs,FF)

KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC := $(KIT_PLATFORM)/setRC.tcl
KIT_TRACKS := $(KIT_PLATFORM)/openRoad/make_tracks.tcl
KIT_RCX := $(KIT_PLATFORM)/rcx_patterns.rules
KIT_GDS := $(foreach vt,$(KIT_VTS),$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(KIT_PLATFORM)/KLayout/asap7.lyt

# Weak cells as the platform bars them, the scan flops (swapped in after
# the floorplan) and the Q flops, which have no scan twin.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
KIT_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

