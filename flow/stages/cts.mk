# ============================================================
# cts.mk
# Clock tree settings
# ============================================================

# Repair runs in the post-tree hook instead, after the SDC is read again
# with the tree's arrivals for the port budgets.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export QRM_FLOW_SDC           = $(SDC_FILE)

# The builder balances the gate branches with copies of its root buffer,
# which run at idle. BUFx6f as root and largest tree buffer (run8a) cut
# idle power after the tree from 15.30% to 13.08%, but the routed block
# failed the clock checks of sign-off: port skew of clk 63.0 ps against
# 44.65 ps, on the coefficient writer's input registers, and clock slew
# 60.3 ps at TT on 4 pins against 60 ps. BUFx4f as root missed setup by 47
# ps at global routing (run6c). The tree keeps BUFx12f.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Hold is repaired with a margin at both corners, because sign-off loads
# one corner at a time and the SRAM inputs need about 50 ps. Sign-off read
# hold on scan hops between units up to 13 ps below global routing's
# estimate (run10), hence 16 ps. The setup margin also bars a hold buffer
# from a path with less setup slack than that: on run4, two hold buffers
# on an input path cost 33 ps of setup.
export HOLD_SLACK_MARGIN      = 16
export SETUP_SLACK_MARGIN     = 10
