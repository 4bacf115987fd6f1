# Lamar-SF directory slice, hardened once and placed eight times
include = "signoff/lamar_sf_slice.limits.toml"
design = "designs/lamar_sf_slice.json"

[files]
synth = "build/lamar_sf_slice/1_synth.v"
odb = "build/lamar_sf_slice/final.odb"
gds = "build/lamar_sf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lamar_sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lamar_sf_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# Partition budgets: 40% of the period outside on the spine edge, 65% on the cluster edge
[[timing.port]]
name = ["spn_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Straps and scan ports sit on the spine edge and share its budget
[[timing.port]]
name = ["slice_id*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock and test pins
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
