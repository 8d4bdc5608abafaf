# Four-state simulation

XPROP_BUILD ?= build/xprop

.PHONY: xprop xprop-line xprop-fault

xprop:
	@tests/xprop/run_xprop.sh $(XPROP_BUILD)/short

xprop-line:
	@tests/xprop/run_xprop.sh --line $(XPROP_BUILD)/line

xprop-fault:
	@tests/xprop/run_xprop.sh --fault m_det_last $(XPROP_BUILD)/m_det_last
	@tests/xprop/run_xprop.sh --fault s_axi_bresp $(XPROP_BUILD)/s_axi_bresp
