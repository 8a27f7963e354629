# The refresh of group 136, the last run of the workload's DMRS symbol, from the acceptance of its run
# end by cov_accum to its factor write, while the first data vectors load the lanes at the full rate.
# The span is the bound of one refresh, 66 cycles ("Taveta-IRC specification", section Refresh), and
# holds the refresh at one and at two lanes (run record "Power and IR drop in the busiest window").
# The power goals and runs/signoff.csv hold for the data symbols, so this window serves --only power,ir.
[power]
from_ns = 15306
to_ns = 15372
