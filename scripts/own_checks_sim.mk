# Scan shift and unknown-value simulations

# Netlist file name in each level's build folder, for example 6_place.v before the final netlist exists
SCAN_NETLIST ?= final.v
SCAN_LEVELS ?= pso_slice pso_stress pso_top
SCAN_BAD_LEVEL ?= pso_slice

.PHONY: scan-shift scan-shift-bad scan-ports scan-ports-bad xcheck xcheck-bad axi-reset-bad

# Shift a random sequence through every chain of every level
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) $(SCAN_LEVELS)

# The check must reject each damaged copy that tests/cases/scan_shift_bad makes, for the reason listed
scan-shift-bad:
	rm -rf build/scan_shift_bad
	python3 tests/cases/scan_shift_bad/damage.py --level $(SCAN_BAD_LEVEL) --netlist $(SCAN_NETLIST) --out build/scan_shift_bad
	@while read -r damage pattern; do \
	  log=build/scan_shift_bad/$$damage/scan_shift.log; \
	  if python3 scripts/scan_shift.py --root build/scan_shift_bad/$$damage --netlist $(SCAN_NETLIST) \
	      --out build/scan_shift_bad/$$damage/run $(SCAN_BAD_LEVEL) > $$log 2>&1; then \
	    echo "scan-shift-bad: $$damage passed the check"; exit 1; \
	  fi; \
	  grep -Eq -- "$$pattern" $$log || { echo "scan-shift-bad: $$damage failed for another reason, see $$log"; exit 1; }; \
	  echo "scan-shift-bad: $$damage rejected: $$(grep -Em 1 -- "$$pattern" $$log)"; \
	done < tests/cases/scan_shift_bad/expected.txt

# The scan ports carry no functional path while scan_en is 0, which the top's functional constraints assume
scan-ports:
	python3 scripts/scan_ports.py --netlist $(SCAN_NETLIST) $(SCAN_LEVELS)

# The proof must reject each damaged copy that tests/cases/scan_ports_bad makes, for the reason listed
scan-ports-bad:
	rm -rf build/scan_ports_bad
	python3 tests/cases/scan_ports_bad/damage.py --level pso_top --netlist $(SCAN_NETLIST) --out build/scan_ports_bad
	@while read -r damage pattern; do \
	  log=build/scan_ports_bad/$$damage/scan_ports.log; \
	  if python3 scripts/scan_ports.py --root build/scan_ports_bad/$$damage --netlist $(SCAN_NETLIST) pso_top > $$log 2>&1; then \
	    echo "scan-ports-bad: $$damage passed the proof"; exit 1; \
	  fi; \
	  grep -Eq -- "$$pattern" $$log || { echo "scan-ports-bad: $$damage failed for another reason, see $$log"; exit 1; }; \
	  echo "scan-ports-bad: $$damage rejected: $$(grep -Em 1 -- "$$pattern" $$log)"; \
	done < tests/cases/scan_ports_bad/expected.txt

# Control outputs known after reset, with the clock gates opened only by the design
xcheck:
	scripts/xcheck.sh

# The check must fail on each copy of the RTL that a sed script in tests/cases/xcheck_bad changes
xcheck-bad:
	@while read -r mutation file level output; do \
	  copy=build/xcheck_bad/$$mutation; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(RTL_DIR) $$copy/rtl; \
	  sed -f tests/cases/xcheck_bad/$$mutation.sed $(RTL_DIR)/$$file > $$copy/rtl/$$file; \
	  if cmp -s $(RTL_DIR)/$$file $$copy/rtl/$$file; then \
	    echo "xcheck-bad: $$mutation no longer changes $$file"; exit 1; \
	  fi; \
	  echo "xcheck-bad: $$mutation: $$(diff $(RTL_DIR)/$$file $$copy/rtl/$$file | grep '^>' | sed 's/^> *//')"; \
	  if RTL_DIR=$$copy/rtl XCHECK_BUILD=$$copy scripts/xcheck.sh $$level > $$copy/xcheck.log 2>&1; then \
	    echo "xcheck-bad: $$mutation passed the check"; exit 1; \
	  fi; \
	  grep -Eq "^xcheck: $$level(\[[0-9]\])? $$output +FAIL" $$copy/xcheck.log || { \
	    echo "xcheck-bad: $$mutation failed for another reason, see $$copy/xcheck.log"; exit 1; }; \
	  echo "xcheck-bad: $$mutation rejected: $$(grep -Em 1 "^xcheck: $$level(\[[0-9]\])? $$output +FAIL" $$copy/xcheck.log)"; \
	done < tests/cases/xcheck_bad/expected.txt

# The bench must reject a top whose AXI4 valids are not gated during reset
axi-reset-bad:
	tests/cases/axi_reset_bad/run.sh
