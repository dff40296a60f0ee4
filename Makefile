# Aomori-PSO implementation flow

SHELL := /bin/bash
LEVEL ?= pso_slice
RTL_DIR ?= rtl
BLOCKS := pso_slice pso_stress
LEVELS := $(BLOCKS) pso_top

OUT := build/$(LEVEL)
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
OPENROAD := openroad -threads 4 -no_init -exit
YOSYS := yosys
export LEVEL RTL_DIR

# OpenROAD draws the layout picture without a display
export QT_QPA_PLATFORM := offscreen

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Inputs named by the level's settings
CFG := flow/$(LEVEL).cfg.tcl
cfg_value = $(shell printf 'source $(CFG)\nputs [set $(1)]\n' | tclsh)
RTL_FILES := $(addprefix $(RTL_DIR)/,$(call cfg_value,rtl_files))
HARD_BLOCKS := $(call cfg_value,hard_blocks)
BLOCK_VIEWS := $(foreach block,$(HARD_BLOCKS),build/$(block)/views/$(block).lef $(foreach corner,SS TT FF,build/$(block)/views/$(block)_$(corner).lib))
COMMON := flow/kit.tcl $(CFG)
SESSION := $(COMMON) flow/session.tcl $(BLOCK_VIEWS)
SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc

# Run an OpenROAD script into its log, and show the log's end when it fails
openroad = $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; exit 1; }

# A stage reruns when the hash of its inputs changes, whatever their dates.
# The stamp is rewritten only when the hash differs, so make's date test then follows content.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "RTL_DIR=$(RTL_DIR)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: FORCE synth scan floorplan pdn global_place place cts global_route route eco eco-touch finish gds abstract blocks ci-flow check-floorplan check-floorplan-bad early clean-level
FORCE:

# Synthesis
$(STAMPS)/synth.hash: flow/synth.tcl $(COMMON) $(RTL_FILES) FORCE
	$(stamp)
$(OUT)/synth.v: $(STAMPS)/synth.hash
	$(YOSYS) -c flow/synth.tcl -q -l $(LOGS)/synth.log
synth: $(OUT)/synth.v

# Scan flop swap
$(STAMPS)/scan.hash: flow/scan.tcl $(SESSION) $(OUT)/synth.v FORCE
	$(stamp)
$(OUT)/2_scan.odb: $(STAMPS)/scan.hash
	$(call openroad,flow/scan.tcl,scan)
scan: $(OUT)/2_scan.odb

# Floorplan, with the hardened blocks' views at the top
$(STAMPS)/floorplan.hash: flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl $(SESSION) $(OUT)/2_scan.odb FORCE
	$(stamp)
$(OUT)/3_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call openroad,flow/floorplan.tcl,floorplan)
floorplan: $(OUT)/3_floorplan.odb

# Power grid
$(STAMPS)/pdn.hash: flow/pdn.tcl flow/pdn_$(LEVEL).tcl $(SESSION) $(OUT)/3_floorplan.odb FORCE
	$(stamp)
$(OUT)/4_pdn.odb: $(STAMPS)/pdn.hash
	$(call openroad,flow/pdn.tcl,pdn)
pdn: $(OUT)/4_pdn.odb

# Global placement and scan stitching
$(STAMPS)/global_place.hash: flow/global_place.tcl $(SESSION) $(SDC_FUNC) $(OUT)/4_pdn.odb FORCE
	$(stamp)
$(OUT)/5_global_place.odb: $(STAMPS)/global_place.hash
	$(call openroad,flow/global_place.tcl,global_place)
global_place: $(OUT)/5_global_place.odb

# Repair, detailed placement, reports and a picture
$(STAMPS)/place.hash: flow/detail_place.tcl flow/image.tcl $(SESSION) $(SDC_FUNC) $(OUT)/5_global_place.odb FORCE
	$(stamp)
$(OUT)/6_place.odb: $(STAMPS)/place.hash
	$(call openroad,flow/detail_place.tcl,detail_place)
	$(call openroad,flow/image.tcl,image)
	@cat $(OUT)/reports/place_summary.txt
place: $(OUT)/6_place.odb

# Clock tree and repair. A level that splits its registers' tree builds the eastern tree first, in a session of its own.
CTS_SPLIT := $(shell printf 'source $(CFG)\nputs [info exists cts_split_x]\n' | tclsh)
$(STAMPS)/cts.hash: flow/cts.tcl flow/cts_split.tcl $(SESSION) $(SDC_FUNC) $(OUT)/6_place.odb FORCE
	$(stamp)
$(OUT)/7_cts.odb: $(STAMPS)/cts.hash
	$(if $(filter 1,$(CTS_SPLIT)),$(call openroad,flow/cts_split.tcl,cts_split))
	$(call openroad,flow/cts.tcl,cts)
	@grep "^cts: setup" $(LOGS)/cts.log
cts: $(OUT)/7_cts.odb

# Global routing and repair
# A level with hardened blocks balances their clocks on global routes first, in a session of its own.
$(STAMPS)/global_route.hash: flow/global_route.tcl $(if $(HARD_BLOCKS),flow/route_balance.tcl flow/eco_blocks.tcl) $(SESSION) $(SDC_FUNC) $(OUT)/7_cts.odb FORCE
	$(stamp)
$(OUT)/8_global_route.odb: $(STAMPS)/global_route.hash
	$(if $(HARD_BLOCKS),$(call openroad,flow/route_balance.tcl,route_balance))
	$(call openroad,flow/global_route.tcl,global_route)
	@grep "^global_route: setup" $(LOGS)/global_route.log
global_route: $(OUT)/8_global_route.odb

# Detailed routing
$(STAMPS)/detail_route.hash: flow/detail_route.tcl $(SESSION) $(OUT)/8_global_route.odb FORCE
	$(stamp)
$(OUT)/9_route.odb: $(STAMPS)/detail_route.hash
	$(call openroad,flow/detail_route.tcl,detail_route)
route: $(OUT)/9_route.odb

# ECO on the routed database: the last slew, load, setup and hold misses on extracted wires
# The detailed route runs in up to three sessions: one that stops on a pin without an access point exits with 3.
# A touch-up then repairs what that route left on its own extraction, and routes only the nets that it changed.
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/eco_touch.tcl flow/eco_touch_route.tcl eco/b0_nets.tcl flow/extract.tcl \
  $(if $(HARD_BLOCKS),flow/eco_blocks.tcl flow/eco_launch.tcl flow/eco_slew.tcl flow/eco_clock.tcl)
$(STAMPS)/eco.hash: $(ECO_SCRIPTS) $(SESSION) $(SDC_FUNC) $(SDC_SHIFT) $(OUT)/9_route.odb FORCE
	$(stamp)
$(OUT)/9_eco.odb: $(STAMPS)/eco.hash
	@rm -f $(LOGS)/eco_route_*.log
	CHECKPOINT=9_route SPEF=$(OUT)/eco_input.spef $(call openroad,flow/extract.tcl,eco_extract)
	$(call openroad,flow/eco.tcl,eco)
	ECO_MODE=shift $(call openroad,flow/eco.tcl,eco_shift)
	@input=9_eco_placed; for attempt in 1 2 3; do \
	  ECO_INPUT=$$input $(OPENROAD) flow/eco_route.tcl > $(LOGS)/eco_route_$$attempt.log 2>&1; status=$$?; \
	  grep "^eco_route:" $(LOGS)/eco_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then tail -n 20 $(LOGS)/eco_route_$$attempt.log; exit 1; fi; \
	  input=9_eco_retry; \
	done
	@grep -h "^eco:" $(LOGS)/eco.log $(LOGS)/eco_shift.log $(LOGS)/eco_route_*.log
	@for round in 1 2; do \
	  $(MAKE) --no-print-directory eco-touch TOUCH_ROUND=$$round || exit 1; \
	  [ -f $(OUT)/touch_rerouted ] || break; \
	done
	@$(if $(HARD_BLOCKS),$(MAKE) --no-print-directory eco-clock,true)

# At a level with hardened blocks, every clock sink at TT against sign-off's clock limit (flow/eco_clock.tcl). A sink
# that it moves onto a leaf buffer changes two clock nets, which are routed again as a touch-up's nets are; a
# touch-up round on the new extraction then repairs the timing that the move changed, and the check runs again.
.PHONY: eco-clock
eco-clock:
	@rm -f $(OUT)/clock_changed $(LOGS)/clock_route_*.log
	CHECKPOINT=9_eco SPEF=$(OUT)/clock_input.spef $(call openroad,flow/extract.tcl,clock_extract)
	$(call openroad,flow/eco_clock.tcl,clock)
	@grep -h "^eco_clock:" $(LOGS)/clock.log
	@if [ -f $(OUT)/clock_changed ]; then for attempt in 1 2 3 4; do \
	  TOUCH_ATTEMPT=$$attempt $(OPENROAD) flow/eco_touch_route.tcl > $(LOGS)/clock_route_$$attempt.log 2>&1; status=$$?; \
	  grep "^eco_touch_route:" $(LOGS)/clock_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -n 20 $(LOGS)/clock_route_$$attempt.log; exit 1; fi; \
	done; \
	$(MAKE) --no-print-directory eco-touch TOUCH_ROUND=3 || exit 1; \
	CHECKPOINT=9_eco SPEF=$(OUT)/clock_input.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/clock_extract_after.log 2>&1 || exit 1; \
	ECO_CLOCK_CHECK=1 $(OPENROAD) flow/eco_clock.tcl > $(LOGS)/clock_after.log 2>&1 || { tail -n 20 $(LOGS)/clock_after.log; exit 1; }; \
	grep -h "^eco_clock:" $(LOGS)/clock_after.log; fi
	@rm -f $(OUT)/clock_input.spef $(OUT)/clock_changed

# The stage on a damaged copy of the level's routed ECO database (tests/cases/eco_clock_bad), in a scratch tree
.PHONY: eco-clock-bad
eco-clock-bad: $(OUT)/9_eco.odb
	tests/cases/eco_clock_bad/run.sh $(LEVEL)

# A touch-up round whose route changed nets is followed by a second round on its own extraction. In the fourth
# release run the top's touch-up route stopped three times and took the wires off 580 nets, and 2 pins then read
# up to 179.6 ps of slew at sign-off, which no round had seen.
TOUCH_ROUND ?= 1
TOUCH_TAG := $(if $(filter-out 1,$(TOUCH_ROUND)),_round$(TOUCH_ROUND))
eco-touch:
	@rm -f $(OUT)/touch_changed $(OUT)/touch_rerouted $(LOGS)/touch_route$(TOUCH_TAG)_*.log
	CHECKPOINT=9_eco SPEF=$(OUT)/touch_input.spef $(call openroad,flow/extract.tcl,touch_extract$(TOUCH_TAG))
	$(call openroad,flow/eco_touch.tcl,touch$(TOUCH_TAG))
	TOUCH_MODE=shift $(call openroad,flow/eco_touch.tcl,touch_shift$(TOUCH_TAG))
	@grep -h "^eco_touch:" $(LOGS)/touch$(TOUCH_TAG).log $(LOGS)/touch_shift$(TOUCH_TAG).log
	@if [ -f $(OUT)/touch_changed ]; then for attempt in 1 2 3 4; do \
	  TOUCH_ATTEMPT=$$attempt $(OPENROAD) flow/eco_touch_route.tcl > $(LOGS)/touch_route$(TOUCH_TAG)_$$attempt.log 2>&1; status=$$?; \
	  grep "^eco_touch_route:" $(LOGS)/touch_route$(TOUCH_TAG)_$$attempt.log; \
	  if [ $$status -eq 0 ]; then touch $(OUT)/touch_rerouted; break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -n 20 $(LOGS)/touch_route$(TOUCH_TAG)_$$attempt.log; exit 1; fi; \
	done; fi
	@rm -f $(OUT)/touch_input.spef $(OUT)/9_touch.odb $(OUT)/touch_changed
eco: $(OUT)/9_eco.odb

# Fill, final views and parasitics
$(STAMPS)/finish.hash: flow/finish.tcl $(SESSION) $(OUT)/9_eco.odb FORCE
	$(stamp)
$(OUT)/final.odb: $(STAMPS)/finish.hash
	$(call openroad,flow/finish.tcl,finish)
	LEVEL=$(LEVEL) STAGE=final $(call openroad,flow/image.tcl,image_final)
finish: $(OUT)/final.odb

# GDS from the final DEF, the kit's cell drawings and the hardened blocks' own GDS
GDS_BLOCKS := $(foreach block,$(HARD_BLOCKS),build/$(block)/final.gds)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py $(GDS_BLOCKS)
	GDS_LEFS="$(shell printf 'source flow/kit.tcl\nsource $(CFG)\nputs [concat $$kit_tech_lef [kit_cell_lefs $$synth_vts] [lmap m $$macro_masters {kit_macro_lef $$m}]]\n' | tclsh) $(foreach block,$(HARD_BLOCKS),$(abspath build/$(block)/views/$(block).lef))" \
	GDS_CELLS="$(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" GDS_BLOCKS="$(abspath $(GDS_BLOCKS))" GDS_ALLOW_EMPTY='^fakeram' \
	  $(PYTHON_EXE) flow/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(OUT)/final.def $@ $(call cfg_value,top_module) > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
gds: $(OUT)/final.gds

# Abstract and timing views of a hardened block, one corner per session
$(STAMPS)/abstract.hash: flow/abstract.tcl flow/view_derate.tcl constraints/pso_top.func.sdc $(SESSION) $(SDC_FUNC) $(OUT)/final.odb FORCE
	$(stamp)
$(OUT)/views/$(LEVEL).lef: $(STAMPS)/abstract.hash
	@mkdir -p $(OUT)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(call openroad,flow/abstract.tcl,abstract_$$corner); \
	done
abstract: $(OUT)/views/$(LEVEL).lef

# Views of the hardened blocks that the top reads
ifneq ($(HARD_BLOCKS),)
$(BLOCK_VIEWS) $(GDS_BLOCKS): blocks
blocks:
	for block in $(HARD_BLOCKS); do $(MAKE) abstract gds LEVEL=$$block || exit 1; done
endif

# Floorplan and scan targets on the placed database
check-floorplan: $(OUT)/6_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep check_floorplan; exit $${PIPESTATUS[0]}

# The check must reject the damaged copy that tests/cases/floorplan_bad makes, on each damaged item
check-floorplan-bad: $(OUT)/6_place.odb
	$(call openroad,tests/cases/floorplan_bad/damage.tcl,floorplan_bad)
	@if CHECK_DB=$(OUT)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; \
	fi
	@while read -r item; do \
	  grep -q "FAIL $$item" $(LOGS)/check_floorplan_bad.log || { echo "check-floorplan-bad: $$item was not rejected"; exit 1; }; \
	  echo "check-floorplan-bad: $$item rejected"; \
	done < <(cat tests/cases/floorplan_bad/expected.txt $(wildcard tests/cases/floorplan_bad/expected_$(LEVEL).txt))

# Landing checks: pso_slice through global placement
ci-flow:
	$(MAKE) global_place LEVEL=pso_slice
	for mode in shift func; do \
	  LEVEL=pso_slice MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > build/pso_slice/logs/ci_$$mode.log 2>&1; \
	  status=$$?; grep "^ci:" build/pso_slice/logs/ci_$$mode.log; test $$status -eq 0 || exit 1; \
	done

# signoff's early checks on the most advanced placed database, or on the netlist where the level is not placed
EARLY_INPUT ?= $(firstword $(wildcard $(OUT)/6_place.odb $(OUT)/5_global_place.odb) $(OUT)/synth.v)
early:
	@test -f signoff/$(LEVEL).toml || { echo "early: signoff/$(LEVEL).toml does not exist"; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

clean-level:
	rm -rf $(OUT)

# Sign-off: every level to GDS, B0 by ECO on each routed A0 database, the signoff command at each level and revision,
# then the project's own checks. The steps run in four phases, side by side within a phase, each flow at four threads,
# with at most two detailed routes at once, since two partition routes and a top route together outgrow the memory:
#   1. both partitions' A0 flows
#   2. the top's A0 flow; beside it the partitions' B0 ECOs, one after the other, then their B0 sign-off; beside
#      both the partitions' A0 sign-off
#   3. the top's B0 ECO; beside it the top's A0 sign-off, and beside both the project's own A0 checks
#   4. the top's B0 sign-off, and beside it the own B0 checks
# A failed build stops the run; a failed check does not, and the run fails at its end (build/signoff_status lists them).
SIGNOFF_ARGS ?= --record -j 8
SIGNOFF_SIDE_ARGS ?= --record -j 4
SIGNOFF_STATUS := build/signoff_status
.PHONY: signoff signoff-runs own-signoff-checks a0-pso_slice a0-pso_stress a0-pso_top b0-partitions b0-pso_top-build \
  signoff-phase2-b0 signoff-phase2-checks signoff-phase3-top signoff-phase3-own signoff-phase4-top signoff-phase4-own
signoff:
	@mkdir -p build; rm -f $(SIGNOFF_STATUS); touch $(SIGNOFF_STATUS)
	$(MAKE) -j2 a0-pso_slice a0-pso_stress
	$(MAKE) -j3 a0-pso_top signoff-phase2-b0 signoff-phase2-checks
	$(MAKE) -j3 b0-pso_top-build signoff-phase3-top signoff-phase3-own
	$(MAKE) -j2 signoff-phase4-top signoff-phase4-own
	@cat $(SIGNOFF_STATUS)
	@! grep -q " FAIL$$" $(SIGNOFF_STATUS)
a0-pso_slice a0-pso_stress:
	$(MAKE) gds abstract LEVEL=$(@:a0-%=%)
a0-pso_top:
	$(MAKE) -o blocks gds LEVEL=pso_top
b0-partitions:
	for block in $(BLOCKS); do $(MAKE) b0-views b0-gds LEVEL=$$block || exit 1; done
b0-pso_top-build:
	$(MAKE) b0-eco b0-gds LEVEL=pso_top

# One step of the run: its name, then the command, whose status goes to the status list
signoff_step = if $(2); then echo "$(1) PASS" >> $(SIGNOFF_STATUS); else echo "$(1) FAIL" >> $(SIGNOFF_STATUS); fi
signoff-phase2-b0: b0-partitions
	@for config in pso_slice_b0 pso_stress_b0; do \
	  $(call signoff_step,signoff:$$config,signoff run signoff/$$config.toml $(SIGNOFF_SIDE_ARGS)); \
	done
signoff-phase2-checks:
	@for config in pso_slice pso_stress; do \
	  $(call signoff_step,signoff:$$config,signoff run signoff/$$config.toml $(SIGNOFF_SIDE_ARGS)); \
	done
signoff-phase3-top:
	@$(call signoff_step,signoff:pso_top,signoff run signoff/pso_top.toml $(SIGNOFF_ARGS))
signoff-phase3-own:
	@$(call signoff_step,own-signoff-checks,$(MAKE) own-signoff-checks)
signoff-phase4-top:
	@$(call signoff_step,signoff:pso_top_b0,signoff run signoff/pso_top_b0.toml $(SIGNOFF_ARGS))
signoff-phase4-own:
	@$(call signoff_step,b0-checks,$(MAKE) b0-checks)
	@$(call signoff_step,b0-checks-bad,$(MAKE) b0-checks-bad)
signoff-runs:
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; done; \
	exit $$status
own-signoff-checks:
	status=0; \
	for check in scan-shift scan-shift-bad scan-ports scan-ports-bad xcheck xcheck-bad axi-reset-bad own-checks own-checks-bad; do $(MAKE) $$check || status=1; done; \
	exit $$status

# Hand-off views of every level in both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner
# and SDC for each mode, with the B0 ECO scripts, in build/<level>/handoff/a0 and b0
.PHONY: handoff
handoff:
	for level in $(LEVELS); do $(MAKE) abstract LEVEL=$$level || exit 1; done
	$(MAKE) b0
	$(MAKE) b0-views LEVEL=pso_top
	for level in $(LEVELS); do \
	  scripts/handoff.sh $$level a0 build/$$level || exit 1; \
	  scripts/handoff.sh $$level b0 build/$${level}_b0 || exit 1; \
	done

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

include model/murphi/Makefile.inc
include scripts/own_checks_sim.mk
include scripts/own_checks_phys.mk
include scripts/b0.mk
