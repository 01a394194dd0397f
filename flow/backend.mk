# Iliamna-PC clock tree, routing and finishing

# Settings
# flow.mk comes first and gives the stage folder, the views and the constraints.
BACKEND_DESIGN ?= $(DESIGN)
BACKEND_THREADS ?= 8
BACKEND_CPUS ?=
KLAYOUT ?= klayout
PLACED_ODB ?= $(STAGE_DIR)/6_placed.odb
CLOCK_LATENCY_LIMIT ?= 2.7
CLOCK_SKEW_LIMIT ?= 0.6
MODE_SDCS ?= $(PROJECT_ROOT)/constraints/iliamna_pc.func.sdc $(PROJECT_ROOT)/constraints/iliamna_pc.shift.sdc
SDC_SOURCES ?= $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
BACKEND_SETUP := $(FLOW_DIR)/backend_setup.tcl $(FLOW_DIR)/rebuffer_strings.tcl

# Useful skew of the clock tree (flow/cts.tcl): a branch whose registers capture paths with less setup slack
# than CLOCK_SKEW_MARGIN at placement, and launch paths with more, is clocked later by up to CLOCK_SKEW_MAX, and
# the converse earlier; channel zones keep each pin channel's sinks on branches of their own. The margin leaves
# room for what routing costs the longest paths against their estimates: with 0.4 ns, the stage-one butterfly
# registers ended 36 of the 60 worst paths at global route, at up to -0.44 ns.
# The derivative's routed upper tree lands its latest sinks about 0.25 ns after the tree stage's estimate (a shift of
# 0.30 ns gave 2.719 ns insertion and 0.706 ns skew), so its branches shift by at most 0.15 ns.
CLOCK_SKEW_MARGIN ?= 0.6
ifeq ($(DESIGN),iliamna_pc_2l)
CLOCK_SKEW_MAX ?= 0.15
CLOCK_CHANNEL_ZONES ?= 1
else
CLOCK_SKEW_MAX ?= 0.36
CLOCK_CHANNEL_ZONES ?= 0
endif
CTS_ENV = CLOCK_SKEW_MARGIN=$(CLOCK_SKEW_MARGIN) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
    CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_CHANNEL_ZONES=$(CLOCK_CHANNEL_ZONES)

# Global-route reserves on Metal2 and Metal3 (flow/backend_setup.tcl)
# With the channels' open rows blocked between the capture registers, the derivative's global route left 38
# overflows at 0.5 on Metal2, 28 of them on Metal4 at the top of the column between its pairs; 0.45 left none.
ifeq ($(DESIGN),iliamna_pc_2l)
METAL2_RESERVE ?= 0.45
METAL3_RESERVE ?= 0.5
else
METAL2_RESERVE ?= 0.65
METAL3_RESERVE ?= 0.5
endif

# The derivative's ECO puts a buffer beside a driver only where a row has room for it (flow/eco.tcl)
ifeq ($(DESIGN),iliamna_pc_2l)
ECO_BUFFER_ROOM ?= 1
else
ECO_BUFFER_ROOM ?= 0
endif
ECO_ENV = ECO_BUFFER_ROOM=$(ECO_BUFFER_ROOM)

# Threads, optionally pinned to a CPU list (taskset -c)
BACKEND_ENV = $(FLOW_ENV) FLOW_THREADS=$(BACKEND_THREADS) PLACED_ODB=$(PLACED_ODB) METAL2_RESERVE=$(METAL2_RESERVE) METAL3_RESERVE=$(METAL3_RESERVE)
BACKEND_OPENROAD = $(if $(BACKEND_CPUS),taskset -c $(BACKEND_CPUS)) $(OPENROAD) -exit -no_init \
    -threads $(BACKEND_THREADS)

define run_backend
	mkdir -p $(STAGE_DIR) $(FLOW_LOGS)
	$(BACKEND_ENV) $(2) $(BACKEND_OPENROAD) -log $(FLOW_LOGS)/$(1).log $(3)
endef

FINAL_FILES := $(addprefix $(STAGE_DIR)/,10_final.odb 10_final.def 10_final.v \
    $(BACKEND_DESIGN)_slow.spef $(BACKEND_DESIGN)_fast.spef $(BACKEND_DESIGN).sdc $(BACKEND_DESIGN).lef)

.PHONY: cts route eco finish gds clock-report clock-report-cts
cts: $(STAGE_DIR)/7_cts.odb
route: $(STAGE_DIR)/9_route.odb
eco: $(STAGE_DIR)/9_eco.odb
finish: $(FINAL_FILES) $(STAGE_DIR)/10_final.gds
gds: $(STAGE_DIR)/10_final.gds

# Content stamps of the back-end stages (stamp_rule comes from flow.mk)
$(eval $(call stamp_rule,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_gates.tcl $(BACKEND_SETUP) $(SDC_SOURCES),$(BACKEND_THREADS) $(CTS_ENV)))
$(eval $(call stamp_rule,global_route,$(FLOW_DIR)/global_route.tcl $(BACKEND_SETUP),$(BACKEND_THREADS) METAL2_RESERVE=$(METAL2_RESERVE) METAL3_RESERVE=$(METAL3_RESERVE)))
$(eval $(call stamp_rule,route,$(FLOW_DIR)/route.tcl $(BACKEND_SETUP),$(BACKEND_THREADS) METAL2_RESERVE=$(METAL2_RESERVE) METAL3_RESERVE=$(METAL3_RESERVE)))
$(eval $(call stamp_rule,eco,$(FLOW_DIR)/eco.tcl $(BACKEND_SETUP) $(SDC_SOURCES),$(BACKEND_THREADS) METAL2_RESERVE=$(METAL2_RESERVE) METAL3_RESERVE=$(METAL3_RESERVE) $(ECO_ENV)))
$(eval $(call stamp_rule,finish,$(FLOW_DIR)/finish.tcl $(BACKEND_SETUP),))
$(eval $(call stamp_rule,gds,$(FLOW_DIR)/stream_gds.py,))

# Clock tree and repair
$(STAGE_DIR)/7_cts.odb: $(PLACED_ODB) $(STAMP_DIR)/cts.sha
	$(call run_backend,cts,$(CTS_ENV),$(FLOW_DIR)/cts.tcl)

# Global routing and repair
$(STAGE_DIR)/8_global_repair.odb: $(STAGE_DIR)/7_cts.odb $(STAMP_DIR)/global_route.sha
	$(call run_backend,global_route,,$(FLOW_DIR)/global_route.tcl)

# Routing, from a fresh session
$(STAGE_DIR)/9_route.odb: $(STAGE_DIR)/8_global_repair.odb $(STAMP_DIR)/route.sha
	$(call run_backend,route,,$(FLOW_DIR)/route.tcl)

# Repair of the misses that the extracted wires show, on the routed layout
$(STAGE_DIR)/9_eco.odb: $(STAGE_DIR)/9_route.odb $(STAMP_DIR)/eco.sha
	$(call run_backend,eco,ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$(@F) $(ECO_ENV),$(FLOW_DIR)/eco.tcl)

# Clock fixes on the routed layout (flow/clock_skew_eco.tcl): a stronger cell for each clock driver whose pins
# are too slow, and a delay cell ahead of each clock gate whose registers still end paths that miss setup after
# the ECO, where their launched paths, their hold and the clock limits allow it; with neither the layout passes
# through unchanged
SKEW_ENV = CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)
$(eval $(call stamp_rule,skew,$(FLOW_DIR)/clock_skew_eco.tcl $(FLOW_DIR)/eco.tcl $(BACKEND_SETUP) $(SDC_SOURCES),$(BACKEND_THREADS) METAL2_RESERVE=$(METAL2_RESERVE) METAL3_RESERVE=$(METAL3_RESERVE) $(SKEW_ENV)))
$(STAGE_DIR)/9_skew.odb: $(STAGE_DIR)/9_eco.odb $(STAMP_DIR)/skew.sha
	$(call run_backend,clock_skew_eco,SKEW_INPUT_ODB=$< $(SKEW_ENV),$(FLOW_DIR)/clock_skew_eco.tcl)

FINISH_INPUT := $(STAGE_DIR)/9_skew.odb

# Final database, netlist, parasitics, constraints and abstract
$(FINAL_FILES) &: $(FINISH_INPUT) $(STAMP_DIR)/finish.sha
	$(call run_backend,finish,FINISH_INPUT_ODB=$<,$(FLOW_DIR)/finish.tcl)

# Stream with the cells' and the SRAM's layouts
$(STAGE_DIR)/10_final.gds: $(STAGE_DIR)/10_final.def $(STAMP_DIR)/gds.sha
	$(KLAYOUT) -zz -r $(FLOW_DIR)/stream_gds.py \
	    -rd def_file=$(STAGE_DIR)/10_final.def -rd gds_file=$@ -rd design=$(BACKEND_DESIGN) \
	    -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	    -rd cell_gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds" \
	    -rd platform_dir=$(PLATFORM_DIR) > $(FLOW_LOGS)/gds.log 2>&1 || (tail $(FLOW_LOGS)/gds.log; exit 1)

# Insertion delay, skew and clock slew, on the extracted layout or on the tree with placement estimates
CLOCK_REPORT = $(BACKEND_ENV) CLOCK_MODE_SDCS="$(MODE_SDCS)" CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) \
    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

clock-report: $(FINAL_FILES)
	$(CLOCK_REPORT) CLOCK_ODB=$(STAGE_DIR)/10_final.odb \
	    CLOCK_SPEF_SLOW=$(STAGE_DIR)/$(BACKEND_DESIGN)_slow.spef \
	    CLOCK_SPEF_FAST=$(STAGE_DIR)/$(BACKEND_DESIGN)_fast.spef \
	    $(BACKEND_OPENROAD) $(PROJECT_ROOT)/scripts/clock_report.tcl

clock-report-cts: $(STAGE_DIR)/7_cts.odb
	$(CLOCK_REPORT) CLOCK_ODB=$< $(BACKEND_OPENROAD) $(PROJECT_ROOT)/scripts/clock_report.tcl

# Clock-tree power estimate with the workload's activity (scripts/clock_tree_power.tcl): CLOCK_POWER_ACTIVITY
# names a sign-off activity file (power check, activity/activity.tcl) of a layout of the same netlist
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_OUT)/full/activity/activity.tcl
CLOCK_POWER = $(BACKEND_ENV) CLOCK_POWER_ACTIVITY=$(abspath $(CLOCK_POWER_ACTIVITY)) $(BACKEND_OPENROAD) \
    $(PROJECT_ROOT)/scripts/clock_tree_power.tcl

.PHONY: clock-power clock-power-cts
clock-power: $(FINAL_FILES)
	$(CLOCK_POWER) CLOCK_POWER_ODB=$(STAGE_DIR)/10_final.odb \
	    CLOCK_POWER_SPEF=$(abspath $(SIGNOFF_OUT))/full/parasitics/typ_1p20V_25C.spef

clock-power-cts: $(STAGE_DIR)/7_cts.odb
	$(CLOCK_POWER) CLOCK_POWER_ODB=$<
