# Equivalence of each unit with its release 1.0 RTL, every clock gate taken as a load enable
#
# Both sides are elaborated flat, with pwe_clock_gate as a black box and every array as registers as synthesis reads them.
# tb/formal/gate_as_enable.py then moves the flops behind each gate onto its clock, with the gate's enable as their load
# enable. EQY then proves the two sides equal, matching registers by name. The result holds with scan_en low, which is
# functional mode. The release RTL comes from git, so this needs the repository's history. Both sides read the current
# package, so that the queue sizes of release 1.1 stand on both and only the gates differ. The partitions run on z3,
# since yices can pass a false property over a wide sum. tb/formal/equiv_<top>.eqy, where one exists, adds sections to a
# unit's job, such as nets that must not serve as cut points.

EQUIV_BUILD := $(or $(BUILD),build)/equiv
EQUIV_RELEASE := e2a44c4
EQUIV_RELEASE_RTL := $(shell git ls-tree --name-only $(EQUIV_RELEASE) rtl/ 2>/dev/null | sort | grep -v /pwe_pkg.sv | sed '1i rtl/pwe_pkg.sv')
EQUIV_UNITS := ingress counter_cache writeout meta_assembly control ring_node config_sync keystream
EQUIV_BOX := tb/formal/pwe_clock_gate_box.v

.PHONY: equiv equiv-cases $(addprefix equiv-,$(EQUIV_UNITS))

equiv: $(addprefix equiv-,$(EQUIV_UNITS))

# Elaborate one side flat, with the gates and the macros as boxes
# $(1) folder, $(2) top module, $(3) source files
define equiv_side
	yosys -q -l $(1).log -p "read_verilog -lib $(EQUIV_BOX); read_verilog -lib -sv $(MODEL_FILES); \
	  read_slang --no-implicit-memories --top $(2) $(filter-out %/pwe_clock_gate.sv,$(3)); \
	  hierarchy -top $(2); proc; flatten; memory; opt_clean; write_json $(1).pre.json"
	python3 tb/formal/gate_as_enable.py $(1).pre.json $(1).json > $(1).gates.log; status=$$?; cat $(1).gates.log; exit $$status
endef

# Write the EQY job and run it
# $(1) folder, $(2) top module
equiv_job = printf '[options]\n\n[gold]\nread_json gold.json\nprep -top %s\n\n[gate]\nread_json gate.json\nprep -top %s\n\n[strategy sby]\nuse sby\ndepth 5\nengine smtbmc z3\n' $(2) $(2) > $(1)/equiv.eqy; \
	  if [ -f tb/formal/equiv_$(2).eqy ]; then cat tb/formal/equiv_$(2).eqy >> $(1)/equiv.eqy; fi
equiv_run = cd $(1) && { eqy -f -j 3 equiv.eqy > eqy.log 2>&1; status=$$?; tail -3 eqy.log; test $$status -eq 0 && grep -q "Successfully proved designs equivalent" eqy.log; }

# Prove one unit against the release
$(addprefix equiv-,$(EQUIV_UNITS)): equiv-%:
	rm -rf $(EQUIV_BUILD)/$*
	mkdir -p $(EQUIV_BUILD)/$*/release
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_BUILD)/$*/release
	$(call equiv_side,$(EQUIV_BUILD)/$*/gold,pwe_$*,rtl/pwe_pkg.sv $(addprefix $(EQUIV_BUILD)/$*/release/,$(filter-out rtl/pwe_pkg.sv,$(EQUIV_RELEASE_RTL))))
	$(call equiv_side,$(EQUIV_BUILD)/$*/gate,pwe_$*,$(RTL_FILES))
	$(call equiv_job,$(EQUIV_BUILD)/$*,pwe_$*)
	$(call equiv_run,$(EQUIV_BUILD)/$*,pwe_$*)
	@echo "equiv-$*: pwe_$* equals its release 1.0 RTL with every gate as a load enable"

# Show the method on a small row store: the gated copy must prove equal, and one with a row on the wrong select must not
EQUIV_CASES := $(EQUIV_BUILD)/cases

equiv-cases:
	rm -rf $(EQUIV_CASES)
	@echo "equiv-cases: the read-limit job's copies of the box and the model"
	sed -n '/^\[file pwe_clock_gate_box.v\]$$/,/^\[file gate_as_enable.py\]$$/p' tb/formal/pwe_read_limit.sby | sed '1d;$$d' | sed '$$d' \
	  | diff - $(EQUIV_BOX)
	sed -n '/^\[file gate_as_enable.py\]$$/,$$p' tb/formal/pwe_read_limit.sby | sed '1d' | diff - tb/formal/gate_as_enable.py
	mkdir -p $(EQUIV_CASES)/good $(EQUIV_CASES)/bad
	$(call equiv_side,$(EQUIV_CASES)/good/gold,gated_rows,tests/cases/gated_rows_gold.sv)
	$(call equiv_side,$(EQUIV_CASES)/good/gate,gated_rows,tests/cases/gated_rows_gate.sv)
	$(call equiv_job,$(EQUIV_CASES)/good,gated_rows)
	$(call equiv_run,$(EQUIV_CASES)/good,gated_rows)
	@echo "equiv-cases: the gated row store proves equal"
	cp $(EQUIV_CASES)/good/gold.json $(EQUIV_CASES)/bad/
	$(call equiv_side,$(EQUIV_CASES)/bad/gate,gated_rows,tests/cases/gated_rows_bad.sv)
	$(call equiv_job,$(EQUIV_CASES)/bad,gated_rows)
	if ( $(call equiv_run,$(EQUIV_CASES)/bad,gated_rows) ); then \
	  echo "equiv-cases: the row on the wrong select proved equal"; exit 1; fi
	@echo "equiv-cases: the row on the wrong select fails, as it must"
