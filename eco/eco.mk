# late change: the frozen rtl/ and tb/ with the patches of eco/, in a build folder of their own
BUILD_DIR ?= build/pfs
ECO_DIR ?= $(BUILD_DIR)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_OUT ?= build/signoff/pfs_eco

.PHONY: eco-src eco-cases eco-function eco-synth eco-cones eco-route eco-repair eco-final eco-frozen eco-signoff

eco-src: $(ECO_SRC)/patched

# a patch that does not apply exactly, apart from line offsets, stops the build
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  echo "patch $$file"; \
	  if ! patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file; then \
	    echo "eco: $$file does not apply to the frozen sources" >&2; exit 1; \
	  fi; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks" >&2; exit 1; fi
	touch $@

eco-cases:
	python3 model/gen_cases.py --eco

# bench, coverage and mutants on the patched copy
eco-function: eco-src
	mkdir -p $(dir $(ECO_OUT))
	signoff run signoff/pfs_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(ECO_OUT)

# physical ECO on the frozen final database
# 1. the patched RTL through flow/synth.tcl: the netlist that sign-off's equiv check compares (files.synth)
# 2. the frozen and patched netlists of eco/eco_netlists.tcl, and the cones that change (eco/eco_cones.py)
# 3. the cones copied into the frozen final database, placed and routed incrementally (eco/eco.tcl)
# 4. the frozen flow's post-route repair (flow/repair.tcl) in the ECO's build folder
# 5. fill, checks, GDS and parasitics by flow/final.tcl in the ECO's build folder
ECO_START ?= $(BUILD_DIR)/6_final.odb
ECO_START_NETLIST ?= $(ECO_START:.odb=.v)
FROZEN_RTL := rtl/pfs_pkg.sv $(filter-out rtl/pfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PATCHED_RTL = $(addprefix $(ECO_SRC)/,$(FROZEN_RTL))
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_RUN = $(call TIMED_IN,$(1),$(ECO_REPORTS)) $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }
TIMED_IN = /usr/bin/time -f '$(1) %e s, %M kB' -o $(2)/$(1)_time.txt

eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_DIR)/eco_cones.tcl
eco-route: $(ECO_DIR)/5_route.odb
eco-repair: $(ECO_DIR)/5_2_repair.odb
eco-final: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/1_synth.v: $(ECO_SRC)/patched flow/synth.tcl flow/map_logic.tcl $(LIBRARY)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco synth"
	@$(call ECO_RUN,synth,env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(PATCHED_RTL)" yosys -c flow/synth.tcl)
	@tail -n 5 $(ECO_REPORTS)/synth_stat.txt

$(ECO_DIR)/patched_mapped.json: $(ECO_DIR)/1_synth.v eco/eco_netlists.tcl $(LIBRARY)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco netlists"
	@$(call ECO_RUN,eco_netlists,env ECO_DIR=$(ECO_DIR) FROZEN_RTL_FILES="$(FROZEN_RTL)" \
	  PATCHED_RTL_FILES="$(PATCHED_RTL)" yosys -c eco/eco_netlists.tcl)
	@test -s $@ || { echo "eco netlists: $@ not written"; exit 1; }

$(ECO_DIR)/eco_cones.tcl: $(ECO_DIR)/patched_mapped.json eco/eco_cones.py eco/cuts eco/eco_cut_map.tcl flow/map_logic.tcl $(ECO_START_NETLIST)
	python3 eco/eco_cones.py $(ECO_DIR) $(ECO_START_NETLIST)
	@head -n 3 $(ECO_DIR)/eco_cones.txt

# the cut's proof seen to fail: a copy of the cones' inputs, with two moved
# pins given each other's new value (ECO_CUT_DAMAGE=1); eco/eco_cones.py must
# stop on the explained flops that are no longer proved
.PHONY: eco-cones-damaged
eco-cones-damaged: $(ECO_DIR)/patched_mapped.json $(ECO_START_NETLIST)
	rm -rf $(ECO_DIR)_damaged
	mkdir -p $(ECO_DIR)_damaged
	for file in frozen_generic.json patched_generic.json frozen_names.json patched_names.json patched_mapped.json; do \
	  ln -s $(abspath $(ECO_DIR))/$$file $(ECO_DIR)_damaged/$$file; done
	@if ECO_CUT_DAMAGE=1 python3 eco/eco_cones.py $(ECO_DIR)_damaged $(ECO_START_NETLIST) > $(ECO_DIR)_damaged.log 2>&1; then \
	  echo "eco cones: the damaged cut was not refused"; exit 1; fi
	@grep -q "not proved equal with the cut" $(ECO_DIR)_damaged.log || \
	  { tail -n 5 $(ECO_DIR)_damaged.log; echo "eco cones: the damaged cut stopped for another reason"; exit 1; }
	@grep "damaged cut\|not proved" $(ECO_DIR)_damaged.log
	@echo "eco cones: the damaged cut is refused"

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/eco_cones.tcl $(ECO_DIR)/1_synth.v eco/eco.tcl flow/grt_layers.tcl flow/legalise.tcl flow/reroute.tcl $(ECO_START) $(LIBRARY)
	@echo "eco place and route on $(ECO_START)"
	@$(call ECO_RUN,eco,env BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(OPENROAD_WIDE) eco/eco.tcl)
	@cat $(ECO_REPORTS)/eco.txt

# the frozen flow's post-route timing repair, on the ECO's database.
# ECO_REPAIR=0 leaves it out: the final stage then takes the ECO's routed
# database as it is (the repair stage takes about 2.7 hours on this design,
# and the start database has already been through it).
ECO_REPAIR ?= 1
ifeq ($(ECO_REPAIR),0)
$(ECO_DIR)/5_2_repair.odb: $(ECO_DIR)/5_route.odb
	@echo "eco repair left out (ECO_REPAIR=0): the routed database goes to the final stage as it is"
	cp $(ECO_DIR)/5_route.odb $@
	cp $(ECO_DIR)/5_route.spef $(ECO_DIR)/5_2_repair.spef
	echo "left out (ECO_REPAIR=0)" > $(ECO_REPORTS)/repair.txt
else
$(ECO_DIR)/5_2_repair.odb: $(ECO_DIR)/5_route.odb flow/repair.tcl flow/reroute.tcl flow/legalise.tcl flow/grt_layers.tcl $(SDC_FILE) $(LIBRARY)
	@echo "eco repair"
	@$(call ECO_RUN,repair,env BUILD_DIR=$(ECO_DIR) $(OPENROAD_WIDE) flow/repair.tcl)
	@cat $(ECO_REPORTS)/repair.txt
endif

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/5_2_repair.odb flow/final.tcl $(LIBRARY)
	@echo "eco final"
	@$(call ECO_RUN,final,env BUILD_DIR=$(ECO_DIR) $(OPENROAD_WIDE) flow/final.tcl)
	@cat $(ECO_REPORTS)/final.txt

# the cells that the ECO and its repair removed, into the [frozen] except list
# of signoff/pfs_eco.toml (a generated list, committed with the ECO's run)
eco-frozen: $(ECO_DIR)/6_final.gds
	python3 scripts/frozen_except.py $(BUILD_DIR)/6_final.v $(ECO_DIR)/6_final.v signoff/pfs_eco.toml

eco-signoff: eco-frozen
	@mkdir -p $(dir $(ECO_OUT))
	@status=0; signoff run signoff/pfs_eco.toml -j $(THREADS) --out $(ECO_OUT) $(SIGNOFF_ARGS) > $(ECO_OUT).log 2>&1 || status=$$?; \
	  tail -n 40 $(ECO_OUT).log; exit $$status

# hand-off views of the ECO's final database, as `make views` writes them for
# the frozen design: abstract LEF, a timing model for each of SS, TT and FF,
# each in a session of its own with its early model, GDS, netlist, SPEF and the SDCs
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib $(ECO_VIEW_DIR)/$(DESIGN)_$(corner)_early.lib) \
  $(ECO_VIEW_DIR)/$(DESIGN).gds $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN).spef \
  $(ECO_VIEW_DIR)/$(DESIGN)_func.sdc $(ECO_VIEW_DIR)/$(DESIGN)_shift.sdc
.PHONY: eco-views eco-check-views
eco-views: $(ECO_VIEWS)

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_DIR)/6_final.gds flow/views.tcl
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_LOGS)
	@$(call ECO_RUN,views_lef,env BUILD_DIR=$(ECO_DIR) VIEW=lef $(OPENROAD) flow/views.tcl)

$(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_DIR)/6_final.gds flow/views.tcl $(SDC_FILE)
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_LOGS)
	@$(call ECO_RUN,views_$*,env BUILD_DIR=$(ECO_DIR) VIEW=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/views.tcl)

$(ECO_VIEW_DIR)/$(DESIGN)_%_early.lib: $(ECO_VIEW_DIR)/$(DESIGN)_%.lib
	@test -s $@ || { echo "eco views: $@ was not written with $<"; exit 1; }

$(ECO_VIEW_DIR)/$(DESIGN).gds $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_VIEW_DIR)/$(DESIGN).spef: $(ECO_VIEW_DIR)/$(DESIGN).%: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_DIR)/6_final.$* $@

$(ECO_VIEW_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

eco-check-views: $(ECO_VIEWS)
	scripts/check_views $(ECO_VIEW_DIR)
