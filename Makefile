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
OPENROAD := openroad -threads 4 -no_init -no_splash -exit
STAMP := flow/stamp.sh
LIBRARY := flow/common.tcl flow/$(DESIGN)/setup.tcl
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

.PHONY: all synth floorplan place cts route final ci clean FORCE
all: place
ci:
	scripts/ci.sh

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(REPORTS)/place.png
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR) $(LOGS) $(REPORTS):
	mkdir -p $@

# input stamps
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl $(LIBRARY)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SDC_FILE) flow/floorplan.tcl \
  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(LIBRARY) \
  $(wildcard flow/$(DESIGN)/scan_swap.tcl scripts/check_floorplan.*)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SDC_FILE) flow/place.tcl flow/pfs/return_bus.tcl flow/report.tcl $(LIBRARY) \
  $(wildcard flow/$(DESIGN)/scan_stitch.tcl)
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(SDC_FILE) flow/cts.tcl flow/$(DESIGN)/clock.tcl flow/report.tcl \
  scripts/clock_arrival.tcl $(LIBRARY)
ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb $(SDC_FILE) flow/route.tcl $(LIBRARY)
FINAL_INPUTS := $(BUILD_DIR)/5_route.odb flow/final.tcl $(LIBRARY)

$(BUILD_DIR)/synth.inputs.sha: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ "LOOKUP_LANES=$(LOOKUP_LANES) $(YOSYS_VERSION)" $(SYNTH_INPUTS)

$(BUILD_DIR)/floorplan.inputs.sha: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/place.inputs.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(PLACE_INPUTS)

$(BUILD_DIR)/cts.inputs.sha: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(CTS_INPUTS)

$(BUILD_DIR)/route.inputs.sha: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(ROUTE_INPUTS)

$(BUILD_DIR)/final.inputs.sha: $(BUILD_DIR)/5_route.odb FORCE
	@$(STAMP) $@ "$(OPENROAD_VERSION)" $(FINAL_INPUTS)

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

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.inputs.sha | $(LOGS) $(REPORTS)
	@echo "cts"
	@$(call RUN,cts,$(OPENROAD) flow/cts.tcl)
	@head -n 4 $(REPORTS)/cts.txt
	@status=0; scripts/clock_arrival.tcl $@ > $(LOGS)/clock_arrival.log 2>&1 || status=$$?; \
	  grep '^clock_arrival' $(LOGS)/clock_arrival.log | tee $(REPORTS)/clock_arrival.txt; \
	  if [ $$status -gt 1 ]; then tail -n 20 $(LOGS)/clock_arrival.log; exit 1; fi

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.inputs.sha | $(LOGS) $(REPORTS)
	@echo "route"
	@$(call RUN,route,$(OPENROAD) flow/route.tcl)
	@cat $(REPORTS)/route.txt

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/final.inputs.sha | $(LOGS) $(REPORTS)
	@echo "final"
	@$(call RUN,final,$(OPENROAD) flow/final.tcl)
	@cat $(REPORTS)/final.txt

clean:
	rm -rf $(BUILD_DIR)

include model/murphi/model.mk

# four-state reset check, on the RTL or on NETLIST
NETLIST ?=
reset-xcheck:
	scripts/reset_xcheck $(NETLIST)

# scan shift through every chain of a placed or final database
SCAN_DATABASE ?= $(BUILD_DIR)/3_place.odb
scan-flush:
	scripts/scan_flush $(SCAN_DATABASE)

.PHONY: reset-xcheck scan-flush
