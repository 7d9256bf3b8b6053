# Cluster top constraints without a clock

set_load 0.020 [all_outputs]
