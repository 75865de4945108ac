# Settings of the timing and antenna repair on the routed layout (flow/eco.tcl), given to that stage
# alone, so that a change here redoes only it and the stages after it (mk/flow.mk)

# A diode beside each gate pin over an antenna ratio
ECO_SETTINGS = ECO_DIODE_CELL=sky130_fd_sc_hd__diode_2 ECO_DIODE_PIN=DIODE
# Antenna rounds after the first: each checks the rerouted layout, adds diodes and routes their nets
# again. Each detailed route of the whole layout, however small the change, takes a long time at this
# size ('signoff help closing': about 2 minutes per 10,000 cells), so one.
ECO_SETTINGS += ECO_ANTENNA_ROUNDS=1
# Port registers' clock arrivals (flow/clock_trim.tcl): each brought within its limit less 0.15 ns,
# by moving its clock pin to a tree net of its own domain within 80 um, onto nets of fewer than 24
# loads (the tree's leaf clusters hold up to 20 registers)
ECO_SETTINGS += ECO_CLOCK_TRIM_MARGIN=0.15 ECO_CLOCK_TRIM_REACH=80 ECO_CLOCK_TRIM_MAX_LOADS=24
