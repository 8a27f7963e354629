# the data symbols of the workload run, as the testbench prints them
[power]
from_ns = "data_start_ns"
to_ns = "data_end_ns"
