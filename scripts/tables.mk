# timing tables of the signed-off layout, by interface, unit and macro
.PHONY: tables

# the layout after the ECO and the sign-off run that judged it; make signoff writes that run's folder
FLOW_LAYOUT ?= $(ECO_RESULTS)
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
TABLES_CHAINS ?= $(CHAIN_REPORT)
TABLES_RUN ?= $(SIGNOFF_OUT) at commit $(shell git rev-parse --short HEAD)
TABLES_DIR ?= $(if $(LEVEL_SUFFIX),$(BUILD)/tables,build/tables)
TABLES_DOC = doc/timing$(LEVEL_SUFFIX)
TABLES_THREADS = 4
# the inputs that the exceptions of the mode constraints start from
TABLES_TRACE_PORTS = rst_n

# the kit's typical cells, same flavours and order as the slow and fast ones, with the same memories
CORNER_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_STANDARD_LIBS)) $(MEMORY_LIBS)

# sign-off's corners: parasitics name and libraries
TABLES_CORNERS = SS TT FF
TABLES_LIBS_SS = slow
TABLES_LIBS_TT = typical
TABLES_LIBS_FF = fast
TABLES_DELAY_setup = max
TABLES_DELAY_hold = min

# one session per mode, corner and check, so that no session holds two corners
define tables_session
$(TABLES_DIR)/sessions/$(1)_$(2)_$(3).tsv: private THREADS = $(TABLES_THREADS)
$(TABLES_DIR)/sessions/$(1)_$(2)_$(3).tsv: $(FLOW_LAYOUT)/6_final.odb $(SIGNOFF_PARASITICS)/$(2).spef \
  $(wildcard constraints/*.sdc) flow/timing_tables.tcl FORCE
	mkdir -p $$(dir $$@)
	FLOW_LIBS="$(CORNER_LIBS_$(TABLES_LIBS_$(2)))" FLOW_DATABASE=$(FLOW_LAYOUT)/6_final.odb \
	  FLOW_SPEF=$(SIGNOFF_PARASITICS)/$(2).spef FLOW_MODE_SDC=constraints/$(1).sdc \
	  FLOW_PATH_DELAY=$(TABLES_DELAY_$(3)) FLOW_TRACE_PORTS="$(TABLES_TRACE_PORTS)" \
	  FLOW_TABLES_PATHS=$$@.part $$(LAYOUT_SHELL) flow/timing_tables.tcl > $$@.log 2>&1 || (tail $$@.log; exit 1)
	mv $$@.part $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(TABLES_CORNERS),$(foreach check,setup hold,\
  $(eval $(call tables_session,$(mode),$(corner),$(check))))))

TABLES_SESSIONS = $(foreach mode,$(MODES),$(foreach corner,$(TABLES_CORNERS),\
  $(TABLES_DIR)/sessions/$(mode)_$(corner)_setup.tsv $(TABLES_DIR)/sessions/$(mode)_$(corner)_hold.tsv))

tables: $(TABLES_SESSIONS)
	$(PYTHON) scripts/timing_tables.py --sessions $(TABLES_DIR)/sessions --chains $(TABLES_CHAINS) \
	  --signoff-report $(SIGNOFF_REPORT) --layout-def $(FLOW_LAYOUT)/6_final.def \
	  --constraints $(foreach mode,$(MODES),constraints/$(mode).sdc) --run "$(TABLES_RUN)" \
	  --macro-libs $(MEMORY_LIBS) --out $(TABLES_DIR) --doc $(TABLES_DOC) \
	  $(if $(INSTANCE_PREFIX),--instance-prefix $(INSTANCE_PREFIX))
	$(PYTHON) scripts/bist_runs.py --signoff-out $(SIGNOFF_OUT) --lanes $(PROJ_LANES) --run "$(TABLES_RUN)" \
	  --out $(TABLES_DIR) --doc $(TABLES_DOC)
