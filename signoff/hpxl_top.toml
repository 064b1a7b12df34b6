include = ["signoff/hpxl_top.limits.toml", "signoff/hpxl_top.bumps.toml"]
design = "designs/hpxl_top.json"

[vars]
# the routed partition's views; CI's early run passes the placed ones
part_views = "build/hpxl_part/views"
part_build = "build/hpxl_part"

[files]
synth = "build/hpxl_top/results/asap7/hpxl_top/base/1_2_yosys.v"
odb = "build/hpxl_top/results/asap7/hpxl_top/base/6_final.odb"
gds = "build/hpxl_top/results/asap7/hpxl_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpxl_top.func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/hpxl_top.shift.sdc"]

# the register files inside every partition
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# the hardened partition, with one timing view per corner
[[macro]]
name = "hpxl_part"
lef = "$part_views/hpxl_part.lef"
gds = "$part_build/results/asap7/hpxl_part/base/6_final.gds"
lib = { slow = "$part_views/hpxl_part_slow.lib", typical = "$part_views/hpxl_part_typical.lib", fast = "$part_views/hpxl_part_fast.lib" }
model = ["rtl/hpxl_pkg.sv", "rtl/hpxl_rst.sv", "rtl/hpxl_cg.sv", "rtl/hpxl_rf_*.sv", "rtl/part_*.sv", "rtl/hpxl_part.sv"]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the rasterizer's ready inputs take half a cycle, as the shader links do
[[timing.port]]
name = ["rast_*_ready"]
modes = ["func"]
output_ns = [0.0, 0.445]

# test ports: scan_en half a cycle outside, scan_in as the partitions' scan
# budget less the top's longest scan wire
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# scan shift
[[timing.port]]
name = ["rast_*", "sh*_retire", "scan_in*", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["rast_*_ready", "sh*_wave_*", "scan_out*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "clk domain reset, synchronized in hpxl_rst"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB domain reset, synchronized in hpxl_rst"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request", "u_apb/acknowledge", "u_apb/refresh"]
reason = "the commit request, its acknowledge and the refresh request each pass an hpxl_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_apb/rst_n"]
reason = "the APB domain's synchronized reset passes an hpxl_sync into clk, where it holds off the copy of a request until the APB domain is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb/transfer", "u_apb/count_hold"]
reason = "held while the request is up; transfer is copied once the synchronized request arrives, count_hold is read once the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "clk domain reset; its synchronizer is left off the chains"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["shift"]
reason = "APB domain reset; its synchronizer is left off the chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched by location after global placement"
