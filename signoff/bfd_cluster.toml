include = "signoff/bfd_cluster.limits.toml"
design = "designs/bfd_cluster.json"
# The cluster holds eight engines flat in its GDS, about 220,000 cells and 48 SRAMs: each tool gets four times its
# usual time-out.
patience = 4

# The layout is placed from the RTL before the changes that reach it by ECO (the Makefile's base patches), and is
# held to the synthesis of the RTL as it stands.
[files]
synth = "build/bfd_cluster/1_synth_rtl.v"
odb = "build/bfd_cluster/6_final.odb"
gds = "build/bfd_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfd_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfd_cluster.shift.sdc"]

[[macro]]
name = "bfd_engine"
lef = "build/bfd_engine/bfd_engine.lef"
gds = "build/bfd_engine/6_final.gds"
lib = { slow = "build/bfd_engine/bfd_engine_ss.lib", typical = "build/bfd_engine/bfd_engine_tt.lib", fast = "build/bfd_engine/bfd_engine_ff.lib" }
report = "build/signoff/bfd_engine/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[allow]]
what = "constant_output"
names = ["status_data[21]", "status_data[22]", "status_data[23]", "status_data[27]", "status_data[28]",
    "status_data[29]", "status_data[30]", "status_data[31]"]
reason = "reserved bits of the status word, driven 0 as the interface specification gives them"

# clock-domain crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_data_fifo.read_gray[4]_reg", "u_data_fifo.return_gray[*]_reg", "u_data_fifo.write_gray[*]_reg",
    "u_status_fifo.return_gray[*]_reg", "u_status_fifo.write_gray[*]_reg"]
# Synthesis merges the top bit of the data FIFO's return pointer with read_gray[4].
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset_sync.other1_reg", "u_core_reset_sync.other2_reg", "u_core_reset_sync.stage1_reg",
    "u_core_reset_sync.stage2_reg", "u_fabric_reset_sync.other1_reg", "u_fabric_reset_sync.other2_reg",
    "u_fabric_reset_sync.stage1_reg", "u_fabric_reset_sync.stage2_reg"]
modes = ["func"]
reason = "each pin clears its own domain's synchronizer and the first two stages of the other's, whose last two stages take the other pin's assertion and every release on their own clock"

[[crossing]]
scheme = "qualified"
from = ["u_data_fifo.entry[*].high_part[*]_reg", "u_data_fifo.entry[*].low_part[*]_reg"]
to = ["u_data_fifo.read_data[*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows their entry filled"

[[crossing]]
scheme = "qualified"
from = ["u_status_fifo.entry[*].high_part[*]_reg", "u_status_fifo.entry[*].low_part[*]_reg"]
to = ["u_status_fifo.read_data[*]_reg"]
reason = "status FIFO words, read only once the synchronized write pointer shows their entry filled"

# The cluster's own flip-flops join the chains between the engines, so each engine's scan input is rewired. The
# engines read it only in shift.
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into nine chains after synthesis, through the engines"

# Ports that the specification's stream budgets do not name (in_tready, the ready inputs and scan) take the
# input stream's budget, and every port has the same driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
