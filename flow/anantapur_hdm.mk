TOP_BUILD := $(CURDIR)/build/anantapur_hdm
TOP_FLOW := $(CURDIR)/flow/anantapur_hdm
TOP_THREADS ?= 8
TOP_CPUS ?= 0-$(shell expr $(TOP_THREADS) - 1)

# The platform overwrites DONT_USE_CELLS from a design's config, so the list is given on the command line.
# DFFHQx4 has no scan twin, so the flops are mapped to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_CHANNEL_DIR ?= $(CURDIR)/build/hdm_channel
# the routed partition's layout, merged into the top's GDS once it exists
TOP_CHANNEL_GDS ?= $(CURDIR)/build/hdm_channel/6_final.gds

# The flow's synthesis rule names two results, so a parallel make runs it twice at once; the flow's make
# runs serially and its tools take the threads.
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD_DIR=$(TOP_BUILD) \
	CHANNEL_DIR=$(TOP_CHANNEL_DIR) TOP_CHANNEL_GDS=$(TOP_CHANNEL_GDS) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_ARGS)
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/anantapur_hdm/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/anantapur_hdm/base

TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_ABSTRACT = $(TOP_CHANNEL_DIR)/hdm_channel.lef $(TOP_CHANNEL_DIR)/hdm_channel_slow.lib \
	$(TOP_CHANNEL_DIR)/hdm_channel_fast.lib
TOP_SETTINGS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/libraries.tcl

# content-tracked inputs
# Each stamp holds the checksums of a stage's inputs, the previous stage's result among them, and is
# rewritten only when one of them changes, so a touched but unchanged file starts nothing.
define top-stamp
$(TOP_BUILD)/$(1).inputs: $(filter $(TOP_BUILD)/%,$(2)) FORCE
	@mkdir -p $(TOP_BUILD)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top-stamp,synth,$(TOP_RTL) $(TOP_ABSTRACT) $(TOP_FLOW)/config.mk,dont_use $(TOP_DONT_USE)))
$(eval $(call top-stamp,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_ABSTRACT) $(TOP_SETTINGS) $(TOP_FLOW)/floorplan.tcl))
$(eval $(call top-stamp,pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_SETTINGS) $(TOP_FLOW)/pdn.tcl))
$(eval $(call top-stamp,scan,$(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl flow/scripts/scan.tcl))
$(eval $(call top-stamp,place,$(TOP_BUILD)/3_scan.odb $(TOP_ABSTRACT) $(TOP_SETTINGS) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/procs.tcl flow/scripts/scan.tcl \
	constraints/anantapur_hdm.func.sdc))
$(eval $(call top-stamp,legalize,$(TOP_BUILD)/4_place_global.odb $(TOP_ABSTRACT) $(TOP_SETTINGS) $(TOP_FLOW)/legalize.tcl \
	$(TOP_FLOW)/procs.tcl $(TOP_FLOW)/legalization.tcl constraints/anantapur_hdm.func.sdc))
$(eval $(call top-stamp,picture,$(TOP_BUILD)/4_place.odb $(TOP_SETTINGS) $(TOP_FLOW)/picture.tcl))
$(eval $(call top-stamp,ir-early,$(TOP_BUILD)/4_place.odb $(TOP_SETTINGS) $(TOP_FLOW)/ir_early.tcl))

# own stages, run in the flow's environment, each timed into stage_times.txt
define top-stage
	@start=$$(date +%s); \
	$(4) $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) || { rm -f $@; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/stage_times.txt
endef

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-legalize top-ir-early FORCE
FORCE:

top-synth: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	@start=$$(date +%s); \
	$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth || exit 1; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/stage_times.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top-stage,floorplan,2_floorplan)

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top-stage,pdn,3_pdn)

# scan flops are swapped in after the power grid and stitched by placement
top-scan: $(TOP_BUILD)/3_scan.odb
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/scan.inputs
	$(call top-stage,scan,3_scan)

# global placement, scan stitching and repair, then legalization as a stage of its own
top-place: $(TOP_BUILD)/4_place.png
$(TOP_BUILD)/4_place_global.odb: $(TOP_BUILD)/place.inputs
	$(call top-stage,place,4_place)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/legalize.inputs
	$(call top-stage,legalize,4_legalize)

# pictures and heat maps need the GUI, which draws offscreen here. The GUI once hung for hours at the top, so
# the stage has a time limit, which ends the whole process group.
$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/picture.inputs
	$(call top-stage,picture,4_place_picture,OR_ARGS=-gui QT_QPA_PLATFORM=offscreen,timeout 1800)

top-legalize: $(TOP_BUILD)/4_place.odb

top-ir-early: $(TOP_BUILD)/5_ir_early.rpt
$(TOP_BUILD)/5_ir_early.rpt: $(TOP_BUILD)/ir-early.inputs
	$(call top-stage,ir_early,5_ir_early)

# clock tree, routing and the final layout
TOP_TYPICAL_VIEW = $(TOP_CHANNEL_DIR)/hdm_channel_typ.lib
# the partition's mean ch_clk register arrival at the slow and fast corners (controller_budgets.tcl)
TOP_CLOCK_ARRIVALS = $(addprefix $(TOP_CHANNEL_DIR)/hdm_channel_ch_clk_,slow.txt fast.txt)
$(eval $(call top-stamp,cts,$(TOP_BUILD)/4_place.odb $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) $(TOP_SETTINGS) \
	$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) $(TOP_FLOW)/legalization.tcl flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc))
$(eval $(call top-stamp,scan_clock,$(TOP_BUILD)/5_cts_tree.odb $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) $(TOP_SETTINGS) \
	$(TOP_FLOW)/scan_clock.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/legalization.tcl flow/scripts/reports.tcl constraints/anantapur_hdm.shift.sdc))
$(eval $(call top-stamp,repair,$(TOP_BUILD)/5_cts.odb $(TOP_ABSTRACT) $(TOP_SETTINGS) \
	$(TOP_FLOW)/repair.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) $(TOP_FLOW)/legalization.tcl flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc))
# Overflow up to TOP_GRT_OVERFLOW_LIMIT goes on to detailed routing (see grt.tcl); T5's probes left 239.
TOP_GRT_OVERFLOW_LIMIT ?= 500
$(eval $(call top-stamp,grt,$(TOP_BUILD)/5_repair.odb $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) $(TOP_SETTINGS) \
	$(TOP_FLOW)/grt.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) $(TOP_FLOW)/legalization.tcl flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc,overflow_limit $(TOP_GRT_OVERFLOW_LIMIT)))
# The route stage's own pass count: at 12 threads the passes after the eighth take 7 to 9 minutes each and
# gained about 12% each on T14 (runs/t14_top_route.rst), so the ECO stage's router goes on from there.
TOP_ROUTE_PASSES ?= 8
$(eval $(call top-stamp,route,$(TOP_BUILD)/6_grt.odb $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) $(TOP_SETTINGS) \
	$(TOP_FLOW)/route.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc,passes $(TOP_ROUTE_PASSES)))
# The ECO's router starts from a routed database, with only the changed nets and any violations that the route
# stage left, so it gets fewer passes.
TOP_ECO_PASSES ?= 12
# The ECO's router can stop on a pin without an access point (DRT-1231); the stage then lists the pin and
# starts again, up to TOP_ECO_ATTEMPTS times (eco_route.tcl).
TOP_ECO_ATTEMPTS ?= 6
$(eval $(call top-stamp,eco,$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) \
	$(TOP_SETTINGS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_session.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) $(TOP_FLOW)/legalization.tcl flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc))
$(eval $(call top-stamp,eco_route,$(TOP_BUILD)/6_eco_placed.odb $(TOP_ABSTRACT) $(TOP_TYPICAL_VIEW) \
	$(TOP_SETTINGS) $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_session.tcl $(TOP_FLOW)/procs.tcl $(TOP_FLOW)/controller_budgets.tcl $(TOP_CLOCK_ARRIVALS) flow/scripts/reports.tcl constraints/anantapur_hdm.func.sdc,passes $(TOP_ECO_PASSES) attempts $(TOP_ECO_ATTEMPTS)))
# TOP_FINAL_FROM=route takes the routed database to fill and the GDS without the ECO's hold repair
TOP_FINAL_FROM ?= eco
$(eval $(call top-stamp,final,$(TOP_BUILD)/6_$(TOP_FINAL_FROM).odb $(wildcard $(TOP_CHANNEL_GDS)) $(TOP_ABSTRACT) \
	$(TOP_SETTINGS) $(TOP_FLOW)/final.tcl,from $(TOP_FINAL_FROM)))

.PHONY: top-cts top-repair top-grt top-route top-eco top-final top-picture

# the functional tree, then a shift-mode session that checks the partitions' clock pins and repairs shift hold
top-cts: $(TOP_BUILD)/5_cts.odb
$(TOP_BUILD)/5_cts_tree.odb: $(TOP_BUILD)/cts.inputs
	$(call top-stage,cts,5_cts)
$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/scan_clock.inputs
	$(call top-stage,scan_clock,5_cts_scan_clock)

top-repair: $(TOP_BUILD)/5_repair.odb
$(TOP_BUILD)/5_repair.odb: $(TOP_BUILD)/repair.inputs
	$(call top-stage,repair,5_repair)

# global routing and electrical repair; an overflow over GRT_OVERFLOW_LIMIT stops the stage,
# with its congestion report and overflow by area, before detailed routing starts
top-grt: $(TOP_BUILD)/6_grt.odb
$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/grt.inputs
	$(call top-stage,grt,6_grt,GRT_OVERFLOW_LIMIT=$(TOP_GRT_OVERFLOW_LIMIT))

top-route: $(TOP_BUILD)/6_route.odb
$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef &: $(TOP_BUILD)/route.inputs
	$(call top-stage,route,6_route,TOP_ROUTE_PASSES=$(TOP_ROUTE_PASSES))

# hold repair on the routed database, with its nets routed again
top-eco: $(TOP_BUILD)/6_eco.odb
$(TOP_BUILD)/6_eco_placed.odb: $(TOP_BUILD)/eco.inputs
	@rm -f $(TOP_BUILD)/6_eco_pins.txt
	$(call top-stage,eco,6_eco)
# Each attempt's log is kept as 6_eco_route_N.log. The pins that stopped the router are listed in
# 6_eco_pins.txt, which belongs to the placed database and is emptied when the ECO places again; a stop
# for any other reason fails the stage.
TOP_ECO_LOGS = $(TOP_BUILD)/orfs/logs/asap7/anantapur_hdm/base
$(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.spef &: $(TOP_BUILD)/eco_route.inputs
	@rm -f $(TOP_ECO_LOGS)/6_eco_route_*.log
	@start=$$(date +%s); \
	for attempt in $$(seq $(TOP_ECO_ATTEMPTS)); do \
		if $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt \
			TOP_ROUTE_PASSES=$(TOP_ECO_PASSES) TOP_ECO_PINS=$(TOP_BUILD)/6_eco_pins.txt; then \
			echo "6_eco_route $$(( $$(date +%s) - start )) s, attempt $$attempt" >> $(TOP_BUILD)/stage_times.txt; \
			exit 0; \
		fi; \
		pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
			$(TOP_ECO_LOGS)/6_eco_route_$$attempt.log); \
		if [ -z "$$pin" ] || grep -qxF "$$pin" $(TOP_BUILD)/6_eco_pins.txt 2>/dev/null; then \
			echo "eco route: attempt $$attempt stopped, and not on a new pin without an access point"; \
			rm -f $(TOP_BUILD)/6_eco.odb; exit 1; \
		fi; \
		echo "eco route: attempt $$attempt stopped on $$pin, which is listed for the next"; \
		echo "$$pin" >> $(TOP_BUILD)/6_eco_pins.txt; \
	done; \
	echo "eco route: $(TOP_ECO_ATTEMPTS) attempts stopped on pins without access points"; \
	rm -f $(TOP_BUILD)/6_eco.odb; exit 1

top-final: $(TOP_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds &: $(TOP_BUILD)/final.inputs
	$(call top-stage,final,6_final,TOP_FINAL_FROM=$(TOP_FINAL_FROM))

# layout pictures and global-route usage map
# Both are drawn in batch by a short script, with a time limit: the cells and macros of any stage's database
# (make build/anantapur_hdm/5_cts.png), and the global router's overflow tiles, which the route stage
# leaves when it stops.
TOP_PICTURE = timeout 900 taskset -c $(TOP_CPUS) $(PYTHON_EXE) $(TOP_FLOW)/picture.py
top-picture: $(TOP_BUILD)/6_final.png
.PRECIOUS: $(TOP_BUILD)/%_cells.csv
$(TOP_BUILD)/%_cells.csv: $(TOP_BUILD)/%.odb $(TOP_FLOW)/picture_cells.tcl
	$(call top-stage,picture_cells,$*_cells,TOP_PICTURE_STAGE=$*,timeout 900)
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%_cells.csv $(TOP_FLOW)/picture.py
	$(TOP_PICTURE) cells $< $@ || { rm -f $@; exit 1; }
$(TOP_BUILD)/6_grt_overflow.png: $(TOP_BUILD)/reports/6_grt_overflow.csv $(TOP_FLOW)/picture.py
	$(TOP_PICTURE) heat-map $< $(TOP_BUILD)/reports/6_grt_overflow.macros.csv $@ || { rm -f $@; exit 1; }
