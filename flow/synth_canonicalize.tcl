# Synthesis hook, run on the elaborated design before the flow's synthesis script.
#
# The slang front end turns every unpacked array into a memory. The synthesis script's memory passes
# then widen a memory whose words are all written in one cycle into a single word, so that an array
# of eight 136-bit entries became one 1,088-bit register, coef[0][0] to coef[0][1087], while the
# sign-off command's reading of the same RTL has coef[0][0] to coef[7][135]. Its proof of the final
# netlist against the RTL pairs registers by name, and left such arrays without partners (review row
# R26). Mapping each memory to one register a word here, before any memory pass can widen it, gives
# the netlist the RTL's names, coef[7][135] and so on. Every array in this design is a register
# array: the SRAMs are macros, instantiated by name.
# The hook is Tcl, where proc is a keyword: the Yosys passes are called through 'yosys'.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
