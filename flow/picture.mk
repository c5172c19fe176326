# pictures: the placed layout while working, and the routed one for the documents
picture-placed: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$(abspath $@) \
	  FLOW_RESOLUTION=0.25 openroad -no_init -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

picture: doc/layout.png
doc/layout.png: $(STAMPS)/final.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" FLOW_DEF=$(RESULTS)/6_final.def \
	  FLOW_PICTURE=$(abspath $@) FLOW_RESOLUTION=0.4 openroad -no_init -exit flow/picture.tcl > $(BUILD)/layout.png.log 2>&1 \
	  || (tail $(BUILD)/layout.png.log; exit 1)
