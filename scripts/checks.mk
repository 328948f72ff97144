# Project checks outside signoff: switchover and four-state simulations in Icarus.
# NETLIST (files) and CLK_DSP_NET (the clk_dsp net below the testbench) run them on a netlist.

CHECK_NET_ARG = $(if $(CLK_DSP_NET),--net $(CLK_DSP_NET))

.PHONY: switchover four-state
switchover:
	scripts/switchover/run.sh $(CHECK_NET_ARG) $(NETLIST)

four-state:
	scripts/four_state/run.sh $(CHECK_NET_ARG) $(NETLIST)
