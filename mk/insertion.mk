# The released top's slow-corner insertion at its port registers, which the top's
# SDC reads for the DSP-side widening D at other corners. make insertion-top
# measures it; make update-insertion copies it over the committed file, which
# sign-off's rebuilt check compares with the measured one.

INSERTION_OUT := $(TOP_RELEASE)/insertion.tcl

.PHONY: insertion-top update-insertion

insertion-top: $(TOP_RELEASE)/$(TOP).v
	LPM_LIBERTY="$(call flat_liberty,SS) $(BUILD)/lpm_band/lpm_band_ss.lib" \
	LPM_NETLIST=$(TOP_RELEASE)/$(TOP).v LPM_SPEF=$(TOP_RELEASE)/$(TOP)_ss.spef \
	LPM_SDC=constraints/lpm_top.sdc LPM_OUT=$(INSERTION_OUT) \
	  sta -no_splash -threads 1 -exit flow/lpm_top/write_insertion.tcl
	test -s $(INSERTION_OUT)

update-insertion: insertion-top
	cp $(INSERTION_OUT) constraints/lpm_top_insertion.tcl
