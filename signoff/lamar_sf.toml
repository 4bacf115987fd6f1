# Lamar-SF top level
include = "signoff/lamar_sf.limits.toml"
design = "designs/lamar_sf.json"

# The slice abstract; -D slice_views=... points an early run at another view
[vars]
slice_views = "build/lamar_sf_slice/abstract"

[files]
synth = "build/lamar_sf/1_synth.v"
odb = "build/lamar_sf/final.odb"
gds = "build/lamar_sf/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lamar_sf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lamar_sf.shift.sdc"]

# Scan ports carry nothing in functional use and keep a tenth of the period outside
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "lamar_sf_slice"
lef = "$slice_views/lamar_sf_slice.lef"
gds = "build/lamar_sf_slice/final.gds"
lib = { slow = "$slice_views/lamar_sf_slice_ss.lib", typical = "$slice_views/lamar_sf_slice_tt.lib", fast = "$slice_views/lamar_sf_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's chains are stitched after global placement, and the RTL ties its scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets come from outside and assert asynchronously into reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.access_finished"]
reason = "the register-port request and done levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.read_hold"]
reason = "held for the whole handshake and read only after the synchronised request or done level"
