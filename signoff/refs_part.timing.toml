# refs_part modes, port budgets, crossings and inserted test logic

[[mode]]
name = "func"
sdc = ["constraints/refs_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/refs_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/refs_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/refs_part/bist.sdc"]

# Port budgets, derived from the top's. A north-edge signal crosses the top's
# north strip: its 380 ps outside the chip, then the top's port buffer
# (BUFx4_ASAP7_75t_L, 30 to 35 ps at SS, 0.63 V, 100 C into 1 to 5 fF) and about
# 5 um of wire to the partition pin. We count 40 ps for buffer and wire, so the
# partition sees 420 ps outside its pin and keeps 943 - 420 - 28 = 495 ps.
# A south-edge signal goes to or comes from a relay register in the band right
# under the pin, so it gets half the period, as does scan.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["tin_*", "srch_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["tin_*", "srch_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["cs_*", "cfg_*", "bist_*", "scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Crossings. The only asynchronous input is the core reset.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously by the core, released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer with the raw reset, which the tester holds steady around every capture pulse"

# Scan is stitched after placement. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order after global placement"
