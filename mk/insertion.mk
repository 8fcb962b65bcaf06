# The routed top's slow-corner insertion at its port registers, which the top's
# SDC reads for the DSP-side widening D at other corners. make insertion-top
# measures it; make update-insertion copies it over the committed file, which
# sign-off's rebuilt check compares with the measured one.

INSERTION_OUT := $(BUILD)/lpm_top/final/insertion.tcl

.PHONY: insertion-top update-insertion

insertion-top: $(BUILD)/lpm_top/final/lpm_top.v
	LPM_LIBERTY="$(call flat_liberty,SS) $(BUILD)/lpm_band/lpm_band_ss.lib" \
	LPM_NETLIST=$(BUILD)/lpm_top/final/lpm_top.v LPM_SPEF=$(BUILD)/lpm_top/final/lpm_top_ss.spef \
	LPM_SDC=constraints/lpm_top.sdc LPM_OUT=$(INSERTION_OUT) \
	  sta -no_splash -threads 1 -exit flow/lpm_top/write_insertion.tcl
	test -s $(INSERTION_OUT)

update-insertion: insertion-top
	cp $(INSERTION_OUT) constraints/lpm_top_insertion.tcl
