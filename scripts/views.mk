# Hand-off views

VIEWS_OUT := $(or $(BUILD),build)/views
VIEWS_FINAL := $(or $(BUILD),build)/flow
VIEWS_ENV := FLOW_HOME=$(FLOW_HOME) VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_OUT=$(VIEWS_OUT)
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# Run one step of flow/views.tcl into its own log
# $(1) names the log, $(2) the step's variables.
define views_step
	$(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/log/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/log/$(1).log; echo "views: step $(1) failed"; exit 1; }
endef

.PHONY: views views-inputs views-copy views-physical views-sdc views-models views-check views-check-negative

# Build every view from the final database, then read the abstract and the models back
# The views are written afresh each time. The final files are taken as they stand and never rebuilt from here, because
# their stamps name the build folder, so run make gds (or make signoff) first.
views:
	@start=$$SECONDS; \
	rm -rf $(VIEWS_OUT) && \
	$(MAKE) --no-print-directory views-models && \
	$(MAKE) --no-print-directory views-check && \
	echo "views: every view written to $(VIEWS_OUT) and read back in $$((SECONDS - start)) s"

views-inputs:
	@test -n "$(FLOW_HOME)" || { echo "views: FLOW_HOME is not set"; exit 1; }
	@for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  test -f $(VIEWS_FINAL)/$$file || { echo "views: $(VIEWS_FINAL)/$$file is missing; run make gds first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT)/log

# Copy the stream and the parasitics
# The kit's extraction rules hold one corner, which the flow and sign-off use at SS, TT and FF alike.
views-copy: views-inputs
	@echo "Copying the GDS and the SPEF"
	cp $(VIEWS_FINAL)/6_final.gds $(VIEWS_OUT)/pwe.gds
	cp $(VIEWS_FINAL)/6_final.spef $(VIEWS_OUT)/pwe.spef

# Write the abstract and both netlists
views-physical: views-copy
	@echo "Writing the abstract and the netlists"
	$(call views_step,physical,VIEWS_STEP=physical)
	@grep -E "^(Outline|Renamed|Wrote)" $(VIEWS_OUT)/log/physical.log

# Write each mode's constraints resolved at SS
views-sdc: views-physical
	@for mode in func shift; do \
	  echo "Writing the $$mode constraints"; \
	  $(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/log/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/log/sdc_$$mode.log; echo "views: step sdc_$$mode failed"; exit 1; }; \
	  grep -E "^Wrote" $(VIEWS_OUT)/log/sdc_$$mode.log; \
	done

# Write a timing model for each corner, one session each
views-models: views-sdc
	@for corner in SS TT FF; do \
	  echo "Writing the $$corner timing model"; \
	  $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/log/model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_OUT)/log/model_$$corner.log; echo "views: step model_$$corner failed"; exit 1; }; \
	  grep -E "^(Port paths|Wrote)" $(VIEWS_OUT)/log/model_$$corner.log; \
	done

# Read the abstract and the models back in a fresh session
views-check:
	@echo "Reading the abstract and the timing models back"
	$(call views_step,check,VIEWS_STEP=check)
	@grep -E "^(LEF|Liberty|Every)" $(VIEWS_OUT)/log/check.log

# Show the read-back failing on a cut abstract and on a broken model
views-check-negative:
	@test -f $(VIEWS_OUT)/pwe.lef || { echo "views-check-negative: run make views first"; exit 1; }
	@for case in lef lib; do \
	  bad=$(VIEWS_OUT)/log/negative_$$case; \
	  rm -rf $$bad && mkdir -p $$bad/log && cp $(VIEWS_OUT)/pwe.lef $(VIEWS_OUT)/pwe_*.lib $$bad/; \
	  if [ $$case = lef ]; then sed -i '/^  PIN VDD/,$$d' $$bad/pwe.lef; else sed -i '0,/timing() {/s//timing( {/' $$bad/pwe_tt.lib; fi; \
	  if $(VIEWS_ENV) VIEWS_OUT=$$bad VIEWS_STEP=check $(VIEWS_OPENROAD) flow/views.tcl > $$bad/log/check.log 2>&1; then \
	    echo "views-check passed a broken $$case"; exit 1; \
	  else \
	    echo "views-check failed on a broken $$case, as it must: $$(grep -m1 -E 'Error|ERROR' $$bad/log/check.log)"; \
	  fi; \
	done

# Write the pin order of a database into the documents
PIN_ORDER_DB ?= $(or $(BUILD),build)/flow/6_final.odb
.PHONY: pin-order
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: $(PIN_ORDER_DB) is missing; run make final first"; exit 1; }
	PIN_ORDER_DB=$(PIN_ORDER_DB) PIN_ORDER_OUT=doc/pin_order.rst openroad -exit -no_init -no_splash -threads 2 scripts/pin_order.tcl
