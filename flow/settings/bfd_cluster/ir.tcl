# Cluster drop estimate settings (flow/ir_estimate.tcl)
# Power drawn by each hardened block, in watts: the engine's own sign-off run reads 54.4 mW (its SRAMs have a typical
# view alone, so this is an estimate). The estimate otherwise gives the engines no current, and they draw nine
# tenths of the cluster's power through its M6 and M7 straps.
set ir_block_power {bfd_engine 0.0544}
