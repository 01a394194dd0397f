# Iliamna-PC build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PDK := ihp-sg13g2
export TMPDIR := /tmp

# DESIGN=iliamna_pc_2l builds, checks and signs off the two-lane derivative instead of the four-lane block
DESIGN ?= iliamna_pc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff$(if $(filter iliamna_pc_2l,$(DESIGN)),/iliamna_pc_2l)
# --record renews runs/signoff.csv from a full run, --release applies the release bars
SIGNOFF_FLAGS ?=
PYTHON ?= python3

.PHONY: all help model cases bench mutants ci ci-flow early signoff signoff-run power-table picture clean

all: help

help:
	@echo "make model      reference model self-test"
	@echo "make cases      regenerate the testbench vectors from the model"
	@echo "make bench      signoff lock, design and testbench checks"
	@echo "make ci         what continuous integration runs"
	@echo "make placed     synthesis, floorplan, grid and placement"
	@echo "make views      every hand-off view of the final layout, in build/views"
	@echo "make check-views  the abstract and the timing models against the final layout"
	@echo "make power-table  power by group of cells from the full sign-off's power report"
	@echo "make clock-power-cts  clock-tree power estimate of the tree with the workload's activity"
	@echo "make signoff    every stage to GDS, the full sign-off and the own checks"
	@echo "add DESIGN=iliamna_pc_2l to any target for the two-lane derivative"

include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include scripts/checks.mk

# Reference model and vectors
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# Function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# Continuous integration: function, then the flow through global placement
ci: model
	signoff run signoff/iliamna_pc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/iliamna_pc_2l.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/iliamna_pc_2l/ci
	$(MAKE) ci-flow DESIGN=iliamna_pc

ci-flow: place
	$(MAKE) check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/4_global_place.odb --out $(SIGNOFF_OUT)/early

# Full sign-off from a clean checkout
signoff: finish views
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS)

clean:
	rm -rf build/flow build/signoff build/checks build/views build/views_2l

# Power by group of cells (SRAMs, registers, clock-tree buffers, clock gates, other) from the full sign-off's
# power report
power-table:
	$(PYTHON) scripts/power_table.py $(SIGNOFF_OUT)/full/power/instances.tsv "$(DESIGN), $(SIGNOFF_OUT)/full"

# Layout picture from the final GDS, for the README or, of the derivative, the integration notes
PICTURE := doc/layout$(if $(filter iliamna_pc_2l,$(DESIGN)),_2l).png
picture: $(STAGE_DIR)/10_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd png=$(PICTURE)
