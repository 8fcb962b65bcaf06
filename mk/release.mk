# The released top: release 1.2's base layout, rebuilt and checked against its checksums, with the metal-only change of release 1.3
#
#   make release-top    the base, the change eco/$(TOP_ECO) on it (mk/eco.mk), its chain file and picture
#
# The released layout's files lie in $(TOP_RELEASE), under the names of the
# base's final folder. Sign-off, the own checks, the flat timing, the scan
# benches and the hand-off read them there.

.PHONY: release-top
release-top: $(TOP_RELEASE)/$(TOP).gds $(TOP_RELEASE)/scan_chains.txt $(TOP_RELEASE)/routed.png

$(TOP_RELEASE)/$(TOP).def $(TOP_RELEASE)/$(TOP).v $(TOP_RELEASE)/$(TOP)_ss.spef $(TOP_RELEASE)/$(TOP)_ff.spef: \
  $(TOP_RELEASE)/$(TOP).gds
	@test -s $@ || { echo "release: $@ is missing after the change"; exit 1; }

# The chains: the flow's file with the flops that the change puts on a chain
$(TOP_RELEASE)/scan_chains.txt: $(TOP_RELEASE)/$(TOP).gds $(TOP_BUILD)/scan_chains.txt eco/$(TOP_ECO)/scan.txt \
  scripts/flow/eco_scan_order.py
	$(FLOW_PYTHON) scripts/flow/eco_scan_order.py $(TOP_BUILD)/scan_chains.txt eco/$(TOP_ECO)/scan.txt --out $@

$(TOP_RELEASE)/routed.png: $(TOP_RELEASE)/$(TOP).def flow/common/save_routed_image.tcl
	QT_QPA_PLATFORM=offscreen LPM_IMAGE_LEFS="$(BAND_LEFS) $(abspath $(TOP_BAND_LEF))" \
	LPM_IMAGE_DEF=$(ROOT)/$(TOP_RELEASE)/$(TOP).def LPM_IMAGE_PNG=$(ROOT)/$@ \
	  $(IMAGE_EXE) -threads 2 -no_init $(ROOT)/flow/common/save_routed_image.tcl \
	  > $(TOP_RELEASE)/routed_image.log 2>&1
	test -s $@
