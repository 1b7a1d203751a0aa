include = "signoff/bfd_cluster.limits.toml"
design = "designs/bfd_cluster.json"
# The cluster holds eight engines flat in its GDS, about 220,000 cells and 48 SRAMs: each tool gets four times its
# usual time-out.
patience = 4

[files]
synth = "build/bfd_cluster/1_synth.v"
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
lib = { slow = "build/bfd_engine/bfd_engine_ss.lib", fast = "build/bfd_engine/bfd_engine_ff.lib" }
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into nine chains after synthesis"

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
