# Finishing

# Metal density fill on met1 to met4 (its rules are passed by the Makefile),
# and the layer map that streams it (run-time copies made by the Makefile's
# views target)
export USE_FILL = 1
export GDS_LAYER_MAP = $(abspath $(VIEWS)/tlp_gds.map)

# The SRAM layouts from the kit, merged into the block's GDS
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_SMALL).gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_LARGE).gds

# The flow's own IR analysis is left out. The block's VDD grid reaches the SRAM
# rings only through the chip grid on met5, so it cannot be solved alone, and
# sign-off analyses the grid with the chip's feed points.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# As in routing (flow/route.mk)
export SKIP_REPORT_METRICS = 1
