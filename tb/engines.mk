# Top-level testbench at other engine counts

ENGINES_BUILD := $(or $(BUILD),build)/tb/engines
ENGINES_RUNS := "+test=workload" "+test=compressed" "+test=meta_carry" "+test=hit"

.PHONY: bench-engines3 bench-engines4

# Build the testbench on a copy of the package with its engine count changed
$(ENGINES_BUILD)%/V$(BENCH_TOP): $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	mkdir -p $(@D)
	sed 's/localparam int ENGINES = 2;/localparam int ENGINES = $*;/' rtl/pwe_pkg.sv > $(@D)/pwe_pkg.sv
	grep -q 'localparam int ENGINES = $*;' $(@D)/pwe_pkg.sv
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(@D) \
	  $(@D)/pwe_pkg.sv $(filter-out rtl/pwe_pkg.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_CELLS) $(BENCH_FILES)

# Run the incompressible and the one-sector-per-block surfaces, which check cycles per sector times engines against
# the limit of 12, and the counter hit latency. A run passes when its last line is BENCH PASS. A miss listed under the key
# engines3 or engines4 in signoff/pending is printed as open, and a listed key with nothing failing fails.
bench-engines3 bench-engines4: bench-engines%: $(ENGINES_BUILD)%/V$(BENCH_TOP)
	@failed=""; \
	for run in $(ENGINES_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  log=$(ENGINES_BUILD)$*/$$name.log; \
	  echo "bench-engines$*: $$name"; \
	  $< $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep '^FIGURE' $$log; \
	  echo "bench-engines$*: $$name: $$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed="$$failed $$name"; fi; \
	done; \
	listed=$$(awk '$$1 == "engines$*" {print "listed"}' signoff/pending); \
	if [ -n "$$failed" ] && [ -n "$$listed" ]; then \
	  echo "OPEN bench-engines$*: failed:$$failed (signoff/pending, key engines$*)"; \
	elif [ -n "$$failed" ]; then \
	  echo "bench-engines$*: failed:$$failed"; exit 1; \
	elif [ -n "$$listed" ]; then \
	  echo "bench-engines$*: every run passes, but signoff/pending lists engines$*"; exit 1; \
	fi

# Build the four-engine bench on a copy of the metadata assembly whose hint drops the carry between byte groups, and
# expect test=meta_carry to fail on the lines that it reads for blocks outside the run
CARRY_BAD_BUILD := $(or $(BUILD),build)/tb/engines4_hint_carry

.PHONY: bench-engines4-carry-negative

bench-engines4-carry-negative:
	rm -rf $(CARRY_BAD_BUILD)
	mkdir -p $(CARRY_BAD_BUILD)
	sed 's/localparam int ENGINES = 2;/localparam int ENGINES = 4;/' rtl/pwe_pkg.sv > $(CARRY_BAD_BUILD)/pwe_pkg.sv
	grep -q 'localparam int ENGINES = 4;' $(CARRY_BAD_BUILD)/pwe_pkg.sv
	sed -f tests/cases/hint_carry_dropped.sed rtl/pwe_meta_assembly.sv > $(CARRY_BAD_BUILD)/pwe_meta_assembly.sv
	test $$(diff rtl/pwe_meta_assembly.sv $(CARRY_BAD_BUILD)/pwe_meta_assembly.sv | grep -c '^>') -eq 1
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(CARRY_BAD_BUILD) \
	  $(CARRY_BAD_BUILD)/pwe_pkg.sv $(CARRY_BAD_BUILD)/pwe_meta_assembly.sv \
	  $(filter-out rtl/pwe_pkg.sv rtl/pwe_meta_assembly.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_CELLS) $(BENCH_FILES)
	@log=$(CARRY_BAD_BUILD)/meta_carry.log; \
	$(CARRY_BAD_BUILD)/V$(BENCH_TOP) +test=meta_carry +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep '^FIGURE' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	echo "bench-engines4-carry-negative: $$last"; \
	if [ "$$last" = "BENCH PASS" ]; then echo "bench-engines4-carry-negative: passed on the edited copy"; exit 1; fi; \
	grep -q 'lines read that no block of the surface or of its metadata uses' $$log
