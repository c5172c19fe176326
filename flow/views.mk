# hand-off views of the layout after the ECO; each Liberty view in a session with one corner, from constraints
# without the driving cells, which the model would otherwise count into every arc
VIEWS = build/views
VIEW_LOGS = $(BUILD)/views
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(STAMPS)/eco.done $(CONSTRAINT_FILES) flow/view_layout.tcl flow/view_liberty.tcl flow/view_sdc.tcl
	rm -rf $(VIEWS) $(VIEW_LOGS)
	mkdir -p $(VIEWS) $(VIEW_LOGS)/constraints
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/maputo_cta.gds
	cp $(CHAIN_REPORT) $(VIEWS)/scan_chains.tsv
	FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb FLOW_VIEWS=$(VIEWS) FLOW_RC_RULES=$(RC_RULES) \
	  $(LAYOUT_SHELL) flow/view_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 || (tail $(VIEW_LOGS)/layout.log; exit 1)
	for mode in $(MODES); do \
	  FLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb FLOW_MODE_SDC=constraints/$$mode.sdc \
	    FLOW_VIEW_SDC=$(VIEWS)/maputo_cta_$$mode.sdc $(LAYOUT_SHELL) flow/view_sdc.tcl > $(VIEW_LOGS)/$$mode.sdc.log 2>&1 \
	    || { tail $(VIEW_LOGS)/$$mode.sdc.log; exit 1; }; \
	done
	for sdc in $(CONSTRAINT_FILES); do grep -v '^set_driving_cell' $$sdc > $(VIEW_LOGS)/constraints/$$(basename $$sdc); done
	for mode in $(MODES); do for corner in slow fast; do \
	  libs="$(CORNER_LIBS_slow)"; [ $$corner = fast ] && libs="$(CORNER_LIBS_fast)"; \
	  FLOW_LIBS="$$libs" FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb FLOW_MODE_SDC=$(VIEW_LOGS)/constraints/$$mode.sdc \
	    FLOW_SPEF=$(VIEWS)/maputo_cta_$$corner.spef FLOW_VIEW_NAME=maputo_cta_$${mode}_$$corner \
	    FLOW_LIBERTY=$(VIEWS)/maputo_cta_$${mode}_$$corner.lib $(LAYOUT_SHELL) flow/view_liberty.tcl \
	    > $(VIEW_LOGS)/$${mode}_$$corner.lib.log 2>&1 || { tail $(VIEW_LOGS)/$${mode}_$$corner.lib.log; exit 1; }; \
	done; done
	ls $(VIEWS)
	touch $@
