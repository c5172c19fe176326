# hand-off views of a routed layout, by default the one after the ECO, in a flow folder laid out as the base one; each
# Liberty view in a session with one corner, from constraints without the driving cells, which the model would
# otherwise count into every arc
VIEWS ?= $(if $(LEVEL_SUFFIX),$(BUILD)/views,build/views)
VIEW_FLOW ?= $(ECO)
VIEW_LAYOUT = $(abspath $(VIEW_FLOW))/results/asap7/$(LEVEL)/base
VIEW_CHAINS ?= $(CHAIN_REPORT)
VIEW_LOGS = $(VIEWS)/logs
VIEW_THREADS = 4
VIEW_CORNERS = slow fast
VIEW_LIBERTY = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(CELL)_$(mode)_$(corner).lib))
VIEW_SDC = $(foreach mode,$(MODES),$(CELL)_$(mode).sdc)
COMMITTED_VIEWS = $(CELL).lef $(VIEW_LIBERTY) $(VIEW_SDC)
VIEW_COMMAND = make views$(if $(LEVEL_SUFFIX), LEVEL=$(LEVEL))

# The derivative's views are committed in a folder of their own, where the globs of maputo_cta's views do not reach
# them, and its pin map and read-back table beside maputo_cta's.
COMMITTED_VIEW_DIR = views$(if $(LEVEL_SUFFIX),/$(LEVEL))
COMMITTED_PIN_MAP = doc/pin_map$(LEVEL_SUFFIX).rst
READBACK_MARK = read-back table$(if $(LEVEL_SUFFIX), of $(LEVEL))

.PHONY: views views-parasitics views-readback views-commit views-readback-case
views: $(VIEWS)/views.done

# Sign-off's own parasitics of the layout, which the SoC times the block on, from the smallest subset that extracts.
# It runs once a layout: a report made from this DEF is kept, and a failed run leaves none.
VIEW_SIGNOFF ?= $(BUILD)/views_signoff
VIEW_SIGNOFF_LOG = $(VIEW_SIGNOFF).log
VIEW_SPEF_slow = $(VIEW_SIGNOFF)/parasitics/SS.spef
VIEW_SPEF_fast = $(VIEW_SIGNOFF)/parasitics/FF.spef
views-parasitics: $(if $(filter $(ECO),$(VIEW_FLOW)),$(STAMPS)/eco.done)
	$(PYTHON) flow/parasitics_of.py $(VIEW_SIGNOFF)/report.json $(VIEW_LAYOUT)/6_final.def 2>/dev/null \
	  || signoff run $(SIGNOFF_CONFIG) -D flow=$(VIEW_FLOW) --only parasitics -j 4 --out $(VIEW_SIGNOFF) \
	  > $(VIEW_SIGNOFF_LOG) 2>&1 || { tail -3 $(VIEW_SIGNOFF_LOG); rm -f $(VIEW_SIGNOFF)/report.json; exit 1; }
	$(PYTHON) flow/parasitics_of.py $(VIEW_SIGNOFF)/report.json $(VIEW_LAYOUT)/6_final.def
	test -s $(VIEW_SPEF_slow) -a -s $(VIEW_SPEF_fast)

# content stamp of the layout, its parasitics, the chain report, the constraints and the scripts
$(VIEWS)/views.sha: views-parasitics FORCE
	@$(PYTHON) flow/stamp.py $@ $(foreach file,odb gds def,$(VIEW_LAYOUT)/6_final.$(file)) \
	  $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(VIEW_CHAINS) $(CONSTRAINT_FILES) \
	  $(foreach step,header layout liberty sdc,flow/view_$(step).tcl) flow/views.mk tools/tools.mk \
	  scripts/pin_map.py scripts/bench_run.py scripts/layout_files.py \
	  -- $(MODES) $(VIEW_CORNERS) $(CORNER_LIBS_slow) $(CORNER_LIBS_fast)

$(VIEWS)/views.done: private THREADS = $(VIEW_THREADS)
$(VIEWS)/views.done: $(VIEWS)/views.sha
	find $(VIEWS) -mindepth 1 -not -name views.sha -delete
	mkdir -p $(VIEW_LOGS)/constraints
	cp $(VIEW_LAYOUT)/6_final.gds $(VIEWS)/$(CELL).gds
	cp $(VIEW_CHAINS) $(VIEWS)/scan_chains.tsv
	$(PYTHON) scripts/pin_map.py --chains $(VIEW_CHAINS) --def $(VIEW_LAYOUT)/6_final.def --cell $(CELL) --level $(LEVEL) \
	  --output $(VIEWS)/pin_map.rst --command "$(VIEW_COMMAND)"
	FLOW_DATABASE=$(VIEW_LAYOUT)/6_final.odb FLOW_VIEWS=$(VIEWS) FLOW_VIEW_CELL=$(CELL) \
	  $(LAYOUT_SHELL) flow/view_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 || (tail $(VIEW_LOGS)/layout.log; exit 1)
	cp $(VIEW_SPEF_slow) $(VIEWS)/$(CELL)_slow.spef
	cp $(VIEW_SPEF_fast) $(VIEWS)/$(CELL)_fast.spef
	for mode in $(MODES); do \
	  FLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_DATABASE=$(VIEW_LAYOUT)/6_final.odb FLOW_MODE_SDC=constraints/$$mode.sdc \
	    FLOW_VIEW_SDC=$(VIEWS)/$(CELL)_$$mode.sdc $(LAYOUT_SHELL) flow/view_sdc.tcl > $(VIEW_LOGS)/$$mode.sdc.log 2>&1 \
	    || { tail $(VIEW_LOGS)/$$mode.sdc.log; exit 1; }; \
	done
	for sdc in $(CONSTRAINT_FILES); do grep -v '^set_driving_cell' $$sdc > $(VIEW_LOGS)/constraints/$$(basename $$sdc); done
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  libs="$(CORNER_LIBS_slow)"; [ $$corner = fast ] && libs="$(CORNER_LIBS_fast)"; \
	  FLOW_LIBS="$$libs" FLOW_DATABASE=$(VIEW_LAYOUT)/6_final.odb FLOW_MODE_SDC=$(VIEW_LOGS)/constraints/$$mode.sdc \
	    FLOW_SPEF=$(VIEWS)/$(CELL)_$$corner.spef FLOW_VIEW_NAME=$(LEVEL)_$${mode}_$$corner FLOW_VIEW_CELL=$(CELL) \
	    FLOW_LIBERTY=$(VIEWS)/$(CELL)_$${mode}_$$corner.lib $(LAYOUT_SHELL) flow/view_liberty.tcl \
	    > $(VIEW_LOGS)/$${mode}_$$corner.lib.log 2>&1 || { tail $(VIEW_LOGS)/$${mode}_$$corner.lib.log; exit 1; }; \
	done; done
	ls $(VIEWS)
	cp $< $@

# the views timed from the soc's side: the abstract and each liberty view around a wrapper of the block, with clocks
# at its pins and the port budgets of the integration notes; a miss fails the target once its report is written.
# Each port group's slack is then compared with the flat layout's on the same parasitics and budgets, within the
# bound that the integration notes derive (section Port budgets).
READBACK_BOUND_PS = 3
READBACK = $(VIEWS)/readback
READBACK_OPTIONS = --wrapper flow/view_readback.v --script flow/view_readback.tcl --tool "$(LAYOUT_SHELL)" \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --libs-slow "$(SLOW_STANDARD_LIBS)" \
  --libs-fast "$(FAST_STANDARD_LIBS)" --modes $(MODES)
READBACK_FLAT = --flat-script flow/view_flat.tcl --flat-database $(VIEW_LAYOUT)/6_final.odb \
  --constraints $(VIEW_LOGS)/constraints \
  --flat-spef-slow $(VIEWS)/$(CELL)_slow.spef --flat-spef-fast $(VIEWS)/$(CELL)_fast.spef \
  --flat-libs-slow "$(CORNER_LIBS_slow)" --flat-libs-fast "$(CORNER_LIBS_fast)" --bound-ps $(READBACK_BOUND_PS)
READBACK_RUN = $(PYTHON) scripts/view_readback.py --views $(VIEWS) --cell $(CELL) --budgets doc/integration.rst \
  $(READBACK_OPTIONS) $(READBACK_FLAT) --work $(READBACK) --report $(READBACK)/readback.txt \
  --table $(READBACK)/readback.rst

views-readback: private THREADS = $(VIEW_THREADS)
views-readback: $(VIEWS)/views.done
	$(READBACK_RUN)

# the committed copies of the views and the pin map, and the read-back table of the integration notes, refreshed from
# a finished build; the table is written even when a group misses its budget, and says so
views-commit: private THREADS = $(VIEW_THREADS)
views-commit: $(VIEWS)/views.done
	rm -f $(READBACK)/readback.rst
	-$(READBACK_RUN)
	mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/
	cp $(VIEWS)/pin_map.rst $(COMMITTED_PIN_MAP)
	$(PYTHON) scripts/view_readback.py --splice doc/integration.rst --mark "$(READBACK_MARK)" \
	  --table $(READBACK)/readback.rst
	git status --short $(addprefix $(COMMITTED_VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_PIN_MAP) doc/integration.rst

# the read-back of the committed views against budgets that they cannot meet, and against the flat timing of another
# layout, that of the derivative, as stale views would be
views-readback-case: private THREADS = $(VIEW_THREADS)
views-readback-case:
	scripts/expect_failure.sh $(CASE_LOGS)/view_readback.log "MISS DSP result ready in func at slow: setup slack" \
	  "MISS Scan controls in shift at slow: not held constant" "of 76 group checks meet their budgets" -- \
	  $(PYTHON) scripts/view_readback.py --views views --budgets tests/cases/view_readback_tight/budgets.rst \
	  $(READBACK_OPTIONS) --work $(CASE_LOGS)/view_readback --report $(CASE_LOGS)/view_readback/readback.txt
	scripts/expect_failure.sh $(CASE_LOGS)/view_readback_stale.log "DIFF DSP results out in func at slow: views less flat" \
	  "read-back: 24 of 24 group checks meet their budgets" "0 of 20 group checks within $(READBACK_BOUND_PS) ps" -- \
	  $(PYTHON) scripts/view_readback.py --views views --budgets doc/integration.rst $(READBACK_OPTIONS) --modes func \
	  --flat-rows tests/cases/view_readback_stale --bound-ps $(READBACK_BOUND_PS) --work $(CASE_LOGS)/view_readback_stale \
	  --report $(CASE_LOGS)/view_readback_stale/readback.txt

# what the SoC sees change: the committed views against those just built, before make views-commit replaces them
.PHONY: views-changes
views-changes: views
	$(PYTHON) scripts/view_changes.py --before $(COMMITTED_VIEW_DIR) --after $(VIEWS) > $(VIEWS)/changes.rst
	cat $(VIEWS)/changes.rst
