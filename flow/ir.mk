# routed static drop of each level, outside ci, reported in build/own_checks/LEVEL/ir_routed.rpt
# The rules read the routed databases as they stand and never rebuild them, so a missing database fails the
# check. The top's partitions draw the power of the partition's own report, which must be made first.
IR_CPUS ?= 12-13
IR_THREADS ?= 2
IR_TIMEOUT ?= 7200
IR_OUT = $(CURDIR)/build/own_checks

define ir-routed
	@rm -f $(IR_OUT)/$(1)/ir_routed.rpt
	@mkdir -p $(IR_OUT)/$(1)/ir_routed
	@IR_ODB=$(2) IR_SPEF=$(3) IR_REPORT=$(IR_OUT)/$(1)/ir_routed.rpt IR_WORK=$(IR_OUT)/$(1)/ir_routed $(4) \
	timeout $(IR_TIMEOUT) taskset -c $(IR_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(IR_OUT)/$(1)/ir_routed NUM_CORES=$(IR_THREADS) \
		run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_routed.tcl RUN_LOG_NAME_STEM=ir_routed \
		> $(IR_OUT)/$(1)/ir_routed/make.log 2>&1; \
	status=$$?; \
	if ! grep -qs "^IR-ROUTED $(1) " $(IR_OUT)/$(1)/ir_routed.rpt; then \
		echo "IR-ROUTED $(1) FAIL, session exit $$status$$([[ $$status -eq 124 ]] && echo ', time-out')" \
			>> $(IR_OUT)/$(1)/ir_routed.rpt; \
	fi; \
	cat $(IR_OUT)/$(1)/ir_routed.rpt; \
	[[ $$status -eq 0 ]] && grep -qx "IR-ROUTED $(1) PASS" $(IR_OUT)/$(1)/ir_routed.rpt || \
		{ echo "see $(IR_OUT)/$(1)/ir_routed/logs"; exit 1; }
endef

.PHONY: ir-routed-hdm_channel ir-routed-anantapur_hdm

ir-routed-hdm_channel:
	$(call ir-routed,hdm_channel,$(CHANNEL_BUILD)/6_final.odb,$(CHANNEL_BUILD)/8_eco.spef)

IR_TOP_INPUTS = IR_SOURCES=$(CURDIR)/signoff/anantapur_hdm.toml IR_PARTITION_REPORT=$(IR_OUT)/hdm_channel/ir_routed.rpt \
	CHANNEL_DIR=$(TOP_CHANNEL_DIR)
ir-routed-anantapur_hdm:
	$(call ir-routed,anantapur_hdm,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/6_$(TOP_FINAL_FROM).spef,$(IR_TOP_INPUTS))
