SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
DESIGN_JSON ?= design.json
BUILD ?= build/pfr
# results repeat exactly only at one thread count
THREADS = 12

ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/pfr/base
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# one job: the flow's synthesis steps write shared files (mem.json) and race under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) DONT_USE_CELLS='$(DONT_USE)'
RTL_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON) 2>/dev/null)
STAGE = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

export BUILD
export THREADS
export FLOW_HOME

.PHONY: synth floorplan pdn place cts route eco final clock-checks clock-tree-record macro-tables port-hold-tables views compare-views own-checks signoff check-floorplan early function model ci clean FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb

# stage keys change only with the content of a stage's inputs, not their paths or dates
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
endef

$(BUILD)/synth.key: FORCE
	$(call stage_key,flow/config.mk flow/synth_arrays.tcl constraints/pfr_func.sdc $(DESIGN_JSON) $(RTL_FILES),$(DONT_USE))

$(BUILD)/floorplan.key: $(BUILD)/synth.key FORCE
	$(call stage_key,$< flow/common.tcl flow/floorplan.tcl flow/pins.tcl)

$(BUILD)/pdn.key: $(BUILD)/floorplan.key FORCE
	$(call stage_key,$< flow/pdn.tcl)

$(BUILD)/global.key: $(BUILD)/pdn.key FORCE
	$(call stage_key,$< flow/common.tcl flow/global_place.tcl flow/pins.tcl flow/scan.tcl constraints/pfr_func.sdc)

$(BUILD)/place.key: $(BUILD)/global.key FORCE
	$(call stage_key,$< flow/common.tcl flow/place.tcl constraints/pfr_func.sdc constraints/pfr_shift.sdc)

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/pfr/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/1_synth.v
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.key $(BUILD)/2_1_floorplan.odb
	$(STAGE) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_2_pdn.log

$(BUILD)/3_1_global.odb: $(BUILD)/global.key $(BUILD)/2_2_pdn.odb
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global.log

$(BUILD)/3_place.odb: $(BUILD)/place.key $(BUILD)/3_1_global.odb
	$(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# the placement that the floorplan check and the early run judge; CI stops at global placement
CHECKED_PLACEMENT ?= $(BUILD)/3_place.odb
FLOORPLAN_CHECK_ARGS ?=

check-floorplan: $(CHECKED_PLACEMENT)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --db $< --synth $(BUILD)/1_synth.v $(FLOORPLAN_CHECK_ARGS)

early: $(CHECKED_PLACEMENT)
	signoff run signoff/pfr.toml --early $< --out build/signoff/early

# testbench, mutants, coverage, design file and lock on the sources alone
function:
	signoff run signoff/pfr.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# Murphi models, outside CI
model:
	model/murphi/run

# the README's test command. The checks on the sources run beside synthesis and the flow up to
# global placement, then the floorplan check and the early run take that placement side by side.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=line CHECKED_PLACEMENT=$(BUILD)/3_1_global.odb \
	  FLOORPLAN_CHECK_ARGS=--global-placement function check-floorplan early

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds

$(BUILD)/cts.key: $(BUILD)/place.key FORCE
	$(call stage_key,$< flow/common.tcl flow/cts.tcl flow/clock_leaves.tcl constraints/pfr_func.sdc)

$(BUILD)/route.key: $(BUILD)/cts.key FORCE
	$(call stage_key,$< flow/route.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/cts.key $(BUILD)/3_place.odb
	$(STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(BUILD)/5_route.odb: $(BUILD)/route.key $(BUILD)/4_cts.odb
	$(STAGE) flow/route.tcl 2>&1 | tee $(BUILD)/5_route.log

$(BUILD)/eco.key: $(BUILD)/route.key FORCE
	$(call stage_key,$< flow/common.tcl flow/eco.tcl flow/clock_leaves.tcl flow/eco_edit.tcl flow/eco_recheck.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/names.tcl constraints/pfr_func.sdc)

$(BUILD)/final.key: $(BUILD)/eco.key FORCE
	$(call stage_key,$< flow/common.tcl flow/final.tcl flow/names.tcl constraints/pfr_func.sdc)

# the last setup, hold and slew misses mended on the routed database with its own parasitics, the
# database copied unchanged when nothing misses, and hold checked again once the edits are routed
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.key $(BUILD)/5_route.odb
	$(STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log || { rm -f $@; exit 1; }
	$(STAGE) flow/eco_recheck.tcl 2>&1 | tee $(BUILD)/5_3_eco_recheck.log || { rm -f $@; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/final.key $(BUILD)/5_3_eco.odb
	$(STAGE) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log

# the project's clock checks on the final database; each runs, and the target fails if any missed
clock-checks: $(BUILD)/6_final.gds
	status=0; \
	CHECK_DB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/6_final.spef SPEF_FF=$(BUILD)/6_final.spef $(STAGE) scripts/clock_skew.tcl || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb SPEF_SS=$(BUILD)/6_final.spef SPEF_FF=$(BUILD)/6_final.spef $(STAGE) scripts/clock_insertion.tcl || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb $(STAGE) scripts/hold_buffers.tcl || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb $(STAGE) scripts/vt_mix.tcl || status=1; \
	for mode in func shift; do \
	  CHECK_DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef MODE=$$mode CORNER=ff $(STAGE) scripts/hold_margin.tcl || status=1; done; \
	$(MAKE) --no-print-directory clock-tree-record || status=1; \
	exit $$status

# skew and insertion delay of the tree alone, after the clock stage on placement estimates and after
# routing on its extraction, beside the final figures that the ECO's useful skew changes; a record,
# which fails only where a figure is missing
clock-tree-record: $(BUILD)/5_3_eco.odb
	: > $(BUILD)/clock_tree.txt; \
	for stage in 4_cts 5_route; do \
	  spef=; [ $$stage = 5_route ] && spef="SPEF_SS=$(BUILD)/5_3_eco_routed.spef SPEF_FF=$(BUILD)/5_3_eco_routed.spef"; \
	  for script in clock_skew clock_insertion; do \
	    env CHECK_DB=$(BUILD)/$$stage.odb $$spef $(STAGE) scripts/$$script.tcl > $(BUILD)/clock_tree_$$stage.$$script.log 2>&1; \
	    grep -E "^clock_(skew|insertion)_ps " $(BUILD)/clock_tree_$$stage.$$script.log | sed "s/^/$$stage /" >> $(BUILD)/clock_tree.txt || exit 1; \
	  done; \
	done; \
	cat $(BUILD)/clock_tree.txt

# clock arrival and worst hold slack at every macro, a hand-off table
macro-tables: $(BUILD)/macro_clock_ss.tsv
$(BUILD)/macro_clock_ss.tsv: $(BUILD)/6_final.gds scripts/macro_clock_table.tcl scripts/one_corner.tcl
	for corner in ss ff; do CORNER=$$corner CHECK_DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef \
	  TABLE=$(BUILD)/macro_clock_$$corner.tsv $(STAGE) scripts/macro_clock_table.tcl || exit 1; done

# worst hold slack at each interface's inputs and outputs, in both modes at SS, TT and FF, a
# hand-off table; one session a corner and mode
port-hold-tables: $(BUILD)/port_hold.tsv
$(BUILD)/port_hold.tsv: $(BUILD)/6_final.gds scripts/port_hold_table.tcl scripts/one_corner.tcl
	for mode in func shift; do for corner in ss tt ff; do CORNER=$$corner MODE=$$mode CHECK_DB=$(BUILD)/6_final.odb \
	  SPEF=$(BUILD)/6_final.spef TABLE=$(BUILD)/port_hold_$${corner}_$$mode.tsv $(STAGE) scripts/port_hold_table.tcl \
	  > $(BUILD)/port_hold_$${corner}_$$mode.log 2>&1 || { cat $(BUILD)/port_hold_$${corner}_$$mode.log; exit 1; }; done; done
	{ echo "# generated by scripts/port_hold_table.tcl (make port-hold-tables) from 6_final.odb and 6_final.spef"; \
	  sed -n 2p $(BUILD)/port_hold_ss_func.tsv; \
	  for mode in func shift; do for corner in ss tt ff; do tail -n +3 $(BUILD)/port_hold_$${corner}_$$mode.tsv; done; done; \
	} > $@.part && mv $@.part $@

# hand-off views: layout, the SDC of each mode, and the late and early timing models of each corner.
# The two corners' model sessions run side by side, about 2.5 GB each.
views: $(BUILD)/6_final.gds macro-tables port-hold-tables
	VIEW=layout $(STAGE) flow/views.tcl 2>&1 | tee $(BUILD)/views_layout.log
	for mode in func shift; do \
	  VIEW=sdc MODE=$$mode $(STAGE) flow/views.tcl 2>&1 | tee $(BUILD)/views_sdc_$$mode.log || exit 1; done
	status=0; \
	VIEW=model CORNER=ss $(STAGE) flow/views.tcl > $(BUILD)/views_model_ss.log 2>&1 & slow=$$!; \
	VIEW=model CORNER=ff $(STAGE) flow/views.tcl > $(BUILD)/views_model_ff.log 2>&1 & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	cat $(BUILD)/views_model_ss.log $(BUILD)/views_model_ff.log; \
	exit $$status
	cp $(BUILD)/macro_clock_ss.tsv $(BUILD)/macro_clock_ff.tsv $(BUILD)/port_hold.tsv $(BUILD)/views/

# the late and early timing models against the block's own timing with its parasitics, at SS and FF.
# With COMPARE_ARGS=--single-library it times the one library a corner of release 1.0 instead.
COMPARE_ARGS ?=
compare-views: views
	python3 scripts/compare_views.py --views $(BUILD)/views --table $(BUILD)/views/compare_views.tsv $(COMPARE_ARGS)

# the project's own checks on the final netlist
own-checks: $(BUILD)/6_final.gds check-floorplan
	status=0; \
	python3 scripts/shift_sim.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/3_scan_chains.txt || status=1; \
	python3 scripts/xcheck_reset.py --netlist $(BUILD)/6_final.v || status=1; \
	exit $$status

# every result from a clean checkout: layout, views, the project's own checks and the whole sign-off
# run, which runs even where an own check missed; the target fails if anything failed
signoff: $(BUILD)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory -k views compare-views clock-checks own-checks > $(BUILD)/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/pfr.toml -D build=$(BUILD) --out build/signoff/$(notdir $(BUILD)) --record || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
