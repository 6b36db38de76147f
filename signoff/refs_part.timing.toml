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
# north strip: its 380 ps outside the chip, then the top's port buffer and
# about 5 um of wire to the partition pin. On the first top placement at SS
# with the 5% derates, port to partition pin took 35 ps (input buffer and
# wire) and partition pin to port 49 ps (output buffer into 5 fF). These are
# estimates, since that placement used a stand-in abstract of the partition.
# We count 40 ps in and 60 ps out, so the partition sees 420 ps outside its
# input pins and 440 ps outside its output pins, and keeps 943 - 420 - 28 =
# 495 ps and 943 - 440 - 28 = 475 ps. A south-edge signal goes to or comes
# from a relay register in the band right under the pin, so it gets half the
# period, as does scan.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["tin_*", "srch_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.440]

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
