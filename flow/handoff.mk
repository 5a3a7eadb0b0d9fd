HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SCRIPTS := $(CURDIR)/flow/scripts

# views of a level, as build/handoff/LEVEL/ holds them
handoff-views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .func.sdc .shift.sdc)

# sources by level
HANDOFF_BUILD.hdm_channel = $(CHANNEL_BUILD)
HANDOFF_BUILD.anantapur_hdm = $(TOP_BUILD)
HANDOFF_SPEF.hdm_channel = $(CHANNEL_BUILD)/8_eco.spef
HANDOFF_SPEF.anantapur_hdm = $(TOP_BUILD)/6_eco.spef
HANDOFF_FLOW.hdm_channel = $(CHANNEL_ORFS)
HANDOFF_FLOW.anantapur_hdm = $(TOP_ORFS)
HANDOFF_SETTINGS.hdm_channel = $(CHANNEL_FLOW)/config.mk
HANDOFF_SETTINGS.anantapur_hdm = $(TOP_FLOW)/config.mk $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW)

# content-tracked inputs, as in the levels' own stages
define handoff-stamp
$(HANDOFF_WORK)/$(1).inputs: $(filter $(CURDIR)/build/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# sessions in the level's flow environment, logged and timed under build/handoff/work/LEVEL
define handoff-session
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@start=$$(date +%s); \
	$(HANDOFF_FLOW.$(1)) WORK_HOME=$(HANDOFF_WORK)/$(1)/orfs run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/$(2).tcl \
		RUN_LOG_NAME_STEM=$(3) HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(HANDOFF_BUILD.$(1))/6_final.odb \
		HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_RENAMED=$(HANDOFF_WORK)/$(1)/renamed_nets.txt \
		HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $(4) || { rm -f $@; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/$(1)/stage_times.txt
endef

# renamed nets in the SPEF
# The tree stages name some clock buffers and their output nets alike, and a SPEF reader then takes the
# net's nodes for pins of the buffer. Such a net gets a _net suffix in the name map, as in the netlist, and
# the count goes to standard error.
HANDOFF_RENAME_SPEF = awk ' \
	FNR == 1 { pass++ }; \
	$$1 == "*NAME_MAP" { map = 1; if (pass == 2) print; next }; \
	$$1 ~ /^\*[A-Z]/ { map = 0 }; \
	pass == 1 { if (map && NF == 2) count[$$2]++; if ($$1 == "*D_NET") net[$$2] = 1; next }; \
	map && NF == 2 && count[$$2] > 1 && ($$1 in net) { print $$1, $$2 "_net"; renamed++; next }; \
	{ print }; \
	END { print renamed + 0 > "/dev/stderr" }'

# what every timed session of a level reads
handoff-timing = $(HANDOFF_BUILD.$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_WORK)/$(1)/renamed_nets.txt \
	$(HANDOFF_SCRIPTS)/handoff_load.tcl $(HANDOFF_SETTINGS.$(1))

# layout, parasitics, netlist and constraints of a level
# the netlist is written in the functional mode's session
define handoff-level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD.$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef $(HANDOFF_WORK)/$(1)/renamed_nets.txt &: $(HANDOFF_SPEF.$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	$$(HANDOFF_RENAME_SPEF) $$< $$< > $(HANDOFF)/$(1)/$(1).spef.new 2> $(HANDOFF_WORK)/$(1)/renamed_nets.txt \
		|| { rm -f $(HANDOFF)/$(1)/$(1).spef.new $(HANDOFF_WORK)/$(1)/renamed_nets.txt; exit 1; }
	mv $(HANDOFF)/$(1)/$(1).spef.new $(HANDOFF)/$(1)/$(1).spef

$(call handoff-stamp,$(1)/func,$(call handoff-timing,$(1)) $(HANDOFF_SCRIPTS)/handoff_views.tcl constraints/$(1).func.sdc)
$(call handoff-stamp,$(1)/shift,$(call handoff-timing,$(1)) $(HANDOFF_SCRIPTS)/handoff_views.tcl constraints/$(1).shift.sdc)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).func.sdc &: $(HANDOFF_WORK)/$(1)/func.inputs
	$$(call handoff-session,$(1),handoff_views,$(1)_func,HANDOFF_MODE=func HANDOFF_SDC=$(CURDIR)/constraints/$(1).func.sdc)

$(HANDOFF)/$(1)/$(1).shift.sdc: $(HANDOFF_WORK)/$(1)/shift.inputs
	$$(call handoff-session,$(1),handoff_views,$(1)_shift,HANDOFF_MODE=shift HANDOFF_SDC=$(CURDIR)/constraints/$(1).shift.sdc)

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff-views,$(1))
endef

$(eval $(call handoff-level,hdm_channel))
$(eval $(call handoff-level,anantapur_hdm))

# partition abstract
# the partition's own LEF and Liberty views are handed off as its abstract stage writes them
HANDOFF_CHANNEL_ABSTRACT = $(addprefix $(HANDOFF)/hdm_channel/hdm_channel,.lef _slow.lib _typ.lib _fast.lib)
$(HANDOFF_CHANNEL_ABSTRACT): $(HANDOFF)/hdm_channel/%: $(CHANNEL_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# top abstract
# Each corner's Liberty view is written in a session of its own for each mode, and the LEF with the slow
# functional one. The functional view takes the shift view's scan_clk pin and arcs, as the partition's does.
HANDOFF_TOP_ABSTRACT = $(addprefix $(HANDOFF)/anantapur_hdm/anantapur_hdm,.lef _slow.lib _typ.lib _fast.lib)
handoff-top-view = $(call handoff-session,anantapur_hdm,handoff_abstract,anantapur_hdm_abstract_$(1)_$(2),\
	HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$(CURDIR)/constraints/anantapur_hdm.$(2).sdc)
$(eval $(call handoff-stamp,anantapur_hdm/abstract,$(call handoff-timing,anantapur_hdm) \
	$(HANDOFF_SCRIPTS)/handoff_abstract.tcl $(HANDOFF_SCRIPTS)/merge_views.py constraints/anantapur_hdm.func.sdc \
	constraints/anantapur_hdm.shift.sdc))
$(HANDOFF_TOP_ABSTRACT) &: $(HANDOFF_WORK)/anantapur_hdm/abstract.inputs
	$(call handoff-top-view,slow,func)
	$(call handoff-top-view,slow,shift)
	$(call handoff-top-view,typ,func)
	$(call handoff-top-view,typ,shift)
	$(call handoff-top-view,fast,func)
	$(call handoff-top-view,fast,shift)
	for view in slow typ fast; do \
		python3 $(HANDOFF_SCRIPTS)/merge_views.py $(HANDOFF_WORK)/anantapur_hdm/anantapur_hdm_$${view}_func.lib \
			$(HANDOFF_WORK)/anantapur_hdm/anantapur_hdm_$${view}_shift.lib \
			$(HANDOFF)/anantapur_hdm/anantapur_hdm_$$view.lib || exit 1; \
	done

# both levels
# A clean checkout has no routed partition when make reads its files, so CHANNEL_ABSTRACT falls back to
# placed there. make handoff then starts make again with the routed abstract, because the top must be built
# against the partition views that are handed off.
.PHONY: handoff
ifeq ($(CHANNEL_ABSTRACT),routed)
handoff: handoff-hdm_channel handoff-anantapur_hdm
else
handoff:
	$(MAKE) --no-print-directory CHANNEL_ABSTRACT=routed handoff
ifneq ($(filter handoff-%,$(MAKECMDGOALS)),)
$(error the hand-off takes the routed partition views, which make handoff selects by itself)
endif
endif
