DESIGN := pfs
BUILD_DIR ?= build/$(DESIGN)
LOOKUP_LANES ?= 1
SDC_FILE ?= constraints/$(DESIGN)_func.sdc
RTL_FILES ?= rtl/pfs_pkg.sv $(filter-out rtl/pfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp
export BUILD_DIR LOOKUP_LANES SDC_FILE RTL_FILES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
TIMED = /usr/bin/time -f '$(1) %e s, %M kB' -o $(REPORTS)/$(1)_time.txt
RUN = $(call TIMED,$(1)) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
# back-end stages may run wider; the count is part of their stamps, since
# results repeat only at a fixed thread count
THREADS ?= 4
export THREADS
# passes of the detailed router; a smaller count gives a routed database with
# the violations left after it, for a first look at sign-off
ROUTE_PASSES ?= 21
export ROUTE_PASSES
# the last setup repair of placement; CI leaves it out
PLACE_REPAIR ?= 1
export PLACE_REPAIR
OPENROAD := openroad -threads 4 -no_init -no_splash -exit
OPENROAD_WIDE := openroad -threads $(THREADS) -no_init -no_splash -exit
STAMP := flow/stamp.sh
LIBRARY := flow/common.tcl flow/$(DESIGN)/setup.tcl
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

.PHONY: all synth floorplan place cts grt route repair final signoff signoff-pfs ci clean FORCE
all: place
ci:
	scripts/ci.sh

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(REPORTS)/place.png
cts: $(BUILD_DIR)/4_cts.odb $(REPORTS)/clock_arrival.txt
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
repair: $(BUILD_DIR)/5_2_repair.odb
final: $(BUILD_DIR)/6_final.gds $(REPORTS)/final.png

$(BUILD_DIR) $(LOGS) $(REPORTS):
	mkdir -p $@

# input stamps
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/map_logic.tcl $(LIBRARY)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SDC_FILE) flow/floorplan.tcl \
  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(LIBRARY) \
  $(wildcard flow/$(DESIGN)/scan_swap.tcl scripts/check_floorplan.*)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SDC_FILE) flow/place.tcl flow/pfs/return_bus.tcl \
  flow/pfs/select_split.tcl flow/report.tcl $(LIBRARY) \
  $(wildcard flow/$(DESIGN)/scan_stitch.tcl)
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(SDC_FILE) flow/cts.tcl flow/$(DESIGN)/clock.tcl flow/report.tcl \
  $(LIBRARY)
GRT_INPUTS := $(BUILD_DIR)/4_cts.odb $(SDC_FILE) flow/grt.tcl flow/grt_layers.tcl $(LIBRARY)
ROUTE_INPUTS := $(BUILD_DIR)/5_1_grt.odb $(SDC_FILE) flow/route.tcl $(LIBRARY)
REPAIR_INPUTS := $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(SDC_FILE) flow/repair.tcl flow/grt_layers.tcl flow/legalise.tcl flow/reroute.tcl $(LIBRARY)
FINAL_INPUTS := $(BUILD_DIR)/5_2_repair.odb flow/final.tcl $(LIBRARY)

$(BUILD_DIR)/synth.inputs.sha: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ "LOOKUP_LANES=$(LOOKUP_LANES) $(YOSYS_VERSION)" $(SYNTH_INPUTS)

$(BUILD_DIR)/floorplan.inputs.sha: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/place.inputs.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) repair $(PLACE_REPAIR)" $(PLACE_INPUTS)

$(BUILD_DIR)/cts.inputs.sha: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) threads $(THREADS)" $(CTS_INPUTS)

$(BUILD_DIR)/grt.inputs.sha: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) threads $(THREADS)" $(GRT_INPUTS)

$(BUILD_DIR)/route.inputs.sha: $(BUILD_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) threads $(THREADS) passes $(ROUTE_PASSES)" $(ROUTE_INPUTS)

$(BUILD_DIR)/repair.inputs.sha: $(BUILD_DIR)/5_route.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) threads $(THREADS) passes $(ROUTE_PASSES)" $(REPAIR_INPUTS)

$(BUILD_DIR)/final.inputs.sha: $(BUILD_DIR)/5_2_repair.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION) threads $(THREADS)" $(FINAL_INPUTS)

# stages
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs.sha | $(LOGS) $(REPORTS)
	@echo "synth LOOKUP_LANES=$(LOOKUP_LANES)"
	@$(call RUN,synth,yosys -c flow/synth.tcl)
	@tail -n 5 $(REPORTS)/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.inputs.sha | $(LOGS) $(REPORTS)
	@echo "floorplan"
	@$(call RUN,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@if ls scripts/check_floorplan.* > /dev/null 2>&1; then \
	  $(call RUN,check_floorplan,scripts/check_floorplan.* $@); \
	else echo "scripts/check_floorplan.* not present, not run"; fi
	@cat $(REPORTS)/floorplan.txt

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.inputs.sha | $(LOGS) $(REPORTS)
	@echo "place"
	@$(call RUN,place,$(OPENROAD) flow/place.tcl)
	@cat $(REPORTS)/place.txt

$(REPORTS)/place.png: $(BUILD_DIR)/3_place.odb flow/image.py
	@$(call RUN,image,$(PYTHON_EXE) flow/image.py $(BUILD_DIR)/3_place.def $@)

$(REPORTS)/final.png: $(BUILD_DIR)/6_final.gds flow/route_image.py
	@$(call RUN,final_image,$(PYTHON_EXE) flow/route_image.py $< $@)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.inputs.sha | $(LOGS) $(REPORTS)
	@echo "cts"
	@$(call RUN,cts,$(OPENROAD_WIDE) flow/cts.tcl)
	@head -n 4 $(REPORTS)/cts.txt

# register and memory clock arrivals after the tree; a miss is reported, not fatal
$(REPORTS)/clock_arrival.txt: $(BUILD_DIR)/4_cts.odb scripts/clock_arrival.tcl
	@status=0; scripts/clock_arrival.tcl $< > $(LOGS)/clock_arrival.log 2>&1 || status=$$?; \
	  grep '^clock_arrival' $(LOGS)/clock_arrival.log | tee $@; \
	  if [ $$status -gt 1 ]; then tail -n 20 $(LOGS)/clock_arrival.log; rm -f $@; exit 1; fi

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.inputs.sha | $(LOGS) $(REPORTS)
	@echo "global route"
	@$(call RUN,grt,$(OPENROAD_WIDE) flow/grt.tcl)
	@cat $(REPORTS)/grt.txt

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.inputs.sha | $(LOGS) $(REPORTS)
	@echo "route"
	@$(call RUN,route,$(OPENROAD_WIDE) flow/route.tcl)
	@cat $(REPORTS)/route.txt

# setup and hold repaired on the routed database, and its changed nets routed
# again
# REPAIR=0 leaves the stage out: the routed database goes to the final stage as
# it is, for a sign-off of the route when the stage's 2.7 hours do not fit
REPAIR ?= 1
ifeq ($(REPAIR),0)
$(BUILD_DIR)/5_2_repair.odb: $(BUILD_DIR)/5_route.odb | $(REPORTS)
	@echo "repair left out (REPAIR=0): the routed database goes to the final stage as it is"
	cp $(BUILD_DIR)/5_route.odb $@
	cp $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/5_2_repair.spef
	echo "left out (REPAIR=0)" > $(REPORTS)/repair.txt
else
$(BUILD_DIR)/5_2_repair.odb: $(BUILD_DIR)/repair.inputs.sha | $(LOGS) $(REPORTS)
	@echo "repair"
	@$(call RUN,repair,$(OPENROAD_WIDE) flow/repair.tcl)
	@cat $(REPORTS)/repair.txt
endif

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/final.inputs.sha | $(LOGS) $(REPORTS)
	@echo "final"
	@$(call RUN,final,$(OPENROAD_WIDE) flow/final.tcl)
	@cat $(REPORTS)/final.txt

# full sign-off of both levels: every stage to GDS, the sign-off command in both
# modes at every corner, the project's own checks on the final database, then
# the late change as an ECO on that database and its sign-off at pfs_eco
SIGNOFF_OUT := build/signoff/pfs
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: signoff-pfs
	@$(MAKE) --no-print-directory eco-signoff

signoff-pfs: $(BUILD_DIR)/6_final.gds $(REPORTS)/clock_arrival.txt
	@echo "signoff run, log in build/signoff/pfs.log"
	@mkdir -p build/signoff
	@status=0; signoff run signoff/pfs.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > build/signoff/pfs.log 2>&1 || status=$$?; \
	  tail -n 60 build/signoff/pfs.log; \
	  scripts/own_checks.sh $(BUILD_DIR) || status=1; \
	  exit $$status

# hand-off views of the final database; each timing model is written in a
# session of its own
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
VIEWS := $(VIEW_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner)_early.lib) \
  $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef \
  $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
views: $(VIEWS)

$(VIEW_DIR)/$(DESIGN).lef: $(BUILD_DIR)/6_final.gds flow/views.tcl | $(LOGS)
	@mkdir -p $(VIEW_DIR)
	@$(call RUN,views_lef,env VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.gds flow/views.tcl $(SDC_FILE) | $(LOGS)
	@mkdir -p $(VIEW_DIR)
	@$(call RUN,views_$*,env VIEW=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/views.tcl)

# the early model (earliest clock to output) is written in the same session
$(VIEW_DIR)/$(DESIGN)_%_early.lib: $(VIEW_DIR)/$(DESIGN)_%.lib
	@test -s $@ || { echo "views: $@ was not written with $<"; exit 1; }

$(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef: $(VIEW_DIR)/$(DESIGN).%: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/6_final.$* $@

$(VIEW_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# hand-off views against the final netlist and SPEF, one corner a session
check-views: $(VIEWS)
	scripts/check_views $(VIEW_DIR)

# the same check on a copy of the views whose FF early model is cut short
# and whose SS model has one clock-to-output table 30 ps late: it must fail
# (status 1), not pass and not stop unable to run (status 2)
DAMAGED_VIEW_DIR := $(BUILD_DIR)/views_damaged
check-views-damaged: $(VIEWS)
	rm -rf $(DAMAGED_VIEW_DIR)
	mkdir -p $(DAMAGED_VIEW_DIR)
	for file in $(notdir $(VIEWS)); do ln -s $(abspath $(VIEW_DIR))/$$file $(DAMAGED_VIEW_DIR)/$$file; done
	rm $(DAMAGED_VIEW_DIR)/$(DESIGN)_ff_early.lib $(DAMAGED_VIEW_DIR)/$(DESIGN)_ss.lib
	head -c 200000 $(VIEW_DIR)/$(DESIGN)_ff_early.lib > $(DAMAGED_VIEW_DIR)/$(DESIGN)_ff_early.lib
	python3 scripts/damage_model.py $(VIEW_DIR)/$(DESIGN)_ss.lib fault_in_ready 30 > $(DAMAGED_VIEW_DIR)/$(DESIGN)_ss.lib
	@status=0; scripts/check_views $(DAMAGED_VIEW_DIR) > $(DAMAGED_VIEW_DIR).log 2>&1 || status=$$?; \
	  grep -E "^FAIL|check_views" $(DAMAGED_VIEW_DIR).log | head -n 20; \
	  if [ $$status -eq 1 ]; then echo "check-views-damaged: the check fails on the damaged views, as it must"; \
	  else echo "check-views-damaged: the check ended with status $$status on damaged views"; exit 1; fi

.PHONY: views check-views check-views-damaged

clean:
	rm -rf $(BUILD_DIR)

include model/murphi/model.mk
include eco/eco.mk

# four-state reset check, on the RTL or on NETLIST
NETLIST ?=
reset-xcheck:
	scripts/reset_xcheck $(NETLIST)

# scan shift through every chain of a placed or final database
SCAN_DATABASE ?= $(BUILD_DIR)/3_place.odb
scan-flush:
	scripts/scan_flush $(SCAN_DATABASE)

.PHONY: reset-xcheck scan-flush

# feed points of the static drop analysis, written into the sign-off
# configurations of both levels (the ECO keeps the frozen grid)
power-sources: $(BUILD_DIR)/2_floorplan.odb
	scripts/power_sources.tcl $< > $(BUILD_DIR)/power_sources.toml
	for config in signoff/pfs.toml signoff/pfs_eco.toml; do \
	  awk -v file=$(BUILD_DIR)/power_sources.toml \
	    '/^# generated power sources/ {print; while ((getline line < file) > 0) print line; close(file); skip = 1; next} \
	     /^# end of generated power sources/ {skip = 0} !skip' $$config > $(BUILD_DIR)/config.toml && \
	  mv $(BUILD_DIR)/config.toml $$config || exit 1; \
	done

.PHONY: power-sources
