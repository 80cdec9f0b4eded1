# nr_demosaic build

include tools/tools.mk
-include flow/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

TOP    := nr_demosaic
CONFIG := signoff/$(TOP).toml

# Stage environment
export FLOW_BUILD    := build/flow
export NETLIST       := build/synth/$(TOP).v
export SDC_FUNC      := constraints/func.sdc
export SDC_SHIFT     := constraints/shift.sdc
export KIT_DIR       := build/kit
export PNR_THREADS   := 8
export SYNTH_THREADS := 8
export DESIGN_TOP    := $(TOP)

# Fail at once, naming what is missing, when a target lacks a prerequisite
# $(1) shell test, $(2) what it needs
PREREQ_HINT := scripts/install_prerequisites.sh installs the packages; the README's Building section lists the rest
define require
	@$(1) > /dev/null 2>&1 || { echo "make: $@ needs $(2), which is missing ($(PREREQ_HINT))" >&2; exit 1; }
endef
need_command = $(call require,command -v $(firstword $(1)),the command $(firstword $(1)))
need_python  = $(call require,python3 -c 'import $(1)',the Python package $(1) for python3)
define need_kit
$(call require,test -d "$${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd",the sky130A kit under PDK_ROOT=$${PDK_ROOT:-})
$(call require,test -f "$${FLOW_HOME:-}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",the OpenROAD flow's sky130hd platform under FLOW_HOME=$${FLOW_HOME:-})
endef

# Stage that a report target builds first; CHECK_ON= judges the built files as they are
CHECK_ON ?= $(FINAL_STAGE)
PLACE_ON ?= place

SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RULES      := $(sort $(wildcard flow/rules/*.tcl flow/rules/*.py))
KIT_STAMP  := build/kit.sha
SETUP      := $(sort $(wildcard flow/setup*.tcl))

# Skip a step whose inputs hold the same content as at its last run
# $(1) stamp, $(2) input files (shell words), $(3) command, $(4) output that must exist
define hashed
	@mkdir -p $(dir $(1))
	@digest=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ -e $(4) ] && [ "$$(cat $(1))" = "$$digest" ]; then \
	  echo "make: $(4) is up to date (same input content)"; \
	else \
	  rm -f $(1) $(4); \
	  echo "make: building $(4)"; \
	  $(3); \
	  test -e $(4) || { echo "make: $(4) was not written" >&2; exit 1; }; \
	  echo "$$digest" > $(1); \
	fi
endef

# Run one place-and-route stage on the previous stage's database
# $(1) stage, $(2) input database, $(3) further inputs
define pnr_stage
	$(call need_command,$(PNR))
	$(call need_command,klayout)
	@test -f flow/$(1).tcl || { echo "make: flow/$(1).tcl does not exist yet, so the $(1) stage cannot run" >&2; exit 1; }
	$(call hashed,$(FLOW_BUILD)/$(1).sha,flow/$(1).tcl $(SETUP) $(SDC_FILES) $(KIT_STAMP) $(2) $(3),$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/$(1).log,$(FLOW_BUILD)/$(1).odb)
endef

.PHONY: prerequisites tool-commands check-views band-routing reset-reach kit synth floorplan pdn place cts route finish eco views update-views bench mutants early equiv \
        check-floorplan xcheck crossing-bench scan-sim rules-report clock-report reset-spacing model-test ci signoff clean versions

# Every prerequisite of the targets below, checked without installing anything
prerequisites:
	bash scripts/install_prerequisites.sh --check

tool-commands:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM4)) $(firstword $(EQUIV))

# Run-time kit with the manufacturability rules
kit:
	$(call need_command,tclsh)
	$(call need_kit)
	@test -f flow/rules/apply_rules.tcl || { echo "make: flow/rules/apply_rules.tcl does not exist yet" >&2; exit 1; }
	$(call hashed,$(KIT_STAMP),$(RULES),tclsh flow/rules/apply_rules.tcl $(KIT_DIR) > build/kit.log 2>&1 || { cat build/kit.log; exit 1; },$(KIT_DIR)/MANIFEST)

# Synthesis
synth: kit
	$(call need_command,$(SYNTH))
	$(call hashed,build/synth/synth.sha,design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(KIT_STAMP) tools/tools.mk,$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee build/synth/synth.log,$(NETLIST))
	@grep -E '^(cells|registers|area|worst slack) ' build/synth/synth.log

# Floorplan, power grid and placement
floorplan: synth
	$(call pnr_stage,floorplan,$(NETLIST) flow/flow.mk)

pdn: floorplan
	$(call pnr_stage,pdn,$(FLOW_BUILD)/floorplan.odb)

place: pdn
	$(call pnr_stage,place,$(FLOW_BUILD)/pdn.odb,$(wildcard flow/scan_*.tcl) flow/spare_cells.tcl flow/flow.mk)

# Clock tree, routing, finishing and ECO
# Stages after placement also read the corner setup and the layout settings, and the last two stream GDS.
STAGE_SETTINGS := flow/setup_corners.tcl flow/flow.mk
STREAM_SCRIPTS := flow/merge_gds.py flow/layout_picture.py
cts: place
	$(call pnr_stage,cts,$(FLOW_BUILD)/place.odb,$(STAGE_SETTINGS))

route: cts
	$(call pnr_stage,route,$(FLOW_BUILD)/cts.odb,$(STAGE_SETTINGS) $(ROUTE_HOOK))

finish: route
	$(call pnr_stage,finish,$(FLOW_BUILD)/route.odb,$(STAGE_SETTINGS) $(STREAM_SCRIPTS))

eco: finish
	$(call pnr_stage,eco,$(FLOW_BUILD)/finish.odb,$(STAGE_SETTINGS) $(ROUTE_HOOK) $(ECO_REPAIR_HOOK) $(STREAM_SCRIPTS) flow/useful_skew.tcl flow/find_holes.py flow/extract_slow.tcl)

# Hand-off views of the last routed database
# Each corner's timing model and each mode's constraints are written in a session of their own.
FINAL_STAGE ?= $(if $(wildcard flow/eco.tcl),eco,finish)
export VIEWS_DIR ?= build/views
VIEWS_SESSIONS  := slow fast func shift
VIEWS_SCRIPTS   := flow/views.tcl flow/merge_gds.py scripts/prune_gds.py scripts/scan_listing.py scripts/scan_chains.py \
                   scripts/spare_listing.py
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss_100C_1v60.lib $(TOP)_ff_n40C_1v95.lib
views_session = VIEWS_SESSION=$(1) VIEWS_FROM=$(FLOW_BUILD)/$(FINAL_STAGE).odb $(PNR) -exit flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$(1).log

views: $(FINAL_STAGE)
	@mkdir -p $(VIEWS_DIR)
	$(call hashed,$(VIEWS_DIR)/views.sha,$(VIEWS_SCRIPTS) $(SDC_FILES) $(KIT_STAMP) $(FLOW_BUILD)/$(FINAL_STAGE).odb,$(foreach session,$(VIEWS_SESSIONS),$(call views_session,$(session));) python3 scripts/scan_listing.py $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_scan_chains.json; python3 scripts/spare_listing.py write $(FLOW_BUILD)/$(FINAL_STAGE).def $(VIEWS_DIR)/$(TOP)_spares.csv,$(VIEWS_DIR)/$(TOP)_spares.csv)
	$(MAKE) --no-print-directory check-views CHECK_ON=

# Checks of the hand-off views: each view, and the reserved met4 tracks of the abstract
check-views: $(if $(CHECK_ON),views)
	python3 scripts/check_views.py $(VIEWS_DIR)
	python3 scripts/check_reserved_tracks.py $(VIEWS_DIR)/$(TOP).lef $(FLOW_BUILD)/$(FINAL_STAGE).def
	python3 scripts/spare_listing.py check $(FLOW_BUILD)/$(FINAL_STAGE).def $(VIEWS_DIR)/$(TOP)_spares.csv

# Copy the abstract and both timing models into views/ for a commit
# The sign-off then holds the committed copies equal to the ones that make views builds from the same checkout.
update-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# Testbench on the RTL
bench:
	$(call need_command,signoff)
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff_bench

mutants:
	$(call need_command,signoff)
	signoff run $(CONFIG) --only mutants --out build/signoff_mutants

# Constraints and taps on the placed design
early: place
	$(call need_command,signoff)
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.def --out build/signoff_early

# Equivalence of the last netlist with the RTL
# The placed netlist carries the scan chains. Give EQUIV_NETLIST=$(NETLIST) to prove synthesis alone.
EQUIV_NETLIST ?= $(FLOW_BUILD)/place.v
equiv: $(if $(filter $(NETLIST),$(EQUIV_NETLIST)),synth,place)
	$(call need_command,$(EQUIV))
	EQUIV="$(EQUIV)" SYNTH_REF="$(SYNTH_REF)" bash $(EQUIV_SCRIPT) $(EQUIV_NETLIST)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_ON)
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -n 1); \
	test -n "$$script" || { echo "make: scripts/check_floorplan.* does not exist yet" >&2; exit 1; }; \
	case $$script in \
	  *.py) python3 $$script ;; \
	  *.sh) bash $$script ;; \
	  *.tcl) $(PNR) -exit $$script ;; \
	  *) echo "make: no rule to run $$script" >&2; exit 1 ;; \
	esac

# No unknown control output after reset
xcheck:
	$(call need_command,$(SIM4))
	@test -f tb/reset_xcheck.sh || { echo "make: tb/reset_xcheck.sh does not exist yet" >&2; exit 1; }
	SIM4="$(SIM4)" bash tb/reset_xcheck.sh

# Error toggles against a core reset on the fabric side alone
crossing-bench:
	$(call need_command,$(SIM4))
	@test -f tb/ahb_slave_crossing.sh || { echo "make: tb/ahb_slave_crossing.sh does not exist yet" >&2; exit 1; }
	SIM4="$(SIM4)" bash tb/ahb_slave_crossing.sh

# Shift a pattern through every scan chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/place.v
scan-sim: $(PLACE_ON)
	$(call need_command,verilator)
	$(call need_kit)
	bash scripts/scan_shift_sim.sh $(SCAN_NETLIST)

# Captures outside the core reset that its asynchronous assertion reaches, on the placed netlist (CI) or the
# hand-off netlist (make signoff)
RESET_REACH_NETLIST ?= $(FLOW_BUILD)/place.v
reset-reach: $(PLACE_ON)
	$(call need_kit)
	python3 scripts/check_reset_reach.py --netlist $(RESET_REACH_NETLIST) \
	  --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --liberty $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  --listing scripts/reset_reach.toml

# Manufacturability rules and clock tree on the last routed database
rules-report: $(CHECK_ON)
	python3 flow/rules/report_rules.py $(FLOW_BUILD)/$(FINAL_STAGE).def 2>&1 | tee $(FLOW_BUILD)/rules_report.log

clock-report: $(CHECK_ON)
	$(call need_command,$(PNR))
	CLOCK_TREE_STAGE=$(FINAL_STAGE) $(PNR) -exit scripts/report_clock_tree.tcl 2>&1 | tee $(FLOW_BUILD)/clock_report.log

# Spacing of rst_n against hresetn and hclk where the two resets meet, at both corners
# The two figures are those of the integration notes (Resets): a rising rst_n is kept this far from a falling
# hresetn, and a falling rst_n from the first hclk rising edge after hresetn rises. They stay out of flow/flow.mk,
# which every layout stage hashes. Each corner runs in a session of its own, and the worse exit status counts.
RST_N_RISE_SPACING_NS := 4.0
RST_N_FALL_SPACING_NS := 5.0
RESET_SPACING_DIR     ?= build/reset_spacing
reset-spacing: $(CHECK_ON)
	$(call need_command,$(PNR))
	@mkdir -p $(RESET_SPACING_DIR)
	@worst=0; \
	for corner in slow fast; do \
	  status=0; \
	  RST_N_RISE_SPACING_NS=$(RST_N_RISE_SPACING_NS) RST_N_FALL_SPACING_NS=$(RST_N_FALL_SPACING_NS) \
	    RESET_SPACING_STAGE=$(FINAL_STAGE) RESET_SPACING_CORNER=$$corner \
	    $(PNR) -exit scripts/report_reset_spacing.tcl 2>&1 | tee $(RESET_SPACING_DIR)/$$corner.log || status=$$?; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; \
	exit $$worst

# Global routing use of met2 to met4 in the band centre, from the guides of the last routed database
band-routing: $(CHECK_ON)
	$(call need_command,$(PNR))
	BAND_ROUTING_STAGE=$(FINAL_STAGE) $(PNR) -exit flow/band_routing.tcl > $(FLOW_BUILD)/band_routing.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/band_routing.log; exit 1; }
	python3 scripts/band_routing.py $(FLOW_BUILD)/$(FINAL_STAGE).def $(FLOW_BUILD)/band_routing.guide | tee $(FLOW_BUILD)/band_routing.txt

# Self-tests of the reference model
model-test:
	$(call need_python,pytest)
	python3 -m pytest -q model/test_model.py

# Continuous integration
ci:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) xcheck
	$(MAKE) crossing-bench
	$(MAKE) mutants
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) reset-reach
	$(MAKE) scan-sim

# Whole flow and sign-off
# The flow must finish, then every check runs and the target fails if any of them did.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that moves the main figures.
# The scan shift runs on the handed-off netlist and still cross-checks the stitching log of placement.
# The project's equivalence job proves the last netlist of placement (CI). The routed netlist is judged by the
# sign-off's own equivalence and RTL checks, so no copy of them runs here.
signoff:
	$(call need_command,signoff)
	$(call need_python,pytest)
	$(call need_command,verilator)
	$(MAKE) $(FINAL_STAGE)
	failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff || failed="$$failed signoff-run"; \
	for target in model-test check-floorplan xcheck crossing-bench rules-report clock-report reset-spacing; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) reset-reach RESET_REACH_NETLIST=$(VIEWS_DIR)/$(TOP).v || failed="$$failed reset-reach"; \
	$(MAKE) scan-sim SCAN_NETLIST=$(VIEWS_DIR)/$(TOP).v SCAN_STITCH_LOG=$(FLOW_BUILD)/place.log || failed="$$failed scan-sim"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "make signoff: every check passed"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf build/synth build/flow build/kit $(KIT_STAMP) build/signoff_* build/equiv $(VIEWS_DIR)

# Pictures of the placement by unit and of the clock tree as built
# The script draws with the klayout Python module, which $(PYTHON_EXE) carries.
PICTURES_DIR ?= build/pictures
.PHONY: pictures
pictures: $(FINAL_STAGE)
	$(call require,$(or $(PYTHON_EXE),python3) -c 'import klayout.db; import numpy',the klayout and numpy modules for $(or $(PYTHON_EXE),python3))
	@mkdir -p $(PICTURES_DIR)
	$(or $(PYTHON_EXE),python3) scripts/draw_pictures.py --lef $(KIT_DIR)/lef \
	  --placement $(FLOW_BUILD)/place.def $(PICTURES_DIR)/placement.png \
	  --clock $(FLOW_BUILD)/$(FINAL_STAGE).def $(PICTURES_DIR)/clock_tree.png \
	  --spares $(FLOW_BUILD)/$(FINAL_STAGE).def $(PICTURES_DIR)/spares.png
