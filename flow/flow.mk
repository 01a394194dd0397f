# Iliamna-PC implementation flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN is iliamna_pc, the four-lane block, or iliamna_pc_2l, the two-lane derivative; each builds in its own folder
DESIGN ?= iliamna_pc
ifeq ($(DESIGN),iliamna_pc_2l)
FLOW_VARIANT := lanes2
else ifeq ($(DESIGN),iliamna_pc)
FLOW_VARIANT := lanes4
else
$(error DESIGN must be iliamna_pc or iliamna_pc_2l)
endif
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
STAGE_DIR := $(FLOW_BUILD)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/$(FLOW_VARIANT)
SYNTH_NETLIST ?= $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)/1_2_yosys.v
# The RTL that each design synthesizes: the four-lane block leaves out the derivative's wrapper
DESIGN_RTL := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
ifeq ($(DESIGN),iliamna_pc)
DESIGN_RTL := $(filter-out $(PROJECT_ROOT)/rtl/iliamna_pc_2l.v,$(DESIGN_RTL))
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD ?= openroad
FLOW_THREADS ?= 8

# Synthesis through ORFS
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
    DESIGN=$(DESIGN) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=4

# Views and threads
FLOW_ENV = DESIGN_NAME=$(DESIGN) FLOW_DIR=$(FLOW_DIR) STAGE_DIR=$(STAGE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    SRAM_NAME=$(SRAM_NAME) SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM_NAME).lef \
    SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
    FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib" \
    FLOW_SDC=$(PROJECT_ROOT)/constraints/iliamna_pc.flow.sdc \
    FLOW_THREADS=$(FLOW_THREADS)

# Floorplan
# The four-lane die height was fixed at RTL freeze from that synthesis (54,050 cells of 820,789 um2 and eight
# SRAMs at 54% in a 3:2 outline); empty recomputes it from the netlist.
# The derivative's was fixed from its first synthesis in the same way (43,279 cells of 684,446 um2 and four
# SRAMs give 1749 x 1166 um).
ifeq ($(DESIGN),iliamna_pc)
DIE_HEIGHT ?= 1418
else
DIE_HEIGHT ?= 1166
endif
DELAY_LINE_PATTERN ?= *delay_line*
CORNER_TURN_PATTERN ?= *corner_turn*
SYNCHRONIZER_PATTERN ?= *reset_sync*
SRAM_HALO ?= 10.0
FLOORPLAN_ENV = SYNTH_NETLIST=$(SYNTH_NETLIST) REMOVE_ABC_BUFFERS=1 PLACE_SITE=CoreSite \
    CORE_UTILIZATION=0.54 CORE_MARGIN=10.0 DIE_HEIGHT=$(DIE_HEIGHT) \
    SRAM_CHANNEL=90.0 SRAM_CORRIDOR=50.0 SRAM_HALO=$(SRAM_HALO) \
    DELAY_LINE_PATTERN="$(DELAY_LINE_PATTERN)" CORNER_TURN_PATTERN="$(CORNER_TURN_PATTERN)" \
    SYNCHRONIZER_PATTERN="$(SYNCHRONIZER_PATTERN)"

# Placement
# The derivative holds its sequencer beside the FIFO during global placement (flow/sequencer_anchor.tcl) and
# keeps cells out of the corridor at the core edge beside its corner-turn pair (flow/sram_capture.tcl). Blocking
# the delay-line corridor as well, alone or with two open rows in the pin channels and less Metal3 reserve,
# routed worse (run record "Derivative: first synthesis, floorplan and the sequencer's place").
# It also blocks the open rows of its pin channels between the read-capture registers (CHANNEL_GAP_MARGIN, in um
# kept free beside each register), with soft blockages (CHANNEL_GAP_SOFT) that only the global placer heeds. Hard
# blockages with 9 um left the delay line's tap multiplexers in the margins, whose outputs then ran round the
# inner strip (six drivers of 296 to 376 fF with no room for a buffer), and no room for the clock tree's 12 um
# buffers; 13 um placed and routed worse.
ifeq ($(DESIGN),iliamna_pc_2l)
SEQUENCER_ANCHOR ?= *u_sequencer.*
BLOCKED_CORRIDOR ?= *corner_turn*
CHANNEL_OPEN_ROWS ?= 3
CHANNEL_GAP_MARGIN ?= 0.0
CHANNEL_GAP_SOFT ?= 1
else
SEQUENCER_ANCHOR ?=
BLOCKED_CORRIDOR ?=
CHANNEL_OPEN_ROWS ?= 3
CHANNEL_GAP_MARGIN ?=
CHANNEL_GAP_SOFT ?= 0
endif
PLACE_ENV = PLACE_DENSITY=0.60 PLACE_PAD=0 SCAN_CHAINS=8 SCAN_STRIP=40.0 SRAM_HALO=$(SRAM_HALO) \
    CHANNEL_OPEN_ROWS=$(CHANNEL_OPEN_ROWS) CHANNEL_GAP_MARGIN="$(CHANNEL_GAP_MARGIN)" \
    CHANNEL_GAP_SOFT=$(CHANNEL_GAP_SOFT) \
    SEQUENCER_ANCHOR="$(SEQUENCER_ANCHOR)" BLOCKED_CORRIDOR="$(BLOCKED_CORRIDOR)"

# Repair
REPAIR_ENV = SETUP_SLACK_MARGIN=0.3 HOLD_SLACK_MARGIN=0.03 \
    DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

define run_stage
	mkdir -p $(STAGE_DIR) $(FLOW_LOGS)
	$(FLOW_ENV) $(2) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl
endef

synth-report: $(SYNTH_NETLIST)
	$(call run_stage,synth_report,SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_VARIANT=$(FLOW_VARIANT))

.PHONY: synth synth-report floorplan grid place repair detail placed check-floorplan
synth: $(SYNTH_NETLIST)

# Content stamps
# A stage is redone when the content of its scripts or settings changes, not their dates: each stamp holds
# the checksums of a stage's inputs and is rewritten only when they differ, so its date moves only then.
# Paths are kept relative to the project, so that a checkout in another folder reuses the stamps.
STAMP_DIR := $(STAGE_DIR)/stamps
SDC_FILES := $(sort $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))

define stamp_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(3)'; } | sed 's|$(PROJECT_ROOT)/||g' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call stamp_rule,synth,$(DESIGN_RTL) $(FLOW_DIR)/config.mk $(SDC_FILES),DESIGN=$(DESIGN)))
$(eval $(call stamp_rule,floorplan,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/views.tcl $(SDC_FILES),$(FLOORPLAN_ENV)))
$(eval $(call stamp_rule,grid,$(FLOW_DIR)/grid.tcl,))
$(eval $(call stamp_rule,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/sram_capture.tcl $(FLOW_DIR)/sequencer_anchor.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/place_checks.tcl,$(PLACE_ENV)))
$(eval $(call stamp_rule,repair,$(FLOW_DIR)/repair.tcl $(FLOW_DIR)/rebuffer_strings.tcl $(FLOW_DIR)/tie_sharing.tcl,$(REPAIR_ENV)))
$(eval $(call stamp_rule,detail,$(FLOW_DIR)/detail.tcl,))

# Stages
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	$(ORFS_MAKE) $@

$(STAGE_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) $(STAMP_DIR)/floorplan.sha
	$(call run_stage,floorplan,$(FLOORPLAN_ENV))

$(STAGE_DIR)/3_grid.odb: $(STAGE_DIR)/2_floorplan.odb $(STAMP_DIR)/grid.sha
	$(call run_stage,grid,)

$(STAGE_DIR)/4_global_place.odb: $(STAGE_DIR)/3_grid.odb $(STAMP_DIR)/place.sha
	$(call run_stage,place,$(PLACE_ENV))

$(STAGE_DIR)/5_repair.odb: $(STAGE_DIR)/4_global_place.odb $(STAMP_DIR)/repair.sha
	$(call run_stage,repair,$(REPAIR_ENV))

$(STAGE_DIR)/6_placed.odb: $(STAGE_DIR)/5_repair.odb $(STAMP_DIR)/detail.sha
	$(call run_stage,detail,)

# Floorplan and scan check, by default on the globally placed database that CI builds
FLOORPLAN_CHECK_ODB ?= $(STAGE_DIR)/4_global_place.odb
check-floorplan: $(FLOORPLAN_CHECK_ODB)
	PLACED_ODB=$(FLOORPLAN_CHECK_ODB) $(OPENROAD) -exit -no_init -threads 1 $(PROJECT_ROOT)/scripts/check_floorplan.tcl

floorplan: $(STAGE_DIR)/2_floorplan.odb
grid: $(STAGE_DIR)/3_grid.odb
place: $(STAGE_DIR)/4_global_place.odb
repair: $(STAGE_DIR)/5_repair.odb
detail placed: $(STAGE_DIR)/6_placed.odb
