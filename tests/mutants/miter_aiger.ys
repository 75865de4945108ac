# Miter of the modules gold and gate, bit-level with zero initial state, for ABC
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
async2sync
dffunmap
opt_clean
techmap
opt -fast
dffunmap
setundef -zero -init
aigmap
opt_clean
