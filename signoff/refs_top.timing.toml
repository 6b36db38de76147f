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
scheme = "other"
from = ["core_rst_n"]
to = ["u_part0.core_rst_n", "u_part1.core_rst_n", "u_part2.core_rst_n", "u_part3.core_rst_n",
      "u_part4.core_rst_n", "u_part5.core_rst_n", "u_part6.core_rst_n", "u_part7.core_rst_n"]
reason = "each partition takes the raw reset into its own reset synchronizer, which the partition's own crossings check judges"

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

# Each domain's synchronized reset also clears the other domain's side of the
# crossings, through a second synchronizer clocked there.
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_apb_reset_sync.stage[1]"]
modes = ["func", "bist"]
reason = "asserted asynchronously into u_core_reset_apb_sync (APB clock) and u_apb_reset_core_sync (core clock) and released through them; their outputs are read as data only through the two-flop synchronizers u_apb.u_core_active_sync and u_apb.u_apb_active_sync, so a fall acts on the other domain's registers at one edge"

# Crossings between the core, APB and TAP clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.g_part[*].cfg_request", "u_apb.cfg_acknowledge",
        "u_apb.g_part[*].u_wr_crossing.request", "u_apb.g_part[*].u_wr_crossing.acknowledge"]
reason = "request and acknowledge toggles of the configuration and write-pointer handshakes, one bit each, through refs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.stale_any"]
reason = "level that some partition still waits for its configuration after a core reset, read by APB through refs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request", "u_bist.start_acknowledge", "u_bist.done"]
reason = "BIST start request, its acknowledge and the done level between the TAP and the BIST controller, one bit each, through refs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_part[*].u_wr_crossing.hold"]
to = ["u_apb.g_part[*].u_wr_crossing.dst_data"]
reason = "holding registers change only while request and acknowledge agree, and the receiver's clock gate opens only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold_value"]
to = ["u_apb.send_message"]
reason = "a partition's held configuration changes only while its request and acknowledge agree, and the core side loads it into the bus register only in that partition's slot while its synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_addr", "u_bist.status_fail", "u_bist.status_part", "u_bist.status_sram"]
to = ["u_tap.dr_shift"]
reason = "BIST status is held from done until the next start, and the TAP captures it only once the synchronized done is high"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester holds scan enable high for a whole shift and changes it only while the clocks are stopped"

# Scan is stitched after placement. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order, with lockup latches, after global placement; each partition chain is then fed from its slice's last lockup latch instead of its scan_in port, and a partition reads its scan inputs only while scan_en is high, so they are held at 0 for the comparison"

# Constant outputs of the AXI write port
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every write is one 64-byte beat, so AWLEN is 0, AWSIZE 6, AWBURST INCR and WLAST 1, as the interface fixes them"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]"]
reason = "no writable field lies in bits 5:3 of any register"
