# tmr_store for the flow: the functional constraints with scan_en free

# The functional mode holds scan_en at 0. Under that case analysis the flow neither buffered
# the port nor repaired its 3,739 loads, which then switched in 123 ns at SS (run t6), so
# the flow times scan_en as a free input for hold alone: the tree then gets buffered for
# slew, and the hold delay that the partitions' scan_en pins ask for (about 150 ps at FF).
# scan_en has no setup requirement here. It is held low in the functional mode and held high
# for the whole shift, and changes between shift and capture only, while the clock runs at
# the shift rate or is stopped. With a setup budget (200 ps, then 0 ps, in run t7's tries)
# the paths to the far bus stage missed by up to 106 ps once the hold delay was in, and the
# repair spent 15 minutes on paths that sign-off does not time. Sign-off keeps the case
# analysis in both modes, and the shift mode's 4 ns budget for the scan ports.
source $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# The flow times the port budgets from one register picked near the mean at both corners
# (at_mean_arrival with the slow and fast corners loaded), sign-off from the register nearest
# the mean at each corner alone. In run t7 the flow's hold repair left the rearm and expiry
# inputs at +10 ps or more, and sign-off read -15.2 ps at FF on rearm_data[7] into
# u_rearm_front.word_connection[7] (a register 72 ps after the mean). The flow asks these
# inputs for 30 ps more hold than the specification's 0 ns minimum budget. The bus inputs
# get the same: in run t8 the flow's global route read them at +10 ps or more with an HB4
# each, and sign-off at -14.7 ps at FF, the first stage's branch being 35 ps later against
# the mean in the routed extraction than in the flow's estimate (post_cts.tcl).
set_input_delay {*}$core_outside -min -30 $rearm_expiry_inputs
set_input_delay {*}$core_outside -min -30 [get_ports {rxbus_in[*]}]

# The scan lockup latches: in run t9 sign-off read hold -3.3 ps at FF into
# scan_lockup_part0_chain1 from the first bus stage, where t9's global-route parasitics
# read +25.3 ps on the same path. The flow asks the latches for 30 ps more hold: 38 ps of
# hold uncertainty on their clock pins against the clock's 8. They exist once the chains
# are stitched after global placement, and this file is read again after the clock tree.
set lockup_clocks [get_pins -quiet scan_lockup_*/CLK]
if {[llength $lockup_clocks]} {
  set_clock_uncertainty -hold 38 $lockup_clocks
}
