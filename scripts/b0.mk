# B0 revision: an ECO on each level's routed A0 database, then its views, sign-off and own checks

SHELL := /bin/bash
B0_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# Output of a level goes to build/<level>_b0; B0_PREFIX gives a scratch folder, build/<prefix><level>_b0
B0_PREFIX ?=
B0_START ?= build/$(LEVEL)
B0_OUT := build/$(B0_PREFIX)$(LEVEL)_b0
B0_LOGS := $(B0_OUT)/logs
B0_OPENROAD := openroad -threads 4 -no_init -exit
B0_ENV = LEVEL=$(LEVEL) B0_PREFIX=$(B0_PREFIX) B0_START=$(B0_START)
B0_SESSION := eco/b0_session.tcl eco/b0_nets.tcl flow/kit.tcl flow/$(LEVEL).cfg.tcl
B0_SDC := constraints/b0/$(LEVEL).func.sdc constraints/b0/$(LEVEL).shift.sdc
B0_BLOCK_VIEWS := $(foreach block,$(HARD_BLOCKS),build/$(B0_PREFIX)$(block)_b0/views/$(block).lef)
B0_BLOCK_LIBS := $(foreach block,$(HARD_BLOCKS),$(foreach corner,SS TT FF,build/$(B0_PREFIX)$(block)_b0/views/$(block)_$(corner).lib))
B0_STAMPS := $(B0_OUT)/stamps

# A B0 stage reruns when the hash of its inputs changes, whatever their dates, as A0's stages do: a checkout laid
# anew dates every script after the build folder. The stamp is rewritten only when the hash differs. The first
# argument names inputs that are hashed without being make prerequisites (the blocks' Liberty views).
define b0_stamp
	@mkdir -p $(B0_STAMPS) $(B0_LOGS)
	@{ echo "B0_START=$(B0_START)"; sha256sum $(filter-out FORCE,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) B0: $(notdir $(basename $@)) inputs changed"; fi
endef

# Run an ECO script into its log, and show the log's end when it fails
b0_run = $(B0_ENV) $(1) $(B0_OPENROAD) $(2) > $(B0_LOGS)/$(3).log 2>&1 || { tail -n 20 $(B0_LOGS)/$(3).log; exit 1; }

.PHONY: b0 b0-eco b0-gds b0-views b0-blocks b0-signoff b0-checks b0-checks-bad

# Repair in func, then in shift, then detailed routing in up to three sessions: one that stops on a pin
# without an access point exits with 3, and the last routes every data net
$(B0_STAMPS)/routed.hash: eco/b0_repair.tcl eco/b0_route.tcl flow/eco_slew.tcl $(B0_SESSION) $(B0_SDC) $(B0_START)/final.odb $(B0_START)/final.spef $(B0_BLOCK_VIEWS) FORCE
	$(call b0_stamp,$(B0_BLOCK_LIBS))
$(B0_OUT)/b0_routed.odb: $(B0_STAMPS)/routed.hash
	@mkdir -p $(B0_LOGS)
	@rm -f $(B0_LOGS)/b0_route_*.log
	$(call b0_run,B0_MODE=func,eco/b0_repair.tcl,b0_func)
	$(call b0_run,B0_MODE=shift,eco/b0_repair.tcl,b0_shift)
	@grep -h "^b0:" $(B0_LOGS)/b0_func.log $(B0_LOGS)/b0_shift.log
	@for attempt in 1 2 3 4 5; do \
	  $(B0_ENV) B0_ATTEMPT=$$attempt $(B0_OPENROAD) eco/b0_route.tcl > $(B0_LOGS)/b0_route_$$attempt.log 2>&1; status=$$?; \
	  grep "^b0_route:" $(B0_LOGS)/b0_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(B0_LOGS)/b0_route_$$attempt.log; exit 1; fi; \
	done

# Touch-up on the routed database's own extraction: repair in func, then in shift, and route the changed nets
# in up to five sessions, each of which exits with 3 where it stops on a pin without an access point. A round
# whose route changed nets is followed by a second round on the touched database's own extraction.
$(B0_STAMPS)/touched.hash: $(B0_OUT)/b0_routed.odb eco/b0_extract.tcl eco/b0_touch.tcl eco/b0_touch_route.tcl $(B0_SESSION) $(B0_SDC) FORCE
	$(call b0_stamp,$(B0_BLOCK_LIBS))
$(B0_OUT)/b0_touched.odb: $(B0_STAMPS)/touched.hash
	@rm -f $(B0_OUT)/b0_touched.odb
	@for round in 1 2; do \
	  $(MAKE) --no-print-directory b0-touch-round B0_TOUCH_ROUND=$$round || exit 1; \
	  [ -f $(B0_OUT)/b0_touch_rerouted ] || break; \
	done
	@test -f $@ || { echo "b0_touch: no touched database written"; exit 1; }

B0_TOUCH_ROUND ?= 1
B0_TOUCH_TAG := $(if $(filter-out 1,$(B0_TOUCH_ROUND)),_round$(B0_TOUCH_ROUND))
B0_TOUCH_INPUT := $(if $(filter-out 1,$(B0_TOUCH_ROUND)),b0_touched,b0_routed)
.PHONY: b0-touch-round
b0-touch-round:
	@rm -f $(B0_OUT)/b0_touch_changed $(B0_OUT)/b0_touch_rerouted $(B0_LOGS)/b0_touch_route$(B0_TOUCH_TAG)_*.log
	$(call b0_run,B0_EXTRACT=$(B0_TOUCH_INPUT),eco/b0_extract.tcl,b0_touch_extract$(B0_TOUCH_TAG))
	$(call b0_run,B0_MODE=func B0_TOUCH_INPUT=$(B0_TOUCH_INPUT),eco/b0_touch.tcl,b0_touch_func$(B0_TOUCH_TAG))
	$(call b0_run,B0_MODE=shift B0_TOUCH_INPUT=$(B0_TOUCH_INPUT),eco/b0_touch.tcl,b0_touch_shift$(B0_TOUCH_TAG))
	@grep -h "^b0_touch:" $(B0_LOGS)/b0_touch_func$(B0_TOUCH_TAG).log $(B0_LOGS)/b0_touch_shift$(B0_TOUCH_TAG).log
	@if [ ! -f $(B0_OUT)/b0_touch_changed ]; then \
	  if [ "$(B0_TOUCH_INPUT)" = b0_routed ]; then cp $(B0_OUT)/b0_touch.odb $(B0_OUT)/b0_touched.odb; fi; exit 0; fi; \
	for attempt in 1 2 3 4 5; do \
	  $(B0_ENV) B0_ATTEMPT=$$attempt $(B0_OPENROAD) eco/b0_touch_route.tcl > $(B0_LOGS)/b0_touch_route$(B0_TOUCH_TAG)_$$attempt.log 2>&1; status=$$?; \
	  grep "^b0_touch_route:" $(B0_LOGS)/b0_touch_route$(B0_TOUCH_TAG)_$$attempt.log; \
	  if [ $$status -eq 0 ]; then touch $(B0_OUT)/b0_touch_rerouted; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(B0_LOGS)/b0_touch_route$(B0_TOUCH_TAG)_$$attempt.log; exit 1; fi; \
	done; \
	echo "b0_touch_route: five attempts stopped on pins without an access point"; exit 1

# Fill and final views, then parasitics in a session of their own, then the figures after the ECO
$(B0_STAMPS)/finish.hash: $(B0_OUT)/b0_touched.odb eco/b0_finish.tcl $(B0_SESSION) FORCE
	$(b0_stamp)
$(B0_OUT)/final.odb: $(B0_STAMPS)/finish.hash
	$(call b0_run,,eco/b0_finish.tcl,b0_finish)
$(B0_STAMPS)/extract.hash: $(B0_OUT)/final.odb eco/b0_extract.tcl eco/b0_timing.tcl $(B0_SESSION) $(B0_SDC) FORCE
	$(call b0_stamp,$(B0_BLOCK_LIBS))
$(B0_OUT)/final.spef: $(B0_STAMPS)/extract.hash
	$(call b0_run,,eco/b0_extract.tcl,b0_extract)
	$(call b0_run,B0_MODE=func,eco/b0_timing.tcl,b0_timing_func)
	$(call b0_run,B0_MODE=shift,eco/b0_timing.tcl,b0_timing_shift)
	@grep -h "^b0:" $(B0_LOGS)/b0_timing_func.log $(B0_LOGS)/b0_timing_shift.log
b0-eco: $(B0_OUT)/final.spef

# GDS from the B0 DEF, the kit's cell drawings and the blocks' B0 GDS
B0_BLOCK_GDS := $(foreach block,$(HARD_BLOCKS),build/$(B0_PREFIX)$(block)_b0/final.gds)
$(B0_STAMPS)/gds.hash: $(B0_OUT)/final.odb flow/gds.py $(B0_BLOCK_GDS) FORCE
	$(b0_stamp)
$(B0_OUT)/final.gds: $(B0_STAMPS)/gds.hash
	GDS_LEFS="$(shell printf 'source flow/kit.tcl\nsource $(CFG)\nputs [concat $$kit_tech_lef [kit_cell_lefs $$synth_vts] [lmap m $$macro_masters {kit_macro_lef $$m}]]\n' | tclsh) $(abspath $(B0_BLOCK_VIEWS))" \
	GDS_CELLS="$(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" GDS_BLOCKS="$(abspath $(B0_BLOCK_GDS))" GDS_ALLOW_EMPTY='^fakeram' \
	  $(PYTHON_EXE) flow/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(B0_OUT)/final.def $@ $(call cfg_value,top_module) > $(B0_LOGS)/b0_gds.log 2>&1 || { tail -n 20 $(B0_LOGS)/b0_gds.log; exit 1; }
b0-gds: $(B0_OUT)/final.gds

# Abstract and timing views of a hardened block, one corner per session
$(B0_STAMPS)/views.hash: $(B0_OUT)/final.spef eco/b0_views.tcl flow/view_derate.tcl constraints/pso_top.func.sdc $(B0_SESSION) $(B0_SDC) FORCE
	$(b0_stamp)
$(B0_OUT)/views/$(LEVEL).lef: $(B0_STAMPS)/views.hash
	for corner in SS TT FF; do \
	  $(call b0_run,CORNER=$$corner,eco/b0_views.tcl,b0_views_$$corner); \
	done
b0-views: $(B0_OUT)/views/$(LEVEL).lef

# The blocks' B0 views and GDS, which the top's ECO reads. They are plain prerequisites of the top's rules, so
# that a finished block does not start the top's ECO again.
ifneq ($(HARD_BLOCKS),)
b0-blocks:
	for block in $(HARD_BLOCKS); do $(MAKE) b0-views b0-gds LEVEL=$$block || exit 1; done
endif

# Every level, partitions first
b0:
	$(MAKE) b0-blocks LEVEL=pso_top
	$(MAKE) b0-eco b0-gds LEVEL=pso_top

b0-signoff:
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$${level}_b0.toml $(SIGNOFF_ARGS) || status=1; done; \
	exit $$status

# Own checks of B0. The physical checks read build/<level>/final.*, so B0 is seen through a folder of links.
B0_TREE := build/$(B0_PREFIX)b0_checks/tree
B0_FIGURES := build/$(B0_PREFIX)b0_checks/figures
B0_BAD := build/$(B0_PREFIX)b0_checks/bad
B0_A0_BUILD ?= build
B0_CHECK_ENV = BUILD_DIR=$(B0_TREE) FIGURE_DIR=$(B0_FIGURES) A0_BUILD_DIR=$(B0_A0_BUILD) SDC_DIR=constraints/b0
B0_LEVELS := pso_slice pso_stress pso_top
B0_CHECK_LOGS := $(B0_FIGURES)/logs

.PHONY: b0-tree
b0-tree:
	@mkdir -p $(B0_TREE)
	@for level in $(B0_LEVELS); do ln -sfn ../../$(B0_PREFIX)$${level}_b0 $(B0_TREE)/$$level; done

# Run one check into its log and show its own lines: check name, level, command
define b0_check
	@mkdir -p $(B0_CHECK_LOGS)
	@echo "b0-checks: $(1) $(2)"
	@$(3) 2>&1 | tee $(B0_CHECK_LOGS)/$(2)_$(1).log | grep --line-buffered "^$(1):"; exit $${PIPESTATUS[0]}
endef

B0_CHECKS := $(foreach level,$(B0_LEVELS),b0-moved-$(level) b0-hold-buffers-$(level) b0-slvt-$(level) b0-grid-$(level) b0-clock-slew-$(level)) \
  b0-flat-timing-pso_top
.PHONY: $(B0_CHECKS)

$(foreach level,$(B0_LEVELS),b0-moved-$(level)): b0-moved-%: b0-tree
	$(call b0_check,b0_moved,$*,LEVEL=$* $(B0_CHECK_ENV) openroad -no_init -exit scripts/b0_moved.tcl)

$(foreach level,$(B0_LEVELS),b0-hold-buffers-$(level)): b0-hold-buffers-%: b0-tree
	$(call b0_check,b0_hold_buffers,$*,LEVEL=$* $(B0_CHECK_ENV) openroad -no_init -exit scripts/b0_hold_buffers.tcl)

$(foreach level,$(B0_LEVELS),b0-slvt-$(level)): b0-slvt-%: b0-tree
	$(call b0_check,slvt,$*,LEVEL=$* $(B0_CHECK_ENV) openroad -no_init -exit scripts/slvt.tcl)

$(foreach level,$(B0_LEVELS),b0-grid-$(level)): b0-grid-%: b0-tree
	$(call b0_check,b0_grid,$*,LEVEL=$* $(B0_CHECK_ENV) openroad -no_init -exit scripts/b0_grid.tcl)

$(foreach level,$(B0_LEVELS),b0-clock-slew-$(level)): b0-clock-slew-%: b0-tree
	$(call b0_check,clock_slew,$*,LEVEL=$* $(B0_CHECK_ENV) openroad -no_init -exit scripts/clock_slew.tcl)

b0-flat-timing-pso_top: b0-tree
	$(call b0_check,flat_timing,pso_top,LEVEL=pso_top $(B0_CHECK_ENV) sta -no_init -exit scripts/flat_timing.tcl)

# Every check at every level, where a failure does not stop the others
b0-checks:
	@failed=""; \
	for target in $(B0_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(B0_MAKEFILE) $$target; then status=PASS; else status=FAIL; failed="$$failed $$target"; fi; \
	  echo "b0-checks: $$target $$status"; \
	done; \
	if [ -n "$$failed" ]; then echo "b0-checks: FAIL$$failed"; exit 1; fi; \
	echo "b0-checks: PASS"

# Each check must fail on its bad input, for the reasons that its case lists: case, check, command
B0_BAD_LOGS := $(B0_BAD)/logs
B0_BAD_TREE := $(B0_BAD)/tree
B0_BAD_ENV = BUILD_DIR=$(B0_TREE) FIGURE_DIR=$(B0_BAD)/figures A0_BUILD_DIR=$(B0_A0_BUILD) SDC_DIR=constraints/b0
define b0_expect_failure
	@mkdir -p $(B0_BAD_LOGS)
	@echo "b0-checks-bad: $(1)"
	@if $(3) > $(B0_BAD_LOGS)/$(1).log 2>&1; then echo "b0-checks-bad: $(1) passed its bad input"; exit 1; fi
	@while read -r reason; do \
	  grep -q -E "^$(2): FAIL .*$$reason" $(B0_BAD_LOGS)/$(1).log || { echo "b0-checks-bad: $(1) did not report: $$reason"; exit 1; }; \
	  echo "b0-checks-bad: $(1) rejected: $$reason"; \
	done < tests/cases/$(1)/expected.txt
endef

B0_BAD_CASES := b0_moved_bad b0_hold_buffers_bad b0_slvt_bad b0_grid_bad b0_clock_slew_bad b0_flat_timing_bad
.PHONY: $(addprefix b0-,$(B0_BAD_CASES))

# Damage a copy of the B0 slice into a tree of its own, then run the check on it: case, check, damage, check script
define b0_damaged_case
	@mkdir -p $(B0_BAD_LOGS)
	LEVEL=pso_slice CHECK_STAGE=final BUILD_DIR=$(B0_TREE) BAD_DIR=$(B0_BAD_TREE) openroad -no_init -exit $(3) > $(B0_BAD_LOGS)/$(1)_damage.log 2>&1
	$(call b0_expect_failure,$(1),$(2),LEVEL=pso_slice $(B0_BAD_ENV) BUILD_DIR=$(B0_BAD_TREE) openroad -no_init -exit $(4))
endef

b0-b0_moved_bad: b0-tree
	$(call b0_damaged_case,b0_moved_bad,b0_moved,tests/cases/b0_moved_bad/damage.tcl,scripts/b0_moved.tcl)

b0-b0_hold_buffers_bad: b0-tree
	$(call b0_damaged_case,b0_hold_buffers_bad,b0_hold_buffers,tests/cases/b0_hold_buffers_bad/damage.tcl,scripts/b0_hold_buffers.tcl)

# The A0 check's damage serves B0 as well: every third cell swapped to SLVT
b0-b0_slvt_bad: b0-tree
	$(call b0_damaged_case,b0_slvt_bad,slvt,tests/cases/slvt_bad/damage.tcl,scripts/slvt.tcl)

b0-b0_grid_bad: b0-tree
	$(call b0_damaged_case,b0_grid_bad,b0_grid,tests/cases/b0_grid_bad/damage.tcl,scripts/b0_grid.tcl)

b0-b0_clock_slew_bad: b0-tree
	$(call b0_expect_failure,b0_clock_slew_bad,clock_slew,LEVEL=pso_slice $(B0_BAD_ENV) SDC_DIR=tests/cases/b0_clock_slew_bad MODES=func openroad -no_init -exit scripts/clock_slew.tcl)

b0-b0_flat_timing_bad: b0-tree
	$(call b0_expect_failure,b0_flat_timing_bad,flat_timing,LEVEL=pso_top $(B0_BAD_ENV) SDC_DIR=tests/cases/b0_flat_timing_bad MODES=func sta -no_init -exit scripts/flat_timing.tcl)

b0-checks-bad:
	@failed=""; \
	for case in $(B0_BAD_CASES); do \
	  $(MAKE) --no-print-directory -f $(B0_MAKEFILE) b0-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "b0-checks-bad: FAIL$$failed"; exit 1; fi; \
	echo "b0-checks-bad: PASS, every check failed on its bad input"
