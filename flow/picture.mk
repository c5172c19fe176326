# pictures: the placed layout while working, the floorplan and the routed layout for the documents

# the derivative's documents carry the end of its name, as in doc/layout_x2.png
LEVEL_SUFFIX ?= $(patsubst maputo_cta%,%,$(LEVEL))

picture-placed: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(abspath $@) \
	  FLOW_RESOLUTION=0.25 openroad -no_init -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

# the ECO layout by default; PICTURE_RUN names the run in the title
PICTURE_DEF = $(ECO_RESULTS)/6_final.def
PICTURE_RUN = ECO layout
PICTURE_BUILD = $(BUILD)/picture
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
PICTURE_LAYOUT = QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" FLOW_DEF=$(PICTURE_DEF) \
  openroad -no_init -threads 4 -exit
FLOORPLAN_PICTURE = doc/layout$(LEVEL_SUFFIX).png
ROUTED_PICTURE = doc/layout_routed$(LEVEL_SUFFIX).png

# a DEF given on the command line is taken as it stands, without the ECO
PICTURE_AFTER = $(if $(filter $(ECO_RESULTS)/6_final.def,$(PICTURE_DEF)),$(STAMPS)/eco.done)

picture: $(FLOORPLAN_PICTURE) $(ROUTED_PICTURE)

$(STAMPS)/floorplan_data.sha: $(PICTURE_AFTER)
$(STAMPS)/floorplan_data.sha: STAMP_FILES = $(PICTURE_DEF) flow/floorplan_data.tcl
$(STAMPS)/floorplan_data.sha: STAMP_WORDS = $(CELL_LEFS) $(MEMORY_LEFS)
$(PICTURE_BUILD)/floorplan.txt: $(STAMPS)/floorplan_data.sha
	mkdir -p $(dir $@)
	FLOW_FLOORPLAN_DATA=$@ FLOW_INSTANCE_PREFIX=$(INSTANCE_PREFIX) $(PICTURE_LAYOUT) flow/floorplan_data.tcl \
	  > $@.log 2>&1 || (tail $@.log; rm -f $@; exit 1)

$(FLOORPLAN_PICTURE): $(PICTURE_BUILD)/floorplan.txt flow/floorplan_picture.py
	$(PICTURE_PYTHON) flow/floorplan_picture.py --data $< --png $@ --title "$(PICTURE_RUN)" \
	  --source $(notdir $(PICTURE_DEF)) $(if $(INSTANCE_PREFIX),--instance-prefix $(INSTANCE_PREFIX))

$(STAMPS)/routed_picture.sha: $(PICTURE_AFTER)
$(STAMPS)/routed_picture.sha: STAMP_FILES = $(PICTURE_DEF) flow/picture.tcl
$(STAMPS)/routed_picture.sha: STAMP_WORDS = $(CELL_LEFS) $(MEMORY_LEFS)
$(ROUTED_PICTURE): $(STAMPS)/routed_picture.sha
	mkdir -p $(PICTURE_BUILD)
	FLOW_PICTURE=$(abspath $@) FLOW_RESOLUTION=0.4 $(PICTURE_LAYOUT) flow/picture.tcl > $(PICTURE_BUILD)/layout_routed.log 2>&1 \
	  || (tail $(PICTURE_BUILD)/layout_routed.log; exit 1)
