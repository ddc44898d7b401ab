# ECO 1 window picture

ECO_WINDOW_DIR ?= $(BUILD_DIR)/eco1/window
ECO_ADDED_CELLS := $(BUILD_DIR)/eco1/reports/added_cells.txt

.PHONY: eco-window-image

# Draw the added cells on the patched layout
# The highlight commands only work with the GUI, so it is started and
# drawn off screen. The time limit stops a GUI that never exits.
eco-window-image: doc/eco1_window.png
doc/eco1_window.png: $(ECO_PNR_DIR)/final.def $(ECO_ADDED_CELLS) scripts/eco_window_image.tcl
	mkdir -p $(ECO_WINDOW_DIR)
	DEF=$(ECO_PNR_DIR)/final.def VIEWS=$(VIEWS) CELLS=$(ECO_ADDED_CELLS) IMAGE=$(ECO_WINDOW_DIR)/eco1_window_full.png \
		QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -exit scripts/eco_window_image.tcl 2>&1 \
		| tee $(ECO_WINDOW_DIR)/eco_window.log; test $${PIPESTATUS[0]} -eq 0
	convert $(ECO_WINDOW_DIR)/eco1_window_full.png -resize 900x -colors 64 $@
	test $$(stat -c %s $@) -le 300000 || { rm -f $@; exit 1; }
