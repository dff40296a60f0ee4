# Physical checks of the project's own, after the sign-off command

SHELL := /bin/bash
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# Stage whose databases, netlists and parasitics are checked
CHECK_STAGE ?= final
CHECK_BUILD ?= build
CHECK_FIGURES ?= build/own_checks
CHECK_BAD ?= build/own_checks_bad
CHECK_LEVELS := pso_slice pso_stress pso_top
CHECK_LOGS := $(CHECK_FIGURES)/logs
CHECK_ENV = STAGE=$(CHECK_STAGE) BUILD_DIR=$(CHECK_BUILD) FIGURE_DIR=$(CHECK_FIGURES)
# Revision whose layout the utilization check reads: a0 from build/LEVEL, b0 from build/LEVEL_b0
REVISION ?= a0

# Run one check into its log and show its own lines: check name, level, command
define run_check
	@mkdir -p $(CHECK_LOGS)
	@echo "own-checks: $(1) $(2)"
	@$(3) 2>&1 | tee $(CHECK_LOGS)/$(2)_$(1).log | grep --line-buffered "^$(1):"; exit $${PIPESTATUS[0]}
endef

# Targets for each check and level
PHYS_CHECKS := $(foreach level,$(CHECK_LEVELS),own-utilization-$(level) own-ratio-$(level) own-slvt-$(level)) \
  own-channels-pso_top \
  $(foreach level,$(CHECK_LEVELS),own-clock-slew-$(level)) \
  $(foreach level,$(CHECK_LEVELS),own-clock-tree-$(level)) \
  own-flat-timing-pso_top own-ir-sum-pso_top
.PHONY: own-checks own-checks-bad own-placed-spef $(PHYS_CHECKS)

$(foreach level,$(CHECK_LEVELS),own-utilization-$(level)): own-utilization-%:
	$(call run_check,utilization,$*,LEVEL=$* REVISION=$(REVISION) $(CHECK_ENV) openroad -no_init -exit scripts/utilization.tcl)

$(foreach level,$(CHECK_LEVELS),own-ratio-$(level)): own-ratio-%:
	$(call run_check,ratio,$*,LEVEL=$* $(CHECK_ENV) openroad -no_init -exit scripts/ratio.tcl)

$(foreach level,$(CHECK_LEVELS),own-slvt-$(level)): own-slvt-%:
	$(call run_check,slvt,$*,LEVEL=$* $(CHECK_ENV) openroad -no_init -exit scripts/slvt.tcl)

own-channels-pso_top:
	$(call run_check,channels,pso_top,LEVEL=pso_top $(CHECK_ENV) openroad -no_init -exit scripts/channels.tcl)

$(foreach level,$(CHECK_LEVELS),own-clock-slew-$(level)): own-clock-slew-%:
	$(call run_check,clock_slew,$*,LEVEL=$* $(CHECK_ENV) openroad -no_init -exit scripts/clock_slew.tcl)

# The top reads the partitions' insertion delays from their own runs of this check
$(foreach level,$(CHECK_LEVELS),own-clock-tree-$(level)): own-clock-tree-%:
	$(call run_check,clock_tree,$*,LEVEL=$* $(CHECK_ENV) openroad -no_init -exit scripts/clock_tree.tcl)

own-flat-timing-pso_top:
	$(call run_check,flat_timing,pso_top,LEVEL=pso_top $(CHECK_ENV) sta -no_init -exit scripts/flat_timing.tcl)

# The drops come from the sign-off command's reports of each level
own-ir-sum-pso_top:
	$(call run_check,ir_sum,pso_top,$(CHECK_ENV) python3 scripts/ir_sum.py)

# Every check at every level, where a failure does not stop the others
own-checks:
	@failed=""; \
	for target in $(PHYS_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target; then status=PASS; else status=FAIL; failed="$$failed $$target"; fi; \
	  echo "own-checks: $$target $$status, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Parasitics estimated from placement, for running the checks on a placed stage
own-placed-spef:
	@if [ "$(CHECK_STAGE)" = final ]; then echo "own-placed-spef: the final stage has extracted parasitics, so name a placed stage in CHECK_STAGE"; exit 1; fi
	@mkdir -p $(CHECK_LOGS)
	for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level STAGE=$(CHECK_STAGE) BUILD_DIR=$(CHECK_BUILD) openroad -no_init -exit scripts/estimate_spef.tcl > $(CHECK_LOGS)/$${level}_estimate_spef.log 2>&1 || exit 1; \
	  grep "^estimate_spef:" $(CHECK_LOGS)/$${level}_estimate_spef.log; \
	done

# Each check must fail on its bad input, for the reasons that the case lists: case, command
BAD_LOGS := $(CHECK_BAD)/logs
BAD_ENV = STAGE=$(CHECK_STAGE) BUILD_DIR=$(CHECK_BUILD) FIGURE_DIR=$(CHECK_BAD)/figures
DAMAGE_ENV = CHECK_STAGE=$(CHECK_STAGE) BUILD_DIR=$(CHECK_BUILD) BAD_DIR=$(CHECK_BAD)/build
define expect_failure
	@mkdir -p $(BAD_LOGS)
	@echo "own-checks-bad: $(1)"
	@if $(2) > $(BAD_LOGS)/$(1).log 2>&1; then echo "own-checks-bad: $(1) passed its bad input"; exit 1; fi
	@while read -r reason; do \
	  grep -q -E "^$(subst _bad,,$(1)): FAIL .*$$reason" $(BAD_LOGS)/$(1).log || { echo "own-checks-bad: $(1) did not report: $$reason"; exit 1; }; \
	  echo "own-checks-bad: $(1) rejected: $$reason"; \
	done < tests/cases/$(1)/expected.txt
endef

BAD_CASES := utilization_bad ratio_bad channels_bad slvt_bad clock_slew_bad clock_tree_bad flat_timing_bad ir_sum_bad
.PHONY: $(addprefix own-,$(BAD_CASES))

# One copy of the slice over its band and one under it, each of which must fail
UTILIZATION_BAD = LEVEL=pso_slice $(BAD_ENV) BUILD_DIR=$(CHECK_BAD)/utilization_$(1) openroad -no_init -exit scripts/utilization.tcl
own-utilization_bad:
	@mkdir -p $(BAD_LOGS)
	for side in over under; do \
	  LEVEL=pso_slice SIDE=$$side $(DAMAGE_ENV) BAD_DIR=$(CHECK_BAD)/utilization_$$side openroad -no_init -exit tests/cases/utilization_bad/damage.tcl > $(BAD_LOGS)/utilization_damage_$$side.log 2>&1 || exit 1; \
	done
	$(call expect_failure,utilization_bad,( $(call UTILIZATION_BAD,over) && exit 0; $(call UTILIZATION_BAD,under) && exit 0; exit 1 ))

own-ratio_bad:
	@mkdir -p $(BAD_LOGS)
	LEVEL=pso_top $(DAMAGE_ENV) openroad -no_init -exit tests/cases/ratio_bad/damage.tcl > $(BAD_LOGS)/ratio_damage.log 2>&1
	$(call expect_failure,ratio_bad,LEVEL=pso_top $(BAD_ENV) BUILD_DIR=$(CHECK_BAD)/build openroad -no_init -exit scripts/ratio.tcl)

own-channels_bad:
	@mkdir -p $(BAD_LOGS)
	$(DAMAGE_ENV) openroad -no_init -exit tests/cases/channels_bad/damage.tcl > $(BAD_LOGS)/channels_damage.log 2>&1
	$(call expect_failure,channels_bad,LEVEL=pso_top $(BAD_ENV) BUILD_DIR=$(CHECK_BAD)/build openroad -no_init -exit scripts/channels.tcl)

own-slvt_bad:
	@mkdir -p $(BAD_LOGS)
	LEVEL=pso_slice $(DAMAGE_ENV) openroad -no_init -exit tests/cases/slvt_bad/damage.tcl > $(BAD_LOGS)/slvt_damage.log 2>&1
	$(call expect_failure,slvt_bad,LEVEL=pso_slice $(BAD_ENV) BUILD_DIR=$(CHECK_BAD)/build openroad -no_init -exit scripts/slvt.tcl)

own-clock_slew_bad:
	$(call expect_failure,clock_slew_bad,LEVEL=pso_slice $(BAD_ENV) SDC_DIR=tests/cases/clock_slew_bad MODES=func openroad -no_init -exit scripts/clock_slew.tcl)

# The partitions' figures come from the good run of the clock tree check, with a longer insertion delay
own-clock_tree_bad:
	@mkdir -p $(BAD_LOGS)
	python3 tests/cases/clock_tree_bad/shift_partitions.py $(CHECK_FIGURES) $(CHECK_BAD)/partitions > $(BAD_LOGS)/clock_tree_shift.log 2>&1
	$(call expect_failure,clock_tree_bad,LEVEL=pso_top $(BAD_ENV) PARTITION_FIGURE_DIR=$(CHECK_BAD)/partitions MODES=func openroad -no_init -exit scripts/clock_tree.tcl)

own-flat_timing_bad:
	$(call expect_failure,flat_timing_bad,LEVEL=pso_top $(BAD_ENV) SDC_DIR=tests/cases/flat_timing_bad MODES=func sta -no_init -exit scripts/flat_timing.tcl)

own-ir_sum_bad:
	@mkdir -p $(BAD_LOGS)
	python3 tests/cases/ir_sum_bad/make_reports.py $(CHECK_BUILD) $(CHECK_STAGE) $(CHECK_BAD)/signoff > $(BAD_LOGS)/ir_sum_reports.log 2>&1
	$(call expect_failure,ir_sum_bad,REPORT_DIR=$(CHECK_BAD)/signoff $(BAD_ENV) python3 scripts/ir_sum.py)

own-checks-bad:
	@mkdir -p $(BAD_LOGS)
	@failed=""; \
	for case in $(BAD_CASES); do \
	  $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) own-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL$$failed"; exit 1; fi; \
	echo "own-checks-bad: PASS, every check failed on its bad input"
