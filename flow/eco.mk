# Settings of the timing and antenna repair on the routed layout (flow/eco.tcl), given to that stage
# alone, so that a change here redoes only it and the stages after it (mk/flow.mk)

# A diode beside each gate pin over an antenna ratio
ECO_SETTINGS = ECO_DIODE_CELL=sky130_fd_sc_hd__diode_2 ECO_DIODE_PIN=DIODE
# Antenna rounds after the first: each checks the rerouted layout, adds diodes and routes their nets
# again. Each detailed route of the whole layout, however small the change, takes a long time at this
# size ('signoff help closing': about 2 minutes per 10,000 cells), so one.
ECO_SETTINGS += ECO_ANTENNA_ROUNDS=1
