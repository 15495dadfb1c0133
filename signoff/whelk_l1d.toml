# ---------------------------------------------------------------------------
# whelk_l1d.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/whelk_l1d.limits.toml"
design  = "designs/whelk_l1d.json"

# Bank views from the bank's own build; -D points them at others
[vars]
bank_lef = "build/bank/whelk_bank.lef"
bank_lib = "build/bank/whelk_bank"

[files]
synth = "build/top/synth.v"
def   = "build/top/whelk_l1d_final.def"
gds   = "build/top/whelk_l1d.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "whelk_bank"
lef  = "$bank_lef"
gds  = "build/bank/whelk_bank.gds"
lib  = { slow = "${bank_lib}_SS.lib", typical = "${bank_lib}_TT.lib", fast = "${bank_lib}_FF.lib" }

[[macro]]
name  = "fakeram_32x46"
model = ["model/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/whelk_l1d/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/whelk_l1d/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/whelk_l1d/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["sdc/whelk_l1d/bist.sdc"]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Configuration (fabric to core) and status (core to fabric) handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.u_config_cross.request", "u_fabric.u_config_cross.acknowledge",
          "u_fabric.u_status_cross.request", "u_fabric.u_status_cross.acknowledge"]
reason = "four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.u_config_cross.held_data", "u_fabric.u_status_cross.held_data"]
reason = "held words, taken when the synchronized request rises and stable until the acknowledge returns"

# BIST run bit to the core and done back to the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run", "u_bist_ctrl.done"]
reason = "levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_bank_*/bist_fail*"]
reason = "fail flags and first failing addresses stand still once a run is done; the TAP captures them with done"

# TAP reset
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 reset straight to the TAP flops; the tester holds tms high while it rises, so the TAP stays in Test-Logic-Reset"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Scan lockup latches
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while clk is low, at each bank hand-off and clock-domain change"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the slave needs not read: htrans[0] tells SEQ from NONSEQ, which a zero-wait register slave treats alike, and the write-data bits above every register field of the map"

# Chain 47 ends on a fabric flip-flop. Its scan_out is read by the tester only
# in shift, where the fabric flops run on clk through the test clock mux; in
# the other modes the port carries no data.
[[crossing]]
scheme = "other"
from   = ["u_fabric.u_ahb_slave.read_data[29]"]
to     = ["scan_out"]
modes  = ["func", "bist"]
reason = "end of scan chain 47, read only in shift mode, where its flip-flop is clocked by clk"

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------
# Written by flow/whelk_l1d/bump_sources.tcl (make top-bumps) from the layout's
# M9 straps: 91 bumps on a 50.0 um grid, points across each 16.0 um pad.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

sources.VDD = [
  ["M9", 54.828, 25.440],
  ["M9", 54.828, 29.440],
  ["M9", 54.828, 33.440],
  ["M9", 54.828, 37.440],
  ["M9", 44.828, 25.440],
  ["M9", 44.828, 29.440],
  ["M9", 44.828, 33.440],
  ["M9", 44.828, 37.440],
  ["M9", 54.828, 125.440],
  ["M9", 54.828, 129.440],
  ["M9", 54.828, 133.440],
  ["M9", 54.828, 137.440],
  ["M9", 44.828, 125.440],
  ["M9", 44.828, 129.440],
  ["M9", 44.828, 133.440],
  ["M9", 44.828, 137.440],
  ["M9", 54.828, 225.440],
  ["M9", 54.828, 229.440],
  ["M9", 54.828, 233.440],
  ["M9", 54.828, 237.440],
  ["M9", 44.828, 225.440],
  ["M9", 44.828, 229.440],
  ["M9", 44.828, 233.440],
  ["M9", 44.828, 237.440],
  ["M9", 54.828, 325.440],
  ["M9", 54.828, 329.440],
  ["M9", 54.828, 333.440],
  ["M9", 54.828, 337.440],
  ["M9", 44.828, 325.440],
  ["M9", 44.828, 329.440],
  ["M9", 44.828, 333.440],
  ["M9", 44.828, 337.440],
  ["M9", 104.828, 75.440],
  ["M9", 104.828, 79.440],
  ["M9", 104.828, 83.440],
  ["M9", 104.828, 87.440],
  ["M9", 94.828, 75.440],
  ["M9", 94.828, 79.440],
  ["M9", 94.828, 83.440],
  ["M9", 94.828, 87.440],
  ["M9", 104.828, 175.440],
  ["M9", 104.828, 179.440],
  ["M9", 104.828, 183.440],
  ["M9", 104.828, 187.440],
  ["M9", 94.828, 175.440],
  ["M9", 94.828, 179.440],
  ["M9", 94.828, 183.440],
  ["M9", 94.828, 187.440],
  ["M9", 104.828, 275.440],
  ["M9", 104.828, 279.440],
  ["M9", 104.828, 283.440],
  ["M9", 104.828, 287.440],
  ["M9", 94.828, 275.440],
  ["M9", 94.828, 279.440],
  ["M9", 94.828, 283.440],
  ["M9", 94.828, 287.440],
  ["M9", 154.828, 25.440],
  ["M9", 154.828, 29.440],
  ["M9", 154.828, 33.440],
  ["M9", 154.828, 37.440],
  ["M9", 144.828, 25.440],
  ["M9", 144.828, 29.440],
  ["M9", 144.828, 33.440],
  ["M9", 144.828, 37.440],
  ["M9", 154.828, 125.440],
  ["M9", 154.828, 129.440],
  ["M9", 154.828, 133.440],
  ["M9", 154.828, 137.440],
  ["M9", 144.828, 125.440],
  ["M9", 144.828, 129.440],
  ["M9", 144.828, 133.440],
  ["M9", 144.828, 137.440],
  ["M9", 154.828, 225.440],
  ["M9", 154.828, 229.440],
  ["M9", 154.828, 233.440],
  ["M9", 154.828, 237.440],
  ["M9", 144.828, 225.440],
  ["M9", 144.828, 229.440],
  ["M9", 144.828, 233.440],
  ["M9", 144.828, 237.440],
  ["M9", 154.828, 325.440],
  ["M9", 154.828, 329.440],
  ["M9", 154.828, 333.440],
  ["M9", 154.828, 337.440],
  ["M9", 144.828, 325.440],
  ["M9", 144.828, 329.440],
  ["M9", 144.828, 333.440],
  ["M9", 144.828, 337.440],
  ["M9", 204.828, 75.440],
  ["M9", 204.828, 79.440],
  ["M9", 204.828, 83.440],
  ["M9", 204.828, 87.440],
  ["M9", 194.828, 75.440],
  ["M9", 194.828, 79.440],
  ["M9", 194.828, 83.440],
  ["M9", 194.828, 87.440],
  ["M9", 204.828, 175.440],
  ["M9", 204.828, 179.440],
  ["M9", 204.828, 183.440],
  ["M9", 204.828, 187.440],
  ["M9", 194.828, 175.440],
  ["M9", 194.828, 179.440],
  ["M9", 194.828, 183.440],
  ["M9", 194.828, 187.440],
  ["M9", 204.828, 275.440],
  ["M9", 204.828, 279.440],
  ["M9", 204.828, 283.440],
  ["M9", 204.828, 287.440],
  ["M9", 194.828, 275.440],
  ["M9", 194.828, 279.440],
  ["M9", 194.828, 283.440],
  ["M9", 194.828, 287.440],
  ["M9", 254.828, 25.440],
  ["M9", 254.828, 29.440],
  ["M9", 254.828, 33.440],
  ["M9", 254.828, 37.440],
  ["M9", 244.828, 25.440],
  ["M9", 244.828, 29.440],
  ["M9", 244.828, 33.440],
  ["M9", 244.828, 37.440],
  ["M9", 254.828, 125.440],
  ["M9", 254.828, 129.440],
  ["M9", 254.828, 133.440],
  ["M9", 254.828, 137.440],
  ["M9", 244.828, 125.440],
  ["M9", 244.828, 129.440],
  ["M9", 244.828, 133.440],
  ["M9", 244.828, 137.440],
  ["M9", 254.828, 225.440],
  ["M9", 254.828, 229.440],
  ["M9", 254.828, 233.440],
  ["M9", 254.828, 237.440],
  ["M9", 244.828, 225.440],
  ["M9", 244.828, 229.440],
  ["M9", 244.828, 233.440],
  ["M9", 244.828, 237.440],
  ["M9", 254.828, 325.440],
  ["M9", 254.828, 329.440],
  ["M9", 254.828, 333.440],
  ["M9", 254.828, 337.440],
  ["M9", 244.828, 325.440],
  ["M9", 244.828, 329.440],
  ["M9", 244.828, 333.440],
  ["M9", 244.828, 337.440],
  ["M9", 304.828, 75.440],
  ["M9", 304.828, 79.440],
  ["M9", 304.828, 83.440],
  ["M9", 304.828, 87.440],
  ["M9", 294.828, 75.440],
  ["M9", 294.828, 79.440],
  ["M9", 294.828, 83.440],
  ["M9", 294.828, 87.440],
  ["M9", 304.828, 175.440],
  ["M9", 304.828, 179.440],
  ["M9", 304.828, 183.440],
  ["M9", 304.828, 187.440],
  ["M9", 294.828, 175.440],
  ["M9", 294.828, 179.440],
  ["M9", 294.828, 183.440],
  ["M9", 294.828, 187.440],
  ["M9", 304.828, 275.440],
  ["M9", 304.828, 279.440],
  ["M9", 304.828, 283.440],
  ["M9", 304.828, 287.440],
  ["M9", 294.828, 275.440],
  ["M9", 294.828, 279.440],
  ["M9", 294.828, 283.440],
  ["M9", 294.828, 287.440],
  ["M9", 354.828, 25.440],
  ["M9", 354.828, 29.440],
  ["M9", 354.828, 33.440],
  ["M9", 354.828, 37.440],
  ["M9", 344.828, 25.440],
  ["M9", 344.828, 29.440],
  ["M9", 344.828, 33.440],
  ["M9", 344.828, 37.440],
  ["M9", 354.828, 125.440],
  ["M9", 354.828, 129.440],
  ["M9", 354.828, 133.440],
  ["M9", 354.828, 137.440],
  ["M9", 344.828, 125.440],
  ["M9", 344.828, 129.440],
  ["M9", 344.828, 133.440],
  ["M9", 344.828, 137.440],
  ["M9", 354.828, 225.440],
  ["M9", 354.828, 229.440],
  ["M9", 354.828, 233.440],
  ["M9", 354.828, 237.440],
  ["M9", 344.828, 225.440],
  ["M9", 344.828, 229.440],
  ["M9", 344.828, 233.440],
  ["M9", 344.828, 237.440],
  ["M9", 354.828, 325.440],
  ["M9", 354.828, 329.440],
  ["M9", 354.828, 333.440],
  ["M9", 354.828, 337.440],
  ["M9", 344.828, 325.440],
  ["M9", 344.828, 329.440],
  ["M9", 344.828, 333.440],
  ["M9", 344.828, 337.440],
  ["M9", 404.828, 75.440],
  ["M9", 404.828, 79.440],
  ["M9", 404.828, 83.440],
  ["M9", 404.828, 87.440],
  ["M9", 394.828, 75.440],
  ["M9", 394.828, 79.440],
  ["M9", 394.828, 83.440],
  ["M9", 394.828, 87.440],
  ["M9", 404.828, 175.440],
  ["M9", 404.828, 179.440],
  ["M9", 404.828, 183.440],
  ["M9", 404.828, 187.440],
  ["M9", 394.828, 175.440],
  ["M9", 394.828, 179.440],
  ["M9", 394.828, 183.440],
  ["M9", 394.828, 187.440],
  ["M9", 404.828, 275.440],
  ["M9", 404.828, 279.440],
  ["M9", 404.828, 283.440],
  ["M9", 404.828, 287.440],
  ["M9", 394.828, 275.440],
  ["M9", 394.828, 279.440],
  ["M9", 394.828, 283.440],
  ["M9", 394.828, 287.440],
  ["M9", 454.828, 25.440],
  ["M9", 454.828, 29.440],
  ["M9", 454.828, 33.440],
  ["M9", 454.828, 37.440],
  ["M9", 444.828, 25.440],
  ["M9", 444.828, 29.440],
  ["M9", 444.828, 33.440],
  ["M9", 444.828, 37.440],
  ["M9", 454.828, 125.440],
  ["M9", 454.828, 129.440],
  ["M9", 454.828, 133.440],
  ["M9", 454.828, 137.440],
  ["M9", 444.828, 125.440],
  ["M9", 444.828, 129.440],
  ["M9", 444.828, 133.440],
  ["M9", 444.828, 137.440],
  ["M9", 454.828, 225.440],
  ["M9", 454.828, 229.440],
  ["M9", 454.828, 233.440],
  ["M9", 454.828, 237.440],
  ["M9", 444.828, 225.440],
  ["M9", 444.828, 229.440],
  ["M9", 444.828, 233.440],
  ["M9", 444.828, 237.440],
  ["M9", 454.828, 325.440],
  ["M9", 454.828, 329.440],
  ["M9", 454.828, 333.440],
  ["M9", 454.828, 337.440],
  ["M9", 444.828, 325.440],
  ["M9", 444.828, 329.440],
  ["M9", 444.828, 333.440],
  ["M9", 444.828, 337.440],
  ["M9", 504.828, 75.440],
  ["M9", 504.828, 79.440],
  ["M9", 504.828, 83.440],
  ["M9", 504.828, 87.440],
  ["M9", 494.828, 75.440],
  ["M9", 494.828, 79.440],
  ["M9", 494.828, 83.440],
  ["M9", 494.828, 87.440],
  ["M9", 504.828, 175.440],
  ["M9", 504.828, 179.440],
  ["M9", 504.828, 183.440],
  ["M9", 504.828, 187.440],
  ["M9", 494.828, 175.440],
  ["M9", 494.828, 179.440],
  ["M9", 494.828, 183.440],
  ["M9", 494.828, 187.440],
  ["M9", 504.828, 275.440],
  ["M9", 504.828, 279.440],
  ["M9", 504.828, 283.440],
  ["M9", 504.828, 287.440],
  ["M9", 494.828, 275.440],
  ["M9", 494.828, 279.440],
  ["M9", 494.828, 283.440],
  ["M9", 494.828, 287.440],
  ["M9", 554.828, 25.440],
  ["M9", 554.828, 29.440],
  ["M9", 554.828, 33.440],
  ["M9", 554.828, 37.440],
  ["M9", 544.828, 25.440],
  ["M9", 544.828, 29.440],
  ["M9", 544.828, 33.440],
  ["M9", 544.828, 37.440],
  ["M9", 554.828, 125.440],
  ["M9", 554.828, 129.440],
  ["M9", 554.828, 133.440],
  ["M9", 554.828, 137.440],
  ["M9", 544.828, 125.440],
  ["M9", 544.828, 129.440],
  ["M9", 544.828, 133.440],
  ["M9", 544.828, 137.440],
  ["M9", 554.828, 225.440],
  ["M9", 554.828, 229.440],
  ["M9", 554.828, 233.440],
  ["M9", 554.828, 237.440],
  ["M9", 544.828, 225.440],
  ["M9", 544.828, 229.440],
  ["M9", 544.828, 233.440],
  ["M9", 544.828, 237.440],
  ["M9", 554.828, 325.440],
  ["M9", 554.828, 329.440],
  ["M9", 554.828, 333.440],
  ["M9", 554.828, 337.440],
  ["M9", 544.828, 325.440],
  ["M9", 544.828, 329.440],
  ["M9", 544.828, 333.440],
  ["M9", 544.828, 337.440],
  ["M9", 604.828, 75.440],
  ["M9", 604.828, 79.440],
  ["M9", 604.828, 83.440],
  ["M9", 604.828, 87.440],
  ["M9", 594.828, 75.440],
  ["M9", 594.828, 79.440],
  ["M9", 594.828, 83.440],
  ["M9", 594.828, 87.440],
  ["M9", 604.828, 175.440],
  ["M9", 604.828, 179.440],
  ["M9", 604.828, 183.440],
  ["M9", 604.828, 187.440],
  ["M9", 594.828, 175.440],
  ["M9", 594.828, 179.440],
  ["M9", 594.828, 183.440],
  ["M9", 594.828, 187.440],
  ["M9", 604.828, 275.440],
  ["M9", 604.828, 279.440],
  ["M9", 604.828, 283.440],
  ["M9", 604.828, 287.440],
  ["M9", 594.828, 275.440],
  ["M9", 594.828, 279.440],
  ["M9", 594.828, 283.440],
  ["M9", 594.828, 287.440],
  ["M9", 654.828, 25.440],
  ["M9", 654.828, 29.440],
  ["M9", 654.828, 33.440],
  ["M9", 654.828, 37.440],
  ["M9", 644.828, 25.440],
  ["M9", 644.828, 29.440],
  ["M9", 644.828, 33.440],
  ["M9", 644.828, 37.440],
  ["M9", 654.828, 125.440],
  ["M9", 654.828, 129.440],
  ["M9", 654.828, 133.440],
  ["M9", 654.828, 137.440],
  ["M9", 644.828, 125.440],
  ["M9", 644.828, 129.440],
  ["M9", 644.828, 133.440],
  ["M9", 644.828, 137.440],
  ["M9", 654.828, 225.440],
  ["M9", 654.828, 229.440],
  ["M9", 654.828, 233.440],
  ["M9", 654.828, 237.440],
  ["M9", 644.828, 225.440],
  ["M9", 644.828, 229.440],
  ["M9", 644.828, 233.440],
  ["M9", 644.828, 237.440],
  ["M9", 654.828, 325.440],
  ["M9", 654.828, 329.440],
  ["M9", 654.828, 333.440],
  ["M9", 654.828, 337.440],
  ["M9", 644.828, 325.440],
  ["M9", 644.828, 329.440],
  ["M9", 644.828, 333.440],
  ["M9", 644.828, 337.440],
]
sources.VSS = [
  ["M9", 49.828, 75.440],
  ["M9", 49.828, 79.440],
  ["M9", 49.828, 83.440],
  ["M9", 49.828, 87.440],
  ["M9", 39.828, 75.440],
  ["M9", 39.828, 79.440],
  ["M9", 39.828, 83.440],
  ["M9", 39.828, 87.440],
  ["M9", 49.828, 175.440],
  ["M9", 49.828, 179.440],
  ["M9", 49.828, 183.440],
  ["M9", 49.828, 187.440],
  ["M9", 39.828, 175.440],
  ["M9", 39.828, 179.440],
  ["M9", 39.828, 183.440],
  ["M9", 39.828, 187.440],
  ["M9", 49.828, 275.440],
  ["M9", 49.828, 279.440],
  ["M9", 49.828, 283.440],
  ["M9", 49.828, 287.440],
  ["M9", 39.828, 275.440],
  ["M9", 39.828, 279.440],
  ["M9", 39.828, 283.440],
  ["M9", 39.828, 287.440],
  ["M9", 99.828, 25.440],
  ["M9", 99.828, 29.440],
  ["M9", 99.828, 33.440],
  ["M9", 99.828, 37.440],
  ["M9", 89.828, 25.440],
  ["M9", 89.828, 29.440],
  ["M9", 89.828, 33.440],
  ["M9", 89.828, 37.440],
  ["M9", 99.828, 125.440],
  ["M9", 99.828, 129.440],
  ["M9", 99.828, 133.440],
  ["M9", 99.828, 137.440],
  ["M9", 89.828, 125.440],
  ["M9", 89.828, 129.440],
  ["M9", 89.828, 133.440],
  ["M9", 89.828, 137.440],
  ["M9", 99.828, 225.440],
  ["M9", 99.828, 229.440],
  ["M9", 99.828, 233.440],
  ["M9", 99.828, 237.440],
  ["M9", 89.828, 225.440],
  ["M9", 89.828, 229.440],
  ["M9", 89.828, 233.440],
  ["M9", 89.828, 237.440],
  ["M9", 99.828, 325.440],
  ["M9", 99.828, 329.440],
  ["M9", 99.828, 333.440],
  ["M9", 99.828, 337.440],
  ["M9", 89.828, 325.440],
  ["M9", 89.828, 329.440],
  ["M9", 89.828, 333.440],
  ["M9", 89.828, 337.440],
  ["M9", 149.828, 75.440],
  ["M9", 149.828, 79.440],
  ["M9", 149.828, 83.440],
  ["M9", 149.828, 87.440],
  ["M9", 139.828, 75.440],
  ["M9", 139.828, 79.440],
  ["M9", 139.828, 83.440],
  ["M9", 139.828, 87.440],
  ["M9", 149.828, 175.440],
  ["M9", 149.828, 179.440],
  ["M9", 149.828, 183.440],
  ["M9", 149.828, 187.440],
  ["M9", 139.828, 175.440],
  ["M9", 139.828, 179.440],
  ["M9", 139.828, 183.440],
  ["M9", 139.828, 187.440],
  ["M9", 149.828, 275.440],
  ["M9", 149.828, 279.440],
  ["M9", 149.828, 283.440],
  ["M9", 149.828, 287.440],
  ["M9", 139.828, 275.440],
  ["M9", 139.828, 279.440],
  ["M9", 139.828, 283.440],
  ["M9", 139.828, 287.440],
  ["M9", 199.828, 25.440],
  ["M9", 199.828, 29.440],
  ["M9", 199.828, 33.440],
  ["M9", 199.828, 37.440],
  ["M9", 189.828, 25.440],
  ["M9", 189.828, 29.440],
  ["M9", 189.828, 33.440],
  ["M9", 189.828, 37.440],
  ["M9", 199.828, 125.440],
  ["M9", 199.828, 129.440],
  ["M9", 199.828, 133.440],
  ["M9", 199.828, 137.440],
  ["M9", 189.828, 125.440],
  ["M9", 189.828, 129.440],
  ["M9", 189.828, 133.440],
  ["M9", 189.828, 137.440],
  ["M9", 199.828, 225.440],
  ["M9", 199.828, 229.440],
  ["M9", 199.828, 233.440],
  ["M9", 199.828, 237.440],
  ["M9", 189.828, 225.440],
  ["M9", 189.828, 229.440],
  ["M9", 189.828, 233.440],
  ["M9", 189.828, 237.440],
  ["M9", 199.828, 325.440],
  ["M9", 199.828, 329.440],
  ["M9", 199.828, 333.440],
  ["M9", 199.828, 337.440],
  ["M9", 189.828, 325.440],
  ["M9", 189.828, 329.440],
  ["M9", 189.828, 333.440],
  ["M9", 189.828, 337.440],
  ["M9", 249.828, 75.440],
  ["M9", 249.828, 79.440],
  ["M9", 249.828, 83.440],
  ["M9", 249.828, 87.440],
  ["M9", 239.828, 75.440],
  ["M9", 239.828, 79.440],
  ["M9", 239.828, 83.440],
  ["M9", 239.828, 87.440],
  ["M9", 249.828, 175.440],
  ["M9", 249.828, 179.440],
  ["M9", 249.828, 183.440],
  ["M9", 249.828, 187.440],
  ["M9", 239.828, 175.440],
  ["M9", 239.828, 179.440],
  ["M9", 239.828, 183.440],
  ["M9", 239.828, 187.440],
  ["M9", 249.828, 275.440],
  ["M9", 249.828, 279.440],
  ["M9", 249.828, 283.440],
  ["M9", 249.828, 287.440],
  ["M9", 239.828, 275.440],
  ["M9", 239.828, 279.440],
  ["M9", 239.828, 283.440],
  ["M9", 239.828, 287.440],
  ["M9", 299.828, 25.440],
  ["M9", 299.828, 29.440],
  ["M9", 299.828, 33.440],
  ["M9", 299.828, 37.440],
  ["M9", 289.828, 25.440],
  ["M9", 289.828, 29.440],
  ["M9", 289.828, 33.440],
  ["M9", 289.828, 37.440],
  ["M9", 299.828, 125.440],
  ["M9", 299.828, 129.440],
  ["M9", 299.828, 133.440],
  ["M9", 299.828, 137.440],
  ["M9", 289.828, 125.440],
  ["M9", 289.828, 129.440],
  ["M9", 289.828, 133.440],
  ["M9", 289.828, 137.440],
  ["M9", 299.828, 225.440],
  ["M9", 299.828, 229.440],
  ["M9", 299.828, 233.440],
  ["M9", 299.828, 237.440],
  ["M9", 289.828, 225.440],
  ["M9", 289.828, 229.440],
  ["M9", 289.828, 233.440],
  ["M9", 289.828, 237.440],
  ["M9", 299.828, 325.440],
  ["M9", 299.828, 329.440],
  ["M9", 299.828, 333.440],
  ["M9", 299.828, 337.440],
  ["M9", 289.828, 325.440],
  ["M9", 289.828, 329.440],
  ["M9", 289.828, 333.440],
  ["M9", 289.828, 337.440],
  ["M9", 349.828, 75.440],
  ["M9", 349.828, 79.440],
  ["M9", 349.828, 83.440],
  ["M9", 349.828, 87.440],
  ["M9", 339.828, 75.440],
  ["M9", 339.828, 79.440],
  ["M9", 339.828, 83.440],
  ["M9", 339.828, 87.440],
  ["M9", 349.828, 175.440],
  ["M9", 349.828, 179.440],
  ["M9", 349.828, 183.440],
  ["M9", 349.828, 187.440],
  ["M9", 339.828, 175.440],
  ["M9", 339.828, 179.440],
  ["M9", 339.828, 183.440],
  ["M9", 339.828, 187.440],
  ["M9", 349.828, 275.440],
  ["M9", 349.828, 279.440],
  ["M9", 349.828, 283.440],
  ["M9", 349.828, 287.440],
  ["M9", 339.828, 275.440],
  ["M9", 339.828, 279.440],
  ["M9", 339.828, 283.440],
  ["M9", 339.828, 287.440],
  ["M9", 399.828, 25.440],
  ["M9", 399.828, 29.440],
  ["M9", 399.828, 33.440],
  ["M9", 399.828, 37.440],
  ["M9", 389.828, 25.440],
  ["M9", 389.828, 29.440],
  ["M9", 389.828, 33.440],
  ["M9", 389.828, 37.440],
  ["M9", 399.828, 125.440],
  ["M9", 399.828, 129.440],
  ["M9", 399.828, 133.440],
  ["M9", 399.828, 137.440],
  ["M9", 389.828, 125.440],
  ["M9", 389.828, 129.440],
  ["M9", 389.828, 133.440],
  ["M9", 389.828, 137.440],
  ["M9", 399.828, 225.440],
  ["M9", 399.828, 229.440],
  ["M9", 399.828, 233.440],
  ["M9", 399.828, 237.440],
  ["M9", 389.828, 225.440],
  ["M9", 389.828, 229.440],
  ["M9", 389.828, 233.440],
  ["M9", 389.828, 237.440],
  ["M9", 399.828, 325.440],
  ["M9", 399.828, 329.440],
  ["M9", 399.828, 333.440],
  ["M9", 399.828, 337.440],
  ["M9", 389.828, 325.440],
  ["M9", 389.828, 329.440],
  ["M9", 389.828, 333.440],
  ["M9", 389.828, 337.440],
  ["M9", 449.828, 75.440],
  ["M9", 449.828, 79.440],
  ["M9", 449.828, 83.440],
  ["M9", 449.828, 87.440],
  ["M9", 439.828, 75.440],
  ["M9", 439.828, 79.440],
  ["M9", 439.828, 83.440],
  ["M9", 439.828, 87.440],
  ["M9", 449.828, 175.440],
  ["M9", 449.828, 179.440],
  ["M9", 449.828, 183.440],
  ["M9", 449.828, 187.440],
  ["M9", 439.828, 175.440],
  ["M9", 439.828, 179.440],
  ["M9", 439.828, 183.440],
  ["M9", 439.828, 187.440],
  ["M9", 449.828, 275.440],
  ["M9", 449.828, 279.440],
  ["M9", 449.828, 283.440],
  ["M9", 449.828, 287.440],
  ["M9", 439.828, 275.440],
  ["M9", 439.828, 279.440],
  ["M9", 439.828, 283.440],
  ["M9", 439.828, 287.440],
  ["M9", 499.828, 25.440],
  ["M9", 499.828, 29.440],
  ["M9", 499.828, 33.440],
  ["M9", 499.828, 37.440],
  ["M9", 489.828, 25.440],
  ["M9", 489.828, 29.440],
  ["M9", 489.828, 33.440],
  ["M9", 489.828, 37.440],
  ["M9", 499.828, 125.440],
  ["M9", 499.828, 129.440],
  ["M9", 499.828, 133.440],
  ["M9", 499.828, 137.440],
  ["M9", 489.828, 125.440],
  ["M9", 489.828, 129.440],
  ["M9", 489.828, 133.440],
  ["M9", 489.828, 137.440],
  ["M9", 499.828, 225.440],
  ["M9", 499.828, 229.440],
  ["M9", 499.828, 233.440],
  ["M9", 499.828, 237.440],
  ["M9", 489.828, 225.440],
  ["M9", 489.828, 229.440],
  ["M9", 489.828, 233.440],
  ["M9", 489.828, 237.440],
  ["M9", 499.828, 325.440],
  ["M9", 499.828, 329.440],
  ["M9", 499.828, 333.440],
  ["M9", 499.828, 337.440],
  ["M9", 489.828, 325.440],
  ["M9", 489.828, 329.440],
  ["M9", 489.828, 333.440],
  ["M9", 489.828, 337.440],
  ["M9", 549.828, 75.440],
  ["M9", 549.828, 79.440],
  ["M9", 549.828, 83.440],
  ["M9", 549.828, 87.440],
  ["M9", 539.828, 75.440],
  ["M9", 539.828, 79.440],
  ["M9", 539.828, 83.440],
  ["M9", 539.828, 87.440],
  ["M9", 549.828, 175.440],
  ["M9", 549.828, 179.440],
  ["M9", 549.828, 183.440],
  ["M9", 549.828, 187.440],
  ["M9", 539.828, 175.440],
  ["M9", 539.828, 179.440],
  ["M9", 539.828, 183.440],
  ["M9", 539.828, 187.440],
  ["M9", 549.828, 275.440],
  ["M9", 549.828, 279.440],
  ["M9", 549.828, 283.440],
  ["M9", 549.828, 287.440],
  ["M9", 539.828, 275.440],
  ["M9", 539.828, 279.440],
  ["M9", 539.828, 283.440],
  ["M9", 539.828, 287.440],
  ["M9", 599.828, 25.440],
  ["M9", 599.828, 29.440],
  ["M9", 599.828, 33.440],
  ["M9", 599.828, 37.440],
  ["M9", 589.828, 25.440],
  ["M9", 589.828, 29.440],
  ["M9", 589.828, 33.440],
  ["M9", 589.828, 37.440],
  ["M9", 599.828, 125.440],
  ["M9", 599.828, 129.440],
  ["M9", 599.828, 133.440],
  ["M9", 599.828, 137.440],
  ["M9", 589.828, 125.440],
  ["M9", 589.828, 129.440],
  ["M9", 589.828, 133.440],
  ["M9", 589.828, 137.440],
  ["M9", 599.828, 225.440],
  ["M9", 599.828, 229.440],
  ["M9", 599.828, 233.440],
  ["M9", 599.828, 237.440],
  ["M9", 589.828, 225.440],
  ["M9", 589.828, 229.440],
  ["M9", 589.828, 233.440],
  ["M9", 589.828, 237.440],
  ["M9", 599.828, 325.440],
  ["M9", 599.828, 329.440],
  ["M9", 599.828, 333.440],
  ["M9", 599.828, 337.440],
  ["M9", 589.828, 325.440],
  ["M9", 589.828, 329.440],
  ["M9", 589.828, 333.440],
  ["M9", 589.828, 337.440],
  ["M9", 649.828, 75.440],
  ["M9", 649.828, 79.440],
  ["M9", 649.828, 83.440],
  ["M9", 649.828, 87.440],
  ["M9", 639.828, 75.440],
  ["M9", 639.828, 79.440],
  ["M9", 639.828, 83.440],
  ["M9", 639.828, 87.440],
  ["M9", 649.828, 175.440],
  ["M9", 649.828, 179.440],
  ["M9", 649.828, 183.440],
  ["M9", 649.828, 187.440],
  ["M9", 639.828, 175.440],
  ["M9", 639.828, 179.440],
  ["M9", 639.828, 183.440],
  ["M9", 639.828, 187.440],
  ["M9", 649.828, 275.440],
  ["M9", 649.828, 279.440],
  ["M9", 649.828, 283.440],
  ["M9", 649.828, 287.440],
  ["M9", 639.828, 275.440],
  ["M9", 639.828, 279.440],
  ["M9", 639.828, 283.440],
  ["M9", 639.828, 287.440],
]
