SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 8
export YOSYS_MAX_THREADS := $(NUM_THREADS)
PYTHON ?= python3
B := build

include flow/config.mk

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)) 2>/dev/null)
block_views = $(foreach b,$(BLOCKS_$(1)),$(B)/$(b)/$(b).lef $(B)/$(b)/$(b)_ss.lib $(B)/$(b)/$(b)_tt.lib $(B)/$(b)/$(b)_ff.lib)

# Synthesis also reads the macros of the blocks below, because the block's RTL
# is still elaborated before it is taken as a black box.
synth_env = LEVEL=$(1) OUT_DIR=$(B)/$(1) DESIGN_JSON=$(DESIGN_JSON_$(1)) \
  MACROS="$(sort $(MACROS_$(1)) $(foreach b,$(BLOCKS_$(1)),$(MACROS_$(b))))" BLOCKS="$(BLOCKS_$(1))" \
  $(foreach b,$(BLOCKS_$(1)),BLOCK_LIB_$(b)=$(B)/$(b)/$(b)_ss.lib) \
  SYNTH_VT="$(SYNTH_VT)" ABC_DELAY_PS=$(ABC_DELAY_PS) SCAN_EXCLUDE_MODULES="$(SCAN_EXCLUDE_MODULES)"

flow_env = LEVEL=$(1) OUT_DIR=$(B)/$(1) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
  $(foreach b,$(BLOCKS_$(1)),BLOCK_LIB_$(b)=$(B)/$(b)/$(b)_ss.lib BLOCK_LIB_FF_$(b)=$(B)/$(b)/$(b)_ff.lib BLOCK_LIB_TT_$(b)=$(B)/$(b)/$(b)_tt.lib BLOCK_LEF_$(b)=$(B)/$(b)/$(b).lef) \
  SYNTH_VT="$(SYNTH_VT)" SDC_FILE=$(SDC_$(1)) MIN_LAYER=M2 MAX_LAYER=$(MAX_LAYER_$(1))

repair_env = $(call flow_env,$(1)) SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SHIFT_HOLD_MARGIN_PS=$(SHIFT_HOLD_MARGIN_PS)

place_env = $(call flow_env,$(1)) SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAIN_MAX=$(or $(SCAN_CHAIN_MAX_$(1)),$(SCAN_CHAIN_MAX))

PLATFORM := $(FLOW_HOME)/platforms/asap7
level_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(subst VT,,$(SYNTH_VT)),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(MACROS_$(1)),$(PLATFORM)/lef/$(m).lef) $(foreach b,$(BLOCKS_$(1)),$(B)/$(b)/$(b).lef)

# The top's picture draws each partition from its own DEF, taken at the stage
# its views come from, so it also reads the LEFs of the partition's macros.
image_lefs = $(sort $(call level_lefs,$(1)) $(foreach b,$(BLOCKS_$(1)),$(call level_lefs,$(b))))
image_block_defs = $(foreach b,$(BLOCKS_$(1)),$(B)/$(b)/$(if $(filter place,$(VIEW_STAGE)),place,final).odb)
image_blocks = $(foreach b,$(BLOCKS_$(1)),$(b)=$(B)/$(b)/$(if $(filter place,$(VIEW_STAGE)),place,final).def)

timing_eco_script = $(or $(wildcard flow/$(1)/timing_eco.sh),flow/timing_eco.sh)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

# run_tool LOG COMMAND: the whole output goes to the log, and its end to the
# terminal when the tool fails. The run time goes to the log's last line.
run_tool = start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -n 25 $(1); echo "failed, see $(1)"; exit 1; }; \
  echo "Runtime: $$(( $$(date +%s) - start )) s" | tee -a $(1)

.PHONY: all model bench ci ci-flow check-floorplan clean FORCE
all: place-link_port

model:
	$(MAKE) -C model all

bench:
	$(MAKE) -C tb all

# The views come from the final database with its parasitics. The early top
# runs in CI take them from the placement, with VIEW_STAGE=place.
view_inputs = $(if $(filter place,$(VIEW_STAGE)),$(B)/$(1)/place.odb,$(B)/$(1)/final.odb $(B)/$(1)/final.spef)

# STAGES
# Each stage has a stamp that changes only with the content of its inputs, its
# script and its settings.
define level_rules
.PHONY: picture-$(1) check-final-$(1) final-timing-$(1) signoff-$(1) cts-$(1) grt-$(1) route-$(1) route-eco-$(1) timing-eco-$(1) final-$(1) gds-$(1) synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) place-$(1) views-$(1) early-$(1) early-synth-$(1) check-floorplan-$(1)
synth-$(1): $(B)/$(1)/synth.v
cts-$(1): $(B)/$(1)/cts.odb
picture-$(1): $(B)/$(1)/final.png
grt-$(1): $(B)/$(1)/grt.odb
route-$(1): $(B)/$(1)/route.odb
route-eco-$(1): $(B)/$(1)/route_eco.odb
timing-eco-$(1): $(B)/$(1)/timing_eco.odb
final-$(1): $(B)/$(1)/final.odb
gds-$(1): $(B)/$(1)/final.gds
floorplan-$(1): $(B)/$(1)/floorplan.odb
scan-$(1): $(B)/$(1)/scan.odb
pdn-$(1): $(B)/$(1)/pdn.odb
place-$(1): $(B)/$(1)/place.odb $(B)/$(1)/place_func_full.checked $(B)/$(1)/place_func_half.checked $(B)/$(1)/place.png
views-$(1): $(B)/$(1)/$(1).lef $(B)/$(1)/$(1)_ss.lib $(B)/$(1)/$(1)_tt.lib $(B)/$(1)/$(1)_ff.lib

$(B)/$(1)/synth.stamp: FORCE $(call block_views,$(1))
	@mkdir -p $$(@D)
	@scripts/stamp $$@ $$(call synth_env,$(1)) -- flow/synth.tcl $$(wildcard flow/synth/*.v) \
	  $$(DESIGN_JSON_$(1)) $$(call design_files,$(1)) $$(call block_views,$(1))

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	@$$(call run_tool,$(B)/$(1)/synth.log,$$(call synth_env,$(1)) yosys -c flow/synth.tcl)
	@grep "^Synthesis" $(B)/$(1)/synth.log

$(B)/$(1)/floorplan.stamp: FORCE $(B)/$(1)/synth.v
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl \
	  $$(SDC_$(1)) $(B)/$(1)/synth.v $$(call block_views,$(1))

$(B)/$(1)/floorplan.odb: $(B)/$(1)/floorplan.stamp
	@$$(call run_tool,$(B)/$(1)/floorplan.log,$$(call flow_env,$(1)) $$(OPENROAD) flow/floorplan.tcl)

$(B)/$(1)/scan.stamp: FORCE $(B)/$(1)/floorplan.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/scan_swap.tcl \
	  $(B)/$(1)/floorplan.odb $(B)/$(1)/synth_sync.txt

$(B)/$(1)/scan.odb: $(B)/$(1)/scan.stamp
	@$$(call run_tool,$(B)/$(1)/scan.log,$$(call flow_env,$(1)) $$(OPENROAD) flow/scan_swap.tcl)

$(B)/$(1)/pdn.stamp: FORCE $(B)/$(1)/scan.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/pdn.tcl flow/$(1)/pdn.tcl $(B)/$(1)/scan.odb

$(B)/$(1)/pdn.odb: $(B)/$(1)/pdn.stamp
	@$$(call run_tool,$(B)/$(1)/pdn.log,$$(call flow_env,$(1)) $$(OPENROAD) flow/pdn.tcl)

$(B)/$(1)/place.stamp: FORCE $(B)/$(1)/pdn.odb
	@scripts/stamp $$@ $$(call place_env,$(1)) -- flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl flow/$(1)/pins.tcl \
	  $$(SDC_$(1)) $(B)/$(1)/pdn.odb $(B)/$(1)/synth_sync.txt

$(B)/$(1)/place.odb: $(B)/$(1)/place.stamp
	@$$(call run_tool,$(B)/$(1)/place.log,$$(call place_env,$(1)) $$(OPENROAD) flow/place.tcl)
	@grep -E "^(Scan|Supplies)" $(B)/$(1)/place.log

$(B)/$(1)/cts.stamp: FORCE $(B)/$(1)/place.odb
	@scripts/stamp $$@ $$(call repair_env,$(1)) -- flow/platform.tcl flow/cts.tcl flow/$(1)/cts.tcl flow/shift_hold.tcl $$(wildcard flow/$(1)/shift.tcl flow/$(1)/latency.tcl) \
	  $$(SDC_$(1)) $(B)/$(1)/place.odb

# Shift hold is repaired in a session of its own, since a session keeps the
# constraints of one mode.
$(B)/$(1)/cts.odb: $(B)/$(1)/cts.stamp
	@$$(call run_tool,$(B)/$(1)/cts.log,$$(call repair_env,$(1)) $$(OPENROAD) flow/cts.tcl)
	@$$(call run_tool,$(B)/$(1)/cts_shift.log,$$(call repair_env,$(1)) $$(OPENROAD) flow/shift_hold.tcl)

$(B)/$(1)/grt.stamp: FORCE $(B)/$(1)/cts.odb
	@scripts/stamp $$@ $$(call repair_env,$(1)) -- flow/platform.tcl flow/grt.tcl $$(wildcard flow/$(1)/grt.tcl) $$(SDC_$(1)) $(B)/$(1)/cts.odb

$(B)/$(1)/grt.odb: $(B)/$(1)/grt.stamp
	@$$(call run_tool,$(B)/$(1)/grt.log,$$(call repair_env,$(1)) $$(OPENROAD) flow/grt.tcl)

$(B)/$(1)/route.stamp: FORCE $(B)/$(1)/grt.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/route.tcl $(B)/$(1)/grt.odb

$(B)/$(1)/route.odb: $(B)/$(1)/route.stamp
	@$$(call run_tool,$(B)/$(1)/route.log,$$(call flow_env,$(1)) $$(OPENROAD) flow/route.tcl)

# The last markers of the bounded route are routed again in a stage of their own.
$(B)/$(1)/route_eco.stamp: FORCE $(B)/$(1)/route.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) ROUTE_ECO=$$(ROUTE_ECO_$(1)) -- flow/platform.tcl flow/route_eco.tcl $(B)/$(1)/route.odb

$(B)/$(1)/route_eco.odb: $(B)/$(1)/route_eco.stamp
	@$$(call run_tool,$(B)/$(1)/route_eco.log,$$(call flow_env,$(1)) ROUTE_ECO=$$(ROUTE_ECO_$(1)) $$(OPENROAD) flow/route_eco.tcl)
	@grep "^Route ECO" $(B)/$(1)/route_eco.log

# The last timing and slew misses of the routed database are mended by a
# scripted ECO of its own sessions: physical repair, one route of the nets
# that it touched, then flavour swaps (flow/timing_eco.tcl).
# A level may bring its own steps (flow/LEVEL/timing_eco.sh and .tcl).
$(B)/$(1)/timing_eco.stamp: FORCE $(B)/$(1)/route_eco.odb
	@scripts/stamp $$@ $$(call repair_env,$(1)) TIMING_ECO=$$(TIMING_ECO_$(1)) ECO_SETUP_MARGIN_PS=$$(ECO_SETUP_MARGIN_PS_$(1)) -- flow/platform.tcl flow/timing_eco.tcl $$(call timing_eco_script,$(1)) \
	  $$(wildcard flow/$(1)/timing_eco.tcl) $$(SDC_$(1)) $(B)/$(1)/route_eco.odb

$(B)/$(1)/timing_eco.odb: $(B)/$(1)/timing_eco.stamp
	@$$(call run_tool,$(B)/$(1)/timing_eco.log,$$(call repair_env,$(1)) TIMING_ECO=$$(TIMING_ECO_$(1)) ECO_SETUP_MARGIN_PS=$$(ECO_SETUP_MARGIN_PS_$(1)) \
	  $$(call timing_eco_script,$(1)) $(B)/$(1))
	@grep -E "^Timing ECO (check|route|unbuffer|off)" $(B)/$(1)/timing_eco.log

$(B)/$(1)/final.stamp: FORCE $(B)/$(1)/timing_eco.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/final.tcl $(B)/$(1)/timing_eco.odb

$(B)/$(1)/final.odb: $(B)/$(1)/final.stamp
	@$$(call run_tool,$(B)/$(1)/final.log,$$(call flow_env,$(1)) $$(OPENROAD) flow/final.tcl)

$(B)/$(1)/final.gds: $(B)/$(1)/final.odb $(foreach b,$(BLOCKS_$(1)),$(B)/$(b)/final.gds $(B)/$(b)/$(b).lef)
	@$$(call run_tool,$(B)/$(1)/gds.log,$$(call flow_env,$(1)) flow/gds.sh $(B)/$(1) $(1))

$(B)/$(1)/report.stamp: FORCE $(B)/$(1)/place.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl flow/report.tcl flow/layout_image.py \
	  $$(SDC_$(1)) $(B)/$(1)/place.odb

# The report stays for reading when its checks fail, and only the marker goes.
$(B)/$(1)/place_%.checked: $(B)/$(1)/report.stamp
	@$$(call run_tool,$(B)/$(1)/place_$$*.log,$$(call flow_env,$(1)) STAGE=place MODE=$$* $$(OPENROAD) flow/report.tcl)
	@grep "^Timing" $(B)/$(1)/place_$$*.log
	@touch $$@

$(B)/$(1)/place.png: $(B)/$(1)/report.stamp $$(call image_block_defs,$(1))
	@$$(call run_tool,$(B)/$(1)/place_image.log,klayout -zz -r flow/layout_image.py -rd layout=$(B)/$(1)/place.def -rd image=$$@ \
	  -rd lefs="$$(call image_lefs,$(1))" -rd blocks="$$(call image_blocks,$(1))")

# Pictures of the final layout, full size and small, for runs/pictures.
$(B)/$(1)/final.png: $(B)/$(1)/final.odb $$(call image_block_defs,$(1))
	@$$(call run_tool,$(B)/$(1)/final_image.log,klayout -zz -r flow/layout_image.py -rd layout=$(B)/$(1)/final.def -rd image=$$@ \
	  -rd lefs="$$(call image_lefs,$(1))" -rd blocks="$$(call image_blocks,$(1))")
	@$$(call run_tool,$(B)/$(1)/final_image_small.log,klayout -zz -r flow/layout_image.py -rd layout=$(B)/$(1)/final.def -rd image=$(B)/$(1)/final_small.png \
	  -rd lefs="$$(call image_lefs,$(1))" -rd blocks="$$(call image_blocks,$(1))" -rd width=800)

$(B)/$(1)/final.spef: $(B)/$(1)/final.odb

$(B)/$(1)/views.stamp: FORCE $$(call view_inputs,$(1))
	@scripts/stamp $$@ $$(call flow_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) -- flow/platform.tcl flow/views.tcl $$(VIEWS_SDC_$(1)) $$(call view_inputs,$(1))

$(B)/$(1)/$(1).lef: $(B)/$(1)/views.stamp
	@$$(call run_tool,$(B)/$(1)/views_lef.log,$$(call flow_env,$(1)) VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $$(OPENROAD) flow/views.tcl)

$(B)/$(1)/$(1)_%.lib: $(B)/$(1)/views.stamp
	@$$(call run_tool,$(B)/$(1)/views_$$*.log,$$(call flow_env,$(1)) VIEW=lib VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$* VIEWS_SDC=$$(VIEWS_SDC_$(1)) $$(OPENROAD) flow/views.tcl)

early-$(1): $(B)/$(1)/place.odb
	signoff run $$(SIGNOFF_$(1)) --early $(B)/$(1)/place.odb

early-synth-$(1): $(B)/$(1)/synth.v
	signoff run $$(SIGNOFF_$(1)) --early $(B)/$(1)/synth.v

$(B)/$(1)/check_floorplan.stamp: FORCE $(B)/$(1)/place.odb
	@scripts/stamp $$@ $$(call flow_env,$(1)) -- flow/platform.tcl scripts/check_floorplan.tcl $(B)/$(1)/place.odb

$(B)/$(1)/check_floorplan.checked: $(B)/$(1)/check_floorplan.stamp
	@$$(call run_tool,$(B)/$(1)/check_floorplan.log,$$(call flow_env,$(1)) $$(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(Check|Error)" $(B)/$(1)/check_floorplan.log
	@touch $$@

check-floorplan-$(1): $(B)/$(1)/check_floorplan.checked

# The same floorplan and scan checks on the final database, where the
# partition's utilization is held to the target itself.
check-final-$(1): $(B)/$(1)/final.odb
	@$$(call run_tool,$(B)/$(1)/check_final.log,$$(call flow_env,$(1)) STAGE=final $$(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(Check|Error)" $(B)/$(1)/check_final.log

# Timing of the final database at one corner, from the extracted parasitics.
final-timing-$(1): $(B)/$(1)/final.odb
	@for mode in func_full func_half scan_shift; do for corner in ss ff; do \
	  $$(call run_tool,$(B)/$(1)/final_$$$${mode}_$$$${corner}.log,$$(call flow_env,$(1)) STAGE=final MODE=$$$$mode CORNER=$$$$corner $$(OPENROAD) flow/report.tcl); \
	  grep "^Timing" $(B)/$(1)/final_$$$${mode}_$$$${corner}.log; done; done

# The project's sign-off of the level, every group.
signoff-$(1): $(B)/$(1)/final.gds views-$(1)
	signoff run $$(SIGNOFF_$(1))
endef
$(foreach level,link_port router,$(eval $(call level_rules,$(level))))

# HAND-OFF
# What chip integration receives for each level, written from the final
# database into build/handoff/LEVEL with a manifest. The top rests on the
# partition's views as handed off, so the partition goes first.
.PHONY: handoff handoff-link_port handoff-router
handoff: handoff-link_port handoff-router

handoff-link_port: final-link_port gds-link_port views-link_port
	$(call flow_env,link_port) VIEW_STAGE=$(VIEW_STAGE) VIEWS_SDC=$(VIEWS_SDC_link_port) \
	  LIBERTY_REFERENCE=$(LIBERTY_REFERENCE) scripts/handoff.sh link_port

handoff-router: handoff-link_port final-router gds-router views-router
	$(call flow_env,router) VIEW_STAGE=$(VIEW_STAGE) VIEWS_SDC=$(VIEWS_SDC_router) \
	  LIBERTY_REFERENCE=$(LIBERTY_REFERENCE) scripts/handoff.sh router

# RATE SWITCH
# Netlist simulation of every clock mux switching under traffic, outside CI.
# Each level's SDF is written from its routed database and SPEF. The fault
# case synthesizes the partition again from a patched copy and runs it
# without delays, so it takes the netlists only.
RATE_SWITCH_THREADS ?= 4
rate_switch_netlists = $(B)/router/final.v $(B)/link_port/final.v
rate_switch_tool = openroad -no_init -no_splash -threads $(RATE_SWITCH_THREADS) -exit

$(B)/link_port/final.v: $(B)/link_port/final.odb
$(B)/router/final.v: $(B)/router/final.odb

$(B)/link_port/final_%.sdf: $(B)/link_port/final.odb $(B)/link_port/final.spef tests/rate_switch/write_sdf.tcl
	@$(call run_tool,$(B)/link_port/sdf_$*.log,$(call flow_env,link_port) SDF_CORNER=$* SDF_FILE=$@ \
	  $(rate_switch_tool) tests/rate_switch/write_sdf.tcl)

$(B)/router/final_%.sdf: $(B)/router/final.odb $(B)/router/final.spef $(call block_views,router) tests/rate_switch/write_sdf.tcl
	@$(call run_tool,$(B)/router/sdf_$*.log,$(call flow_env,router) SDF_CORNER=$* SDF_FILE=$@ \
	  $(rate_switch_tool) tests/rate_switch/write_sdf.tcl)

.PHONY: rate-switch rate-switch-ff rate-switch-fault
rate-switch: $(rate_switch_netlists) $(B)/router/final_ss.sdf $(B)/link_port/final_ss.sdf
	OUT_DIR=$(B)/rate_switch RATE_SWITCH_CORNER=ss tests/rate_switch/run.sh $^

rate-switch-ff: $(rate_switch_netlists) $(B)/router/final_ff.sdf $(B)/link_port/final_ff.sdf
	OUT_DIR=$(B)/rate_switch_ff RATE_SWITCH_CORNER=ff tests/rate_switch/run.sh $^

rate-switch-fault: $(rate_switch_netlists)
	OUT_DIR=$(B)/rate_switch_fault RATE_SWITCH_FAULT=tests/cases/rate_switch_mux_bypass.patch \
	  RATE_SWITCH_THREADS=$(RATE_SWITCH_THREADS) tests/rate_switch/run.sh $^

# PROJECT CHECKS
# The checks that the sign-off command leaves to the project, on the final
# databases. Each prints one "Check NAME LEVEL" line and fails on a miss.
clock_tree_env = NUM_THREADS=$(NUM_THREADS) CLOCK_TREE_ODB=$(B)/$(1)/final.odb CLOCK_TREE_PARASITICS=$(B)/$(1)/final.spef \
  CLOCK_TREE_FIGURES=$(B)/$(1)/clock_tree_final.txt

.PHONY: checks check-scan-flush check-four-state check-clock-tree check-flat-timing check-band-cut check-cases
checks: check-scan-flush check-four-state check-clock-tree check-flat-timing check-band-cut check-final-link_port check-final-router

check-scan-flush: $(B)/link_port/final.odb $(B)/router/final.odb
	scripts/scan_flush.sh link_port $(B)/link_port/final.odb $(B)/link_port/scan_chains.txt
	scripts/scan_flush.sh router $(B)/router/final.odb $(B)/router/scan_chains.txt $(B)/link_port/final.odb $(B)/link_port/scan_chains.txt

check-four-state: $(B)/link_port/synth.v $(B)/router/synth.v
	scripts/four_state.sh link_port $(B)/link_port/synth.v
	scripts/four_state.sh router $(B)/router/synth.v $(B)/link_port/synth.v

# The top's figures add each partition's own insertion behind its clock pin.
check-clock-tree: $(B)/link_port/final.odb $(B)/router/final.odb
	$(call flow_env,link_port) $(call clock_tree_env,link_port) $(OPENROAD) scripts/clock_tree.tcl
	$(call flow_env,router) $(call clock_tree_env,router) BLOCK_CLOCK_TREE_link_port=$(B)/link_port/clock_tree_final.txt \
	  $(OPENROAD) scripts/clock_tree.tcl

check-flat-timing: $(B)/link_port/final.odb $(B)/router/final.odb
	LEVEL=router OUT_DIR=$(B)/router MACROS="$(sort $(MACROS_router) $(MACROS_link_port))" BLOCKS= SYNTH_VT="$(SYNTH_VT)" \
	  SDC_FILE=$(SDC_router) NUM_THREADS=$(NUM_THREADS) FLAT_TOP=router FLAT_BLOCKS=link_port \
	  FLAT_NETLIST_link_port=$(B)/link_port/final.v FLAT_NETLIST_router=$(B)/router/final.v \
	  FLAT_SPEF_link_port=$(B)/link_port/final.spef FLAT_SPEF_router=$(B)/router/final.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The band's centre cut under the partitions, wires against tracks per layer
check-band-cut: $(B)/router/final.odb
	$(PYTHON) scripts/band_cut.py $(B)/router/final.def

# Each check fails once on a bad input of its own.
check-cases: $(B)/link_port/final.odb $(B)/link_port/synth.v $(B)/router/final.odb
	tests/cases/band_cut.sh
	$(call flow_env,router) $(OPENROAD) tests/cases/router_east_scan_side.tcl
	$(call flow_env,router) STAGE=east_scan_side $(OPENROAD) scripts/check_floorplan.tcl > $(B)/router/east_scan_side.log 2>&1; \
	  grep "^Error: pin_sides: scan_out\[40\] is on the left edge, not right" $(B)/router/east_scan_side.log
	tests/cases/scan_flush_cut_chain.sh $(B)/link_port/final.odb $(B)/link_port/scan_chains.txt
	tests/cases/four_state_no_reset.sh $(B)/link_port/synth.v
	$(call flow_env,link_port) CLOCK_TREE_ODB=$(B)/link_port/final.odb $(OPENROAD) tests/cases/clock_tree_slow_branch.tcl
	! $(call flow_env,link_port) $(call clock_tree_env,link_port) CLOCK_TREE_ODB=$(B)/link_port/clock_tree_slow_branch.odb \
	  CLOCK_TREE_FIGURES=$(B)/link_port/clock_tree_slow_branch.txt $(OPENROAD) scripts/clock_tree.tcl

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks. Every step runs even when one before it
# failed, and each step's exit status is kept beside its log; the target
# then exits non-zero unless both levels give SIGNOFF PASS and every check
# passes (scripts/signoff_verdict.sh). The partition's sign-off runs beside
# the top's build, and the checks beside the top's sign-off, which reads
# nothing that they write; each step's start is stamped in
# build/signoff_times.txt.
.PHONY: signoff
signoff:
	@mkdir -p $(B)
	@rm -f $(B)/signoff_*.status $(B)/signoff_*.log $(B)/checks.log
	@echo "start partition $$(date -u +%FT%TZ)" > $(B)/signoff_times.txt
	-$(MAKE) gds-link_port views-link_port; echo $$? > $(B)/signoff_build_link_port.status
	@echo "start top, partition sign-off beside it $$(date -u +%FT%TZ)" >> $(B)/signoff_times.txt
	-{ signoff run $(SIGNOFF_link_port) > $(B)/signoff_link_port.log 2>&1; echo $$? > $(B)/signoff_link_port.status; \
	  echo "end partition sign-off $$(date -u +%FT%TZ)" >> $(B)/signoff_times.txt; } & \
	$(MAKE) gds-router; echo $$? > $(B)/signoff_build_router.status; wait
	@echo "start top sign-off and checks $$(date -u +%FT%TZ)" >> $(B)/signoff_times.txt
	-{ signoff run $(SIGNOFF_router) > $(B)/signoff_router.log 2>&1; echo $$? > $(B)/signoff_router.status; \
	  echo "end top sign-off $$(date -u +%FT%TZ)" >> $(B)/signoff_times.txt; } & \
	$(MAKE) -k checks > $(B)/checks.log 2>&1; echo $$? > $(B)/signoff_checks.status; \
	echo "end checks $$(date -u +%FT%TZ)" >> $(B)/signoff_times.txt; wait
	-@grep -h "^SIGNOFF" $(B)/signoff_link_port.log $(B)/signoff_router.log
	-@grep -h "^Check" $(B)/checks.log
	@cat $(B)/signoff_times.txt
	@scripts/signoff_verdict.sh $(B)

# CI
# The main partition goes through placement with its checks, the top through
# synthesis, and both levels through the early sign-off of their constraints.
check-floorplan: check-floorplan-link_port

ci-flow: place-link_port

ci:
	scripts/ci.sh

clean:
	rm -f $(B)/link_port/*.* $(B)/router/*.*

FORCE:
