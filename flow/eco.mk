# Settings of the timing and antenna repair on the routed layout (flow/eco.tcl), given to that stage
# alone, so that a change here redoes only it and the stages after it (mk/flow.mk)

# The worst 10% of the failing endpoints are worked to the end.
ECO_SETTINGS = ECO_TNS_END_PERCENT=10
# A diode beside each gate pin over an antenna ratio
ECO_SETTINGS += ECO_DIODE_CELL=sky130_fd_sc_hd__diode_2 ECO_DIODE_PIN=DIODE
