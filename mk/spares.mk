# Spare cells picture of the ECO layout

SPARES_DEF ?= $(ECO_PNR)/e2_spares.def
SPARES_PNG ?= $(ECO_REPORTS)/spares.png

.PHONY: spares-picture

# Spare cells highlighted over the macros, each island named by its number;
# openroad draws it headless, with the viewer for the labels
spares-picture: $(ECO_PNR)/e2_spares.odb scripts/spares_picture.tcl
	@mkdir -p $(dir $(SPARES_PNG)) $(ECO_LOGS)
	DEF=$(SPARES_DEF) PNG=$(SPARES_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/spares_picture.tcl > $(ECO_LOGS)/spares_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/spares_picture.log; exit 1; }
	@grep '^spares_picture' $(ECO_LOGS)/spares_picture.log
