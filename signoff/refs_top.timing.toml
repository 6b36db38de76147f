# refs_top modes, crossings, inserted test logic, allowed structures and bumps
include = "signoff/refs_top.power.toml"

[[mode]]
name = "func"
sdc = ["constraints/refs_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refs_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/refs_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/refs_top/bist.sdc"]

# Crossings from the asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously by the cores, released through the top's and each partition's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously by the system, released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers with the raw resets, which the tester holds steady around every capture pulse"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "clears the TAP directly, with no synchronizer, so that its first TCK edge after release is obeyed; IEEE 1149.1 has TMS high at release, which keeps the TAP in Test-Logic-Reset whichever edge sees it first"

# Scan is stitched after placement. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order, with lockup latches, after global placement"

# Constant outputs of the AXI write port
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every write is one 64-byte beat, so AWLEN is 0, AWSIZE 6, AWBURST INCR and WLAST 1, as the interface fixes them"
