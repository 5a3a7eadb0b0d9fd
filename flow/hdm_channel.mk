CHANNEL_BUILD := $(CURDIR)/build/hdm_channel
CHANNEL_FLOW := $(CURDIR)/flow/hdm_channel
CHANNEL_SCRIPTS := $(CURDIR)/flow/scripts
CHANNEL_THREADS ?= 8
CHANNEL_CPUS ?= 0-7

# the platform overwrites DONT_USE_CELLS from a design's config, so the list is given on the command line.
# DFFHQx4 has no scan twin, so the flops are mapped to DFFHQN.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's synthesis rule names two results, so a parallel make runs it twice at once; the flow's make
# runs serially and its tools take the threads.
CHANNEL_ORFS = taskset -c $(CHANNEL_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CHANNEL_FLOW)/config.mk WORK_HOME=$(CHANNEL_BUILD)/orfs CHANNEL_BUILD_DIR=$(CHANNEL_BUILD) \
	NUM_CORES=$(CHANNEL_THREADS) DONT_USE_CELLS="$(CHANNEL_DONT_USE)"
CHANNEL_ORFS_OUT = $(CHANNEL_BUILD)/orfs/%/asap7/hdm_channel/base

CHANNEL_RTL = $(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv))
CHANNEL_SETTINGS = $(CHANNEL_FLOW)/config.mk constraints/hdm_channel.func.sdc

# content-tracked inputs
# each stamp holds the checksums of a stage's inputs and is rewritten only when one of them changes, so
# a touched but unchanged file starts nothing.
define channel-stamp
$(CHANNEL_BUILD)/$(1).inputs: $(filter $(CHANNEL_BUILD)/%,$(2)) FORCE
	@mkdir -p $(CHANNEL_BUILD)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call channel-stamp,synth,$(CHANNEL_RTL) $(CHANNEL_SETTINGS),dont_use $(CHANNEL_DONT_USE)))
$(eval $(call channel-stamp,floorplan,$(CHANNEL_BUILD)/1_synth.v $(CHANNEL_FLOW)/floorplan.tcl $(CHANNEL_SETTINGS)))
$(eval $(call channel-stamp,pdn,$(CHANNEL_BUILD)/2_floorplan.odb $(CHANNEL_FLOW)/pdn.tcl))
$(eval $(call channel-stamp,scan,$(CHANNEL_BUILD)/3_pdn.odb $(CHANNEL_FLOW)/scan.tcl $(CHANNEL_SCRIPTS)/scan.tcl))
$(eval $(call channel-stamp,place,$(CHANNEL_BUILD)/4_scan.odb $(CHANNEL_FLOW)/place.tcl $(CHANNEL_FLOW)/picture.tcl \
	$(CHANNEL_SCRIPTS)/scan.tcl $(CHANNEL_SCRIPTS)/reports.tcl $(CHANNEL_SETTINGS)))

# abstract source
# CHANNEL_ABSTRACT=placed or routed picks the database behind the LEF and Liberty views. The routed one is
# the default once a final database exists, which the route stage writes only without violations.
CHANNEL_ABSTRACT ?= $(if $(wildcard $(CHANNEL_BUILD)/6_final.odb),routed,placed)
CHANNEL_ABSTRACT_DB = $(addprefix $(CHANNEL_BUILD)/,$(if $(filter routed,$(CHANNEL_ABSTRACT)),6_final.odb 8_eco.spef,6_dpl.odb))
$(eval $(call channel-stamp,abstract,$(CHANNEL_ABSTRACT_DB) $(CHANNEL_FLOW)/abstract.tcl $(CHANNEL_SCRIPTS)/merge_views.py \
	$(CHANNEL_SETTINGS) constraints/hdm_channel.shift.sdc,abstract $(CHANNEL_ABSTRACT)))

# own stages, run in the flow's environment, each timed into stage_times.txt
define channel-stage
	@start=$$(date +%s); \
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) || { rm -f $@; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(CHANNEL_BUILD)/stage_times.txt
endef

.PHONY: channel-synth channel-floorplan channel-pdn channel-scan channel-place channel-abstract channel-check-floorplan FORCE
FORCE:

channel-synth: $(CHANNEL_BUILD)/1_synth.v
$(CHANNEL_BUILD)/1_synth.v: $(CHANNEL_BUILD)/synth.inputs
	@start=$$(date +%s); \
	$(CHANNEL_ORFS) clean_synth && $(CHANNEL_ORFS) synth || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(CHANNEL_BUILD)/stage_times.txt
	cp $(subst %,results,$(CHANNEL_ORFS_OUT))/1_2_yosys.v $@
	cp $(subst %,reports,$(CHANNEL_ORFS_OUT))/synth_stat.txt $(CHANNEL_BUILD)/1_synth_stat.txt

channel-floorplan: $(CHANNEL_BUILD)/2_floorplan.odb
$(CHANNEL_BUILD)/2_floorplan.odb: $(CHANNEL_BUILD)/floorplan.inputs
	$(call channel-stage,floorplan,2_floorplan)

channel-pdn: $(CHANNEL_BUILD)/3_pdn.odb
$(CHANNEL_BUILD)/3_pdn.odb: $(CHANNEL_BUILD)/pdn.inputs
	$(call channel-stage,pdn,3_pdn)

channel-scan: $(CHANNEL_BUILD)/4_scan.odb
$(CHANNEL_BUILD)/4_scan.odb: $(CHANNEL_BUILD)/scan.inputs
	$(call channel-stage,scan,4_scan)

# global placement writes 5_gpl.odb on the way
channel-place: $(CHANNEL_BUILD)/6_dpl.png
$(CHANNEL_BUILD)/6_dpl.odb: $(CHANNEL_BUILD)/place.inputs
	$(call channel-stage,place,6_dpl)
$(CHANNEL_BUILD)/6_dpl.png: $(CHANNEL_BUILD)/6_dpl.odb
	@mkdir -p $(CHANNEL_BUILD)/logs
	CHANNEL_BUILD_DIR=$(CHANNEL_BUILD) QT_QPA_PLATFORM=offscreen taskset -c $(CHANNEL_CPUS) \
		openroad -no_init -no_splash -gui -threads $(CHANNEL_THREADS) $(CHANNEL_FLOW)/picture.tcl \
		> $(CHANNEL_BUILD)/logs/picture.log 2>&1 || { cat $(CHANNEL_BUILD)/logs/picture.log; exit 1; }

channel-view = $(call channel-stage,abstract,7_abstract_$(1)_$(2),CHANNEL_VIEW=$(1) CHANNEL_VIEW_MODE=$(2) \
	CHANNEL_ABSTRACT=$(CHANNEL_ABSTRACT))

# Each corner's view is written in a session of its own, because with several corners loaded every
# view gets the slow clock-to-output. A view holds the functional mode's arcs and, for the scan_clk pin,
# the shift mode's, since a block takes one view a corner in both of the top's modes.
CHANNEL_VIEWS = $(addprefix $(CHANNEL_BUILD)/hdm_channel_,slow.lib typ.lib fast.lib)
channel-abstract: $(CHANNEL_BUILD)/hdm_channel.lef $(CHANNEL_VIEWS)
$(CHANNEL_BUILD)/hdm_channel.lef $(CHANNEL_VIEWS) &: $(CHANNEL_BUILD)/abstract.inputs
	$(call channel-view,slow,func)
	$(call channel-view,slow,shift)
	$(call channel-view,typ,func)
	$(call channel-view,typ,shift)
	$(call channel-view,fast,func)
	$(call channel-view,fast,shift)
	for view in slow typ fast; do \
		python3 $(CHANNEL_SCRIPTS)/merge_views.py $(CHANNEL_BUILD)/hdm_channel_$${view}_func.lib \
			$(CHANNEL_BUILD)/hdm_channel_$${view}_shift.lib $(CHANNEL_BUILD)/hdm_channel_$$view.lib || exit 1; \
	done

# mean ch_clk register arrival of the routed block at the slow and fast corners, each in a session of its
# own, which the top adds to the controller ports' budgets (flow/anantapur_hdm/controller_budgets.tcl)
CHANNEL_CLOCK_ARRIVALS = $(addprefix $(CHANNEL_BUILD)/hdm_channel_ch_clk_,slow.txt fast.txt)
$(eval $(call channel-stamp,clock-arrival,$(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/8_eco.spef \
	$(CHANNEL_FLOW)/clock_arrival.tcl $(CHANNEL_SETTINGS)))
.PHONY: channel-clock-arrival
channel-clock-arrival: $(CHANNEL_CLOCK_ARRIVALS)
$(CHANNEL_CLOCK_ARRIVALS) &: $(CHANNEL_BUILD)/clock-arrival.inputs
	$(call channel-stage,clock_arrival,7_clock_arrival_slow,CHANNEL_VIEW=slow)
	$(call channel-stage,clock_arrival,7_clock_arrival_fast,CHANNEL_VIEW=fast)

channel-check-floorplan: $(CHANNEL_BUILD)/6_dpl.odb
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(CHANNEL_BUILD)/6_dpl.odb

# clock tree, routing and the final layout
$(eval $(call channel-stamp,cts,$(CHANNEL_BUILD)/6_dpl.odb $(CHANNEL_FLOW)/cts.tcl $(CHANNEL_SCRIPTS)/reports.tcl $(CHANNEL_SETTINGS)))
$(eval $(call channel-stamp,route,$(CHANNEL_BUILD)/7_cts.odb $(CHANNEL_FLOW)/route.tcl $(CHANNEL_SCRIPTS)/reports.tcl $(CHANNEL_SETTINGS)))
$(eval $(call channel-stamp,eco,$(CHANNEL_BUILD)/8_route.odb $(CHANNEL_BUILD)/8_route.spef $(CHANNEL_FLOW)/eco.tcl \
	$(CHANNEL_SCRIPTS)/reports.tcl $(CHANNEL_SETTINGS) constraints/hdm_channel.shift.sdc))
$(eval $(call channel-stamp,final,$(CHANNEL_BUILD)/8_eco.odb $(CHANNEL_FLOW)/final.tcl $(CHANNEL_FLOW)/config.mk))

.PHONY: channel-cts channel-route channel-eco channel-final channel-final-picture

channel-cts: $(CHANNEL_BUILD)/7_cts.odb
$(CHANNEL_BUILD)/7_cts.odb: $(CHANNEL_BUILD)/cts.inputs
	$(call channel-stage,cts,7_cts)

# global routing stops the stage on overflow, before detailed routing starts
channel-route: $(CHANNEL_BUILD)/8_route.odb
$(CHANNEL_BUILD)/8_route.odb $(CHANNEL_BUILD)/8_route.spef &: $(CHANNEL_BUILD)/route.inputs
	$(call channel-stage,route,8_route)

# hold of both modes, repaired on the routed block in one session, then routed incrementally and
# extracted
channel-eco: $(CHANNEL_BUILD)/8_eco.odb
$(CHANNEL_BUILD)/8_eco.odb $(CHANNEL_BUILD)/8_eco.spef &: $(CHANNEL_BUILD)/eco.inputs
	$(call channel-stage,eco,8_eco)

channel-final: $(CHANNEL_BUILD)/6_final.gds
$(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/6_final.gds &: $(CHANNEL_BUILD)/final.inputs
	$(call channel-stage,final,6_final)

# the GUI once hung for hours at the top level, so the picture has a time limit
channel-final-picture: $(CHANNEL_BUILD)/6_final.png
$(CHANNEL_BUILD)/6_final.png: $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_FLOW)/final_picture.tcl
	@mkdir -p $(CHANNEL_BUILD)/logs
	CHANNEL_BUILD_DIR=$(CHANNEL_BUILD) QT_QPA_PLATFORM=offscreen timeout 600 taskset -c $(CHANNEL_CPUS) \
		openroad -no_init -no_splash -gui -threads $(CHANNEL_THREADS) $(CHANNEL_FLOW)/final_picture.tcl \
		> $(CHANNEL_BUILD)/logs/final_picture.log 2>&1 || { cat $(CHANNEL_BUILD)/logs/final_picture.log; rm -f $@; exit 1; }
