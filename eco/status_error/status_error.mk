# STATUS.ERROR make targets of version 1.3

# Functional ECO on version 1.2: the ERROR bit of STATUS, built on the spare cells
# The patches under eco/status_error/ apply to a copy in the build folder, so the frozen design's RTL, bench and
# scripts stay as they are and the targets above rebuild version 1.2 to the same bytes.
ECO_NAME    := status_error
ECO_DIR     := eco/$(ECO_NAME)
ECO_BUILD   := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_CONFIG  := signoff/$(TOP)_$(ECO_NAME).toml
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/build/synth/$(TOP).v
.PHONY: status-error-source status-error-synth

status-error-source:
	$(call need_command,patch)
	$(call hashed,$(ECO_BUILD)/source.sha,design.json $(RTL_FILES) tb/*.sv $(SDC_FILES) $(ECO_DIR)/*.patch scripts/eco_source.py,python3 scripts/eco_source.py $(ECO_DIR) $(ECO_BUILD),$(ECO_BUILD)/design.json)

# The patched copy is synthesized on its own, as the reference for the ECO's equivalence
# Synthesis runs in a copy of its own, since the script reads design.json and writes build/synth where it starts.
status-error-synth: status-error-source kit
	$(call need_command,$(SYNTH))
	$(call hashed,$(ECO_BUILD)/synth.sha,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.v $(ECO_SRC)/constraints/*.sdc $(SYNTH_SCRIPT) $(KIT_STAMP) tools/tools.mk,rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH) && cp -r $(ECO_SRC)/design.json $(ECO_SRC)/rtl $(ECO_SRC)/constraints $(ECO_SYNTH)/ && (cd $(ECO_SYNTH) && KIT_DIR=$(abspath $(KIT_DIR)) $(SYNTH) $(abspath $(SYNTH_SCRIPT))) > $(ECO_BUILD)/synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/synth.log; exit 1; },$(ECO_NETLIST))
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_BUILD)/synth.log

# Mapping of the change onto spare cells, checked against the committed table
# The band centre east of x = 1085 um is kept out: with every via3 to met5 wire held, routes to spares there
# left 152 to 430 shorts (runs/023).
ECO_TABLE     := $(ECO_DIR)/spare_map.csv
ECO_KEEP_OUT  := 1085,720.8,2507.46,930.2
ECO_DEF       := $(ECO_BUILD)/$(TOP).def
ECO_LISTING   := $(ECO_BUILD)/$(TOP)_spares.csv
ECO_LAYERS    := li1,mcon,met1,via,met2,via2,met3
.PHONY: status-error-map status-error check-status-error status-error-bench

status-error-map: status-error-synth $(FINAL_STAGE)
	$(call hashed,$(ECO_BUILD)/map.sha,scripts/eco_map.py $(ECO_NETLIST) $(FLOW_BUILD)/$(FINAL_STAGE).v $(FLOW_BUILD)/$(FINAL_STAGE).def $(KIT_STAMP),python3 scripts/eco_map.py --frozen $(FLOW_BUILD)/$(FINAL_STAGE).v --patched $(ECO_NETLIST) --def $(FLOW_BUILD)/$(FINAL_STAGE).def --lib $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --output 'hrdata[3]' --prefix eco_status_error --ignore 'scan_out*' --keep-out $(ECO_KEEP_OUT) --table $(ECO_BUILD)/spare_map.csv > $(ECO_BUILD)/map.log 2>&1 || { tail -n 20 $(ECO_BUILD)/map.log; exit 1; },$(ECO_BUILD)/spare_map.csv)
	@diff -u $(ECO_TABLE) $(ECO_BUILD)/spare_map.csv || { echo "make: $(ECO_TABLE) differs from the derived table" >&2; exit 1; }
	@echo "make: $(ECO_TABLE) equals the table derived from the patched netlist"

# Metal-only change on version 1.2's routed database
status-error: status-error-map
	$(call need_command,$(PNR))
	$(call need_command,klayout)
	$(call hashed,$(ECO_BUILD)/layout.sha,$(ECO_DIR)/edit.tcl $(ECO_DIR)/route.tcl $(ECO_DIR)/finish.tcl scripts/def_splice.py scripts/spare_listing.py flow/merge_gds.py $(ECO_TABLE) $(FLOW_BUILD)/$(FINAL_STAGE).def $(ECO_NETLIST) $(KIT_STAMP) $(SDC_FILES),ECO_BUILD=$(ECO_BUILD) ECO_TABLE=$(ECO_TABLE) ECO_START_DEF=$(FLOW_BUILD)/$(FINAL_STAGE).def $(PNR) -exit $(ECO_DIR)/edit.tcl > $(ECO_BUILD)/edit.log 2>&1 || { tail -n 20 $(ECO_BUILD)/edit.log; exit 1; }; ECO_BUILD=$(ECO_BUILD) $(PNR) -exit $(ECO_DIR)/route.tcl > $(ECO_BUILD)/route.log 2>&1 || { tail -n 20 $(ECO_BUILD)/route.log; exit 1; }; python3 scripts/def_splice.py $(ECO_BUILD)/edited.def $(ECO_BUILD)/routed_changed.def $(ECO_BUILD)/free_nets.txt $(KIT_DIR)/lef/sky130_fd_sc_hd.tlef $(ECO_LAYERS) $(ECO_DEF); ECO_BUILD=$(ECO_BUILD) $(PNR) -exit $(ECO_DIR)/finish.tcl > $(ECO_BUILD)/finish.log 2>&1 || { grep 'status_error finish' $(ECO_BUILD)/finish.log; exit 1; }; grep 'status_error finish' $(ECO_BUILD)/finish.log; python3 scripts/spare_listing.py write $(ECO_DEF) $(ECO_LISTING) --used $(ECO_TABLE) --netlist $(ECO_NETLIST),$(ECO_BUILD)/$(TOP).gds)

# Hand-off views of the change, written and checked as version 1.2's are
ECO_VIEWS := $(ECO_BUILD)/views
eco_views_session = VIEWS_DIR=$(ECO_VIEWS) VIEWS_SESSION=$(1) VIEWS_FROM=$(ECO_BUILD)/$(TOP).odb $(PNR) -exit flow/views.tcl > $(ECO_VIEWS)/views_$(1).log 2>&1 || { tail -n 20 $(ECO_VIEWS)/views_$(1).log; exit 1; }
.PHONY: status-error-views update-status-error-views

status-error-views: status-error
	@mkdir -p $(ECO_VIEWS)
	$(call hashed,$(ECO_VIEWS)/views.sha,$(VIEWS_SCRIPTS) $(SDC_FILES) $(KIT_STAMP) $(ECO_BUILD)/$(TOP).odb $(ECO_DEF) $(ECO_TABLE),$(foreach session,$(VIEWS_SESSIONS),$(call eco_views_session,$(session));) python3 scripts/scan_listing.py $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP)_scan_chains.json; python3 scripts/spare_listing.py write $(ECO_DEF) $(ECO_VIEWS)/$(TOP)_spares.csv --used $(ECO_TABLE) --netlist $(ECO_NETLIST),$(ECO_VIEWS)/$(TOP)_spares.csv)
	python3 scripts/check_views.py $(ECO_VIEWS)
	python3 scripts/check_reserved_tracks.py $(ECO_VIEWS)/$(TOP).lef $(ECO_DEF)
	python3 scripts/spare_listing.py check $(ECO_DEF) $(ECO_VIEWS)/$(TOP)_spares.csv --used $(ECO_TABLE) --netlist $(ECO_NETLIST)

# Copy the change's abstract and timing models into views/status_error/ for a commit
update-status-error-views: status-error-views
	@mkdir -p views/status_error
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/status_error/

# The project's own checks on the change: spare listing and manufacturability rules
check-status-error: $(if $(CHECK_ON),status-error)
	python3 scripts/spare_listing.py check $(ECO_DEF) $(ECO_LISTING) --used $(ECO_TABLE) --netlist $(ECO_NETLIST)
	python3 flow/rules/report_rules.py $(ECO_DEF) 2>&1 | tee $(ECO_BUILD)/rules_report.log

# No unknown control output after reset, on the patched copy
.PHONY: status-error-xcheck
status-error-xcheck: status-error-source
	$(call need_command,$(SIM4))
	SIM4="$(SIM4)" bash $(ECO_SRC)/tb/reset_xcheck.sh

# Design and bench of the patched copy, for continuous integration
status-error-bench: status-error-source
	$(call need_command,signoff)
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff_status_error_bench
