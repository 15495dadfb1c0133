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
  ["M9", 52.378, 25.440],
  ["M9", 52.378, 29.440],
  ["M9", 52.378, 33.440],
  ["M9", 52.378, 37.440],
  ["M9", 46.378, 25.440],
  ["M9", 46.378, 29.440],
  ["M9", 46.378, 33.440],
  ["M9", 46.378, 37.440],
  ["M9", 40.378, 25.440],
  ["M9", 40.378, 29.440],
  ["M9", 40.378, 33.440],
  ["M9", 40.378, 37.440],
  ["M9", 52.378, 125.440],
  ["M9", 52.378, 129.440],
  ["M9", 52.378, 133.440],
  ["M9", 52.378, 137.440],
  ["M9", 46.378, 125.440],
  ["M9", 46.378, 129.440],
  ["M9", 46.378, 133.440],
  ["M9", 46.378, 137.440],
  ["M9", 40.378, 125.440],
  ["M9", 40.378, 129.440],
  ["M9", 40.378, 133.440],
  ["M9", 40.378, 137.440],
  ["M9", 52.378, 225.440],
  ["M9", 52.378, 229.440],
  ["M9", 52.378, 233.440],
  ["M9", 52.378, 237.440],
  ["M9", 46.378, 225.440],
  ["M9", 46.378, 229.440],
  ["M9", 46.378, 233.440],
  ["M9", 46.378, 237.440],
  ["M9", 40.378, 225.440],
  ["M9", 40.378, 229.440],
  ["M9", 40.378, 233.440],
  ["M9", 40.378, 237.440],
  ["M9", 52.378, 325.440],
  ["M9", 52.378, 329.440],
  ["M9", 52.378, 333.440],
  ["M9", 52.378, 337.440],
  ["M9", 46.378, 325.440],
  ["M9", 46.378, 329.440],
  ["M9", 46.378, 333.440],
  ["M9", 46.378, 337.440],
  ["M9", 40.378, 325.440],
  ["M9", 40.378, 329.440],
  ["M9", 40.378, 333.440],
  ["M9", 40.378, 337.440],
  ["M9", 100.378, 75.440],
  ["M9", 100.378, 79.440],
  ["M9", 100.378, 83.440],
  ["M9", 100.378, 87.440],
  ["M9", 94.378, 75.440],
  ["M9", 94.378, 79.440],
  ["M9", 94.378, 83.440],
  ["M9", 94.378, 87.440],
  ["M9", 100.378, 175.440],
  ["M9", 100.378, 179.440],
  ["M9", 100.378, 183.440],
  ["M9", 100.378, 187.440],
  ["M9", 94.378, 175.440],
  ["M9", 94.378, 179.440],
  ["M9", 94.378, 183.440],
  ["M9", 94.378, 187.440],
  ["M9", 100.378, 275.440],
  ["M9", 100.378, 279.440],
  ["M9", 100.378, 283.440],
  ["M9", 100.378, 287.440],
  ["M9", 94.378, 275.440],
  ["M9", 94.378, 279.440],
  ["M9", 94.378, 283.440],
  ["M9", 94.378, 287.440],
  ["M9", 154.378, 25.440],
  ["M9", 154.378, 29.440],
  ["M9", 154.378, 33.440],
  ["M9", 154.378, 37.440],
  ["M9", 148.378, 25.440],
  ["M9", 148.378, 29.440],
  ["M9", 148.378, 33.440],
  ["M9", 148.378, 37.440],
  ["M9", 142.378, 25.440],
  ["M9", 142.378, 29.440],
  ["M9", 142.378, 33.440],
  ["M9", 142.378, 37.440],
  ["M9", 154.378, 125.440],
  ["M9", 154.378, 129.440],
  ["M9", 154.378, 133.440],
  ["M9", 154.378, 137.440],
  ["M9", 148.378, 125.440],
  ["M9", 148.378, 129.440],
  ["M9", 148.378, 133.440],
  ["M9", 148.378, 137.440],
  ["M9", 142.378, 125.440],
  ["M9", 142.378, 129.440],
  ["M9", 142.378, 133.440],
  ["M9", 142.378, 137.440],
  ["M9", 154.378, 225.440],
  ["M9", 154.378, 229.440],
  ["M9", 154.378, 233.440],
  ["M9", 154.378, 237.440],
  ["M9", 148.378, 225.440],
  ["M9", 148.378, 229.440],
  ["M9", 148.378, 233.440],
  ["M9", 148.378, 237.440],
  ["M9", 142.378, 225.440],
  ["M9", 142.378, 229.440],
  ["M9", 142.378, 233.440],
  ["M9", 142.378, 237.440],
  ["M9", 154.378, 325.440],
  ["M9", 154.378, 329.440],
  ["M9", 154.378, 333.440],
  ["M9", 154.378, 337.440],
  ["M9", 148.378, 325.440],
  ["M9", 148.378, 329.440],
  ["M9", 148.378, 333.440],
  ["M9", 148.378, 337.440],
  ["M9", 142.378, 325.440],
  ["M9", 142.378, 329.440],
  ["M9", 142.378, 333.440],
  ["M9", 142.378, 337.440],
  ["M9", 202.378, 75.440],
  ["M9", 202.378, 79.440],
  ["M9", 202.378, 83.440],
  ["M9", 202.378, 87.440],
  ["M9", 196.378, 75.440],
  ["M9", 196.378, 79.440],
  ["M9", 196.378, 83.440],
  ["M9", 196.378, 87.440],
  ["M9", 190.378, 75.440],
  ["M9", 190.378, 79.440],
  ["M9", 190.378, 83.440],
  ["M9", 190.378, 87.440],
  ["M9", 202.378, 175.440],
  ["M9", 202.378, 179.440],
  ["M9", 202.378, 183.440],
  ["M9", 202.378, 187.440],
  ["M9", 196.378, 175.440],
  ["M9", 196.378, 179.440],
  ["M9", 196.378, 183.440],
  ["M9", 196.378, 187.440],
  ["M9", 190.378, 175.440],
  ["M9", 190.378, 179.440],
  ["M9", 190.378, 183.440],
  ["M9", 190.378, 187.440],
  ["M9", 202.378, 275.440],
  ["M9", 202.378, 279.440],
  ["M9", 202.378, 283.440],
  ["M9", 202.378, 287.440],
  ["M9", 196.378, 275.440],
  ["M9", 196.378, 279.440],
  ["M9", 196.378, 283.440],
  ["M9", 196.378, 287.440],
  ["M9", 190.378, 275.440],
  ["M9", 190.378, 279.440],
  ["M9", 190.378, 283.440],
  ["M9", 190.378, 287.440],
  ["M9", 250.378, 25.440],
  ["M9", 250.378, 29.440],
  ["M9", 250.378, 33.440],
  ["M9", 250.378, 37.440],
  ["M9", 244.378, 25.440],
  ["M9", 244.378, 29.440],
  ["M9", 244.378, 33.440],
  ["M9", 244.378, 37.440],
  ["M9", 250.378, 125.440],
  ["M9", 250.378, 129.440],
  ["M9", 250.378, 133.440],
  ["M9", 250.378, 137.440],
  ["M9", 244.378, 125.440],
  ["M9", 244.378, 129.440],
  ["M9", 244.378, 133.440],
  ["M9", 244.378, 137.440],
  ["M9", 250.378, 225.440],
  ["M9", 250.378, 229.440],
  ["M9", 250.378, 233.440],
  ["M9", 250.378, 237.440],
  ["M9", 244.378, 225.440],
  ["M9", 244.378, 229.440],
  ["M9", 244.378, 233.440],
  ["M9", 244.378, 237.440],
  ["M9", 250.378, 325.440],
  ["M9", 250.378, 329.440],
  ["M9", 250.378, 333.440],
  ["M9", 250.378, 337.440],
  ["M9", 244.378, 325.440],
  ["M9", 244.378, 329.440],
  ["M9", 244.378, 333.440],
  ["M9", 244.378, 337.440],
  ["M9", 304.378, 75.440],
  ["M9", 304.378, 79.440],
  ["M9", 304.378, 83.440],
  ["M9", 304.378, 87.440],
  ["M9", 298.378, 75.440],
  ["M9", 298.378, 79.440],
  ["M9", 298.378, 83.440],
  ["M9", 298.378, 87.440],
  ["M9", 292.378, 75.440],
  ["M9", 292.378, 79.440],
  ["M9", 292.378, 83.440],
  ["M9", 292.378, 87.440],
  ["M9", 304.378, 175.440],
  ["M9", 304.378, 179.440],
  ["M9", 304.378, 183.440],
  ["M9", 304.378, 187.440],
  ["M9", 298.378, 175.440],
  ["M9", 298.378, 179.440],
  ["M9", 298.378, 183.440],
  ["M9", 298.378, 187.440],
  ["M9", 292.378, 175.440],
  ["M9", 292.378, 179.440],
  ["M9", 292.378, 183.440],
  ["M9", 292.378, 187.440],
  ["M9", 304.378, 275.440],
  ["M9", 304.378, 279.440],
  ["M9", 304.378, 283.440],
  ["M9", 304.378, 287.440],
  ["M9", 298.378, 275.440],
  ["M9", 298.378, 279.440],
  ["M9", 298.378, 283.440],
  ["M9", 298.378, 287.440],
  ["M9", 292.378, 275.440],
  ["M9", 292.378, 279.440],
  ["M9", 292.378, 283.440],
  ["M9", 292.378, 287.440],
  ["M9", 352.378, 25.440],
  ["M9", 352.378, 29.440],
  ["M9", 352.378, 33.440],
  ["M9", 352.378, 37.440],
  ["M9", 346.378, 25.440],
  ["M9", 346.378, 29.440],
  ["M9", 346.378, 33.440],
  ["M9", 346.378, 37.440],
  ["M9", 340.378, 25.440],
  ["M9", 340.378, 29.440],
  ["M9", 340.378, 33.440],
  ["M9", 340.378, 37.440],
  ["M9", 352.378, 125.440],
  ["M9", 352.378, 129.440],
  ["M9", 352.378, 133.440],
  ["M9", 352.378, 137.440],
  ["M9", 346.378, 125.440],
  ["M9", 346.378, 129.440],
  ["M9", 346.378, 133.440],
  ["M9", 346.378, 137.440],
  ["M9", 340.378, 125.440],
  ["M9", 340.378, 129.440],
  ["M9", 340.378, 133.440],
  ["M9", 340.378, 137.440],
  ["M9", 352.378, 225.440],
  ["M9", 352.378, 229.440],
  ["M9", 352.378, 233.440],
  ["M9", 352.378, 237.440],
  ["M9", 346.378, 225.440],
  ["M9", 346.378, 229.440],
  ["M9", 346.378, 233.440],
  ["M9", 346.378, 237.440],
  ["M9", 340.378, 225.440],
  ["M9", 340.378, 229.440],
  ["M9", 340.378, 233.440],
  ["M9", 340.378, 237.440],
  ["M9", 352.378, 325.440],
  ["M9", 352.378, 329.440],
  ["M9", 352.378, 333.440],
  ["M9", 352.378, 337.440],
  ["M9", 346.378, 325.440],
  ["M9", 346.378, 329.440],
  ["M9", 346.378, 333.440],
  ["M9", 346.378, 337.440],
  ["M9", 340.378, 325.440],
  ["M9", 340.378, 329.440],
  ["M9", 340.378, 333.440],
  ["M9", 340.378, 337.440],
  ["M9", 400.378, 75.440],
  ["M9", 400.378, 79.440],
  ["M9", 400.378, 83.440],
  ["M9", 400.378, 87.440],
  ["M9", 394.378, 75.440],
  ["M9", 394.378, 79.440],
  ["M9", 394.378, 83.440],
  ["M9", 394.378, 87.440],
  ["M9", 400.378, 175.440],
  ["M9", 400.378, 179.440],
  ["M9", 400.378, 183.440],
  ["M9", 400.378, 187.440],
  ["M9", 394.378, 175.440],
  ["M9", 394.378, 179.440],
  ["M9", 394.378, 183.440],
  ["M9", 394.378, 187.440],
  ["M9", 400.378, 275.440],
  ["M9", 400.378, 279.440],
  ["M9", 400.378, 283.440],
  ["M9", 400.378, 287.440],
  ["M9", 394.378, 275.440],
  ["M9", 394.378, 279.440],
  ["M9", 394.378, 283.440],
  ["M9", 394.378, 287.440],
  ["M9", 454.378, 25.440],
  ["M9", 454.378, 29.440],
  ["M9", 454.378, 33.440],
  ["M9", 454.378, 37.440],
  ["M9", 448.378, 25.440],
  ["M9", 448.378, 29.440],
  ["M9", 448.378, 33.440],
  ["M9", 448.378, 37.440],
  ["M9", 442.378, 25.440],
  ["M9", 442.378, 29.440],
  ["M9", 442.378, 33.440],
  ["M9", 442.378, 37.440],
  ["M9", 454.378, 125.440],
  ["M9", 454.378, 129.440],
  ["M9", 454.378, 133.440],
  ["M9", 454.378, 137.440],
  ["M9", 448.378, 125.440],
  ["M9", 448.378, 129.440],
  ["M9", 448.378, 133.440],
  ["M9", 448.378, 137.440],
  ["M9", 442.378, 125.440],
  ["M9", 442.378, 129.440],
  ["M9", 442.378, 133.440],
  ["M9", 442.378, 137.440],
  ["M9", 454.378, 225.440],
  ["M9", 454.378, 229.440],
  ["M9", 454.378, 233.440],
  ["M9", 454.378, 237.440],
  ["M9", 448.378, 225.440],
  ["M9", 448.378, 229.440],
  ["M9", 448.378, 233.440],
  ["M9", 448.378, 237.440],
  ["M9", 442.378, 225.440],
  ["M9", 442.378, 229.440],
  ["M9", 442.378, 233.440],
  ["M9", 442.378, 237.440],
  ["M9", 454.378, 325.440],
  ["M9", 454.378, 329.440],
  ["M9", 454.378, 333.440],
  ["M9", 454.378, 337.440],
  ["M9", 448.378, 325.440],
  ["M9", 448.378, 329.440],
  ["M9", 448.378, 333.440],
  ["M9", 448.378, 337.440],
  ["M9", 442.378, 325.440],
  ["M9", 442.378, 329.440],
  ["M9", 442.378, 333.440],
  ["M9", 442.378, 337.440],
  ["M9", 502.378, 75.440],
  ["M9", 502.378, 79.440],
  ["M9", 502.378, 83.440],
  ["M9", 502.378, 87.440],
  ["M9", 496.378, 75.440],
  ["M9", 496.378, 79.440],
  ["M9", 496.378, 83.440],
  ["M9", 496.378, 87.440],
  ["M9", 490.378, 75.440],
  ["M9", 490.378, 79.440],
  ["M9", 490.378, 83.440],
  ["M9", 490.378, 87.440],
  ["M9", 502.378, 175.440],
  ["M9", 502.378, 179.440],
  ["M9", 502.378, 183.440],
  ["M9", 502.378, 187.440],
  ["M9", 496.378, 175.440],
  ["M9", 496.378, 179.440],
  ["M9", 496.378, 183.440],
  ["M9", 496.378, 187.440],
  ["M9", 490.378, 175.440],
  ["M9", 490.378, 179.440],
  ["M9", 490.378, 183.440],
  ["M9", 490.378, 187.440],
  ["M9", 502.378, 275.440],
  ["M9", 502.378, 279.440],
  ["M9", 502.378, 283.440],
  ["M9", 502.378, 287.440],
  ["M9", 496.378, 275.440],
  ["M9", 496.378, 279.440],
  ["M9", 496.378, 283.440],
  ["M9", 496.378, 287.440],
  ["M9", 490.378, 275.440],
  ["M9", 490.378, 279.440],
  ["M9", 490.378, 283.440],
  ["M9", 490.378, 287.440],
  ["M9", 550.378, 25.440],
  ["M9", 550.378, 29.440],
  ["M9", 550.378, 33.440],
  ["M9", 550.378, 37.440],
  ["M9", 544.378, 25.440],
  ["M9", 544.378, 29.440],
  ["M9", 544.378, 33.440],
  ["M9", 544.378, 37.440],
  ["M9", 550.378, 125.440],
  ["M9", 550.378, 129.440],
  ["M9", 550.378, 133.440],
  ["M9", 550.378, 137.440],
  ["M9", 544.378, 125.440],
  ["M9", 544.378, 129.440],
  ["M9", 544.378, 133.440],
  ["M9", 544.378, 137.440],
  ["M9", 550.378, 225.440],
  ["M9", 550.378, 229.440],
  ["M9", 550.378, 233.440],
  ["M9", 550.378, 237.440],
  ["M9", 544.378, 225.440],
  ["M9", 544.378, 229.440],
  ["M9", 544.378, 233.440],
  ["M9", 544.378, 237.440],
  ["M9", 550.378, 325.440],
  ["M9", 550.378, 329.440],
  ["M9", 550.378, 333.440],
  ["M9", 550.378, 337.440],
  ["M9", 544.378, 325.440],
  ["M9", 544.378, 329.440],
  ["M9", 544.378, 333.440],
  ["M9", 544.378, 337.440],
  ["M9", 604.378, 75.440],
  ["M9", 604.378, 79.440],
  ["M9", 604.378, 83.440],
  ["M9", 604.378, 87.440],
  ["M9", 598.378, 75.440],
  ["M9", 598.378, 79.440],
  ["M9", 598.378, 83.440],
  ["M9", 598.378, 87.440],
  ["M9", 592.378, 75.440],
  ["M9", 592.378, 79.440],
  ["M9", 592.378, 83.440],
  ["M9", 592.378, 87.440],
  ["M9", 604.378, 175.440],
  ["M9", 604.378, 179.440],
  ["M9", 604.378, 183.440],
  ["M9", 604.378, 187.440],
  ["M9", 598.378, 175.440],
  ["M9", 598.378, 179.440],
  ["M9", 598.378, 183.440],
  ["M9", 598.378, 187.440],
  ["M9", 592.378, 175.440],
  ["M9", 592.378, 179.440],
  ["M9", 592.378, 183.440],
  ["M9", 592.378, 187.440],
  ["M9", 604.378, 275.440],
  ["M9", 604.378, 279.440],
  ["M9", 604.378, 283.440],
  ["M9", 604.378, 287.440],
  ["M9", 598.378, 275.440],
  ["M9", 598.378, 279.440],
  ["M9", 598.378, 283.440],
  ["M9", 598.378, 287.440],
  ["M9", 592.378, 275.440],
  ["M9", 592.378, 279.440],
  ["M9", 592.378, 283.440],
  ["M9", 592.378, 287.440],
  ["M9", 652.378, 25.440],
  ["M9", 652.378, 29.440],
  ["M9", 652.378, 33.440],
  ["M9", 652.378, 37.440],
  ["M9", 646.378, 25.440],
  ["M9", 646.378, 29.440],
  ["M9", 646.378, 33.440],
  ["M9", 646.378, 37.440],
  ["M9", 640.378, 25.440],
  ["M9", 640.378, 29.440],
  ["M9", 640.378, 33.440],
  ["M9", 640.378, 37.440],
  ["M9", 652.378, 125.440],
  ["M9", 652.378, 129.440],
  ["M9", 652.378, 133.440],
  ["M9", 652.378, 137.440],
  ["M9", 646.378, 125.440],
  ["M9", 646.378, 129.440],
  ["M9", 646.378, 133.440],
  ["M9", 646.378, 137.440],
  ["M9", 640.378, 125.440],
  ["M9", 640.378, 129.440],
  ["M9", 640.378, 133.440],
  ["M9", 640.378, 137.440],
  ["M9", 652.378, 225.440],
  ["M9", 652.378, 229.440],
  ["M9", 652.378, 233.440],
  ["M9", 652.378, 237.440],
  ["M9", 646.378, 225.440],
  ["M9", 646.378, 229.440],
  ["M9", 646.378, 233.440],
  ["M9", 646.378, 237.440],
  ["M9", 640.378, 225.440],
  ["M9", 640.378, 229.440],
  ["M9", 640.378, 233.440],
  ["M9", 640.378, 237.440],
  ["M9", 652.378, 325.440],
  ["M9", 652.378, 329.440],
  ["M9", 652.378, 333.440],
  ["M9", 652.378, 337.440],
  ["M9", 646.378, 325.440],
  ["M9", 646.378, 329.440],
  ["M9", 646.378, 333.440],
  ["M9", 646.378, 337.440],
  ["M9", 640.378, 325.440],
  ["M9", 640.378, 329.440],
  ["M9", 640.378, 333.440],
  ["M9", 640.378, 337.440],
]
sources.VSS = [
  ["M9", 49.378, 75.440],
  ["M9", 49.378, 79.440],
  ["M9", 49.378, 83.440],
  ["M9", 49.378, 87.440],
  ["M9", 43.378, 75.440],
  ["M9", 43.378, 79.440],
  ["M9", 43.378, 83.440],
  ["M9", 43.378, 87.440],
  ["M9", 49.378, 175.440],
  ["M9", 49.378, 179.440],
  ["M9", 49.378, 183.440],
  ["M9", 49.378, 187.440],
  ["M9", 43.378, 175.440],
  ["M9", 43.378, 179.440],
  ["M9", 43.378, 183.440],
  ["M9", 43.378, 187.440],
  ["M9", 49.378, 275.440],
  ["M9", 49.378, 279.440],
  ["M9", 49.378, 283.440],
  ["M9", 49.378, 287.440],
  ["M9", 43.378, 275.440],
  ["M9", 43.378, 279.440],
  ["M9", 43.378, 283.440],
  ["M9", 43.378, 287.440],
  ["M9", 103.378, 25.440],
  ["M9", 103.378, 29.440],
  ["M9", 103.378, 33.440],
  ["M9", 103.378, 37.440],
  ["M9", 97.378, 25.440],
  ["M9", 97.378, 29.440],
  ["M9", 97.378, 33.440],
  ["M9", 97.378, 37.440],
  ["M9", 91.378, 25.440],
  ["M9", 91.378, 29.440],
  ["M9", 91.378, 33.440],
  ["M9", 91.378, 37.440],
  ["M9", 103.378, 125.440],
  ["M9", 103.378, 129.440],
  ["M9", 103.378, 133.440],
  ["M9", 103.378, 137.440],
  ["M9", 97.378, 125.440],
  ["M9", 97.378, 129.440],
  ["M9", 97.378, 133.440],
  ["M9", 97.378, 137.440],
  ["M9", 91.378, 125.440],
  ["M9", 91.378, 129.440],
  ["M9", 91.378, 133.440],
  ["M9", 91.378, 137.440],
  ["M9", 103.378, 225.440],
  ["M9", 103.378, 229.440],
  ["M9", 103.378, 233.440],
  ["M9", 103.378, 237.440],
  ["M9", 97.378, 225.440],
  ["M9", 97.378, 229.440],
  ["M9", 97.378, 233.440],
  ["M9", 97.378, 237.440],
  ["M9", 91.378, 225.440],
  ["M9", 91.378, 229.440],
  ["M9", 91.378, 233.440],
  ["M9", 91.378, 237.440],
  ["M9", 103.378, 325.440],
  ["M9", 103.378, 329.440],
  ["M9", 103.378, 333.440],
  ["M9", 103.378, 337.440],
  ["M9", 97.378, 325.440],
  ["M9", 97.378, 329.440],
  ["M9", 97.378, 333.440],
  ["M9", 97.378, 337.440],
  ["M9", 91.378, 325.440],
  ["M9", 91.378, 329.440],
  ["M9", 91.378, 333.440],
  ["M9", 91.378, 337.440],
  ["M9", 151.378, 75.440],
  ["M9", 151.378, 79.440],
  ["M9", 151.378, 83.440],
  ["M9", 151.378, 87.440],
  ["M9", 145.378, 75.440],
  ["M9", 145.378, 79.440],
  ["M9", 145.378, 83.440],
  ["M9", 145.378, 87.440],
  ["M9", 139.378, 75.440],
  ["M9", 139.378, 79.440],
  ["M9", 139.378, 83.440],
  ["M9", 139.378, 87.440],
  ["M9", 151.378, 175.440],
  ["M9", 151.378, 179.440],
  ["M9", 151.378, 183.440],
  ["M9", 151.378, 187.440],
  ["M9", 145.378, 175.440],
  ["M9", 145.378, 179.440],
  ["M9", 145.378, 183.440],
  ["M9", 145.378, 187.440],
  ["M9", 139.378, 175.440],
  ["M9", 139.378, 179.440],
  ["M9", 139.378, 183.440],
  ["M9", 139.378, 187.440],
  ["M9", 151.378, 275.440],
  ["M9", 151.378, 279.440],
  ["M9", 151.378, 283.440],
  ["M9", 151.378, 287.440],
  ["M9", 145.378, 275.440],
  ["M9", 145.378, 279.440],
  ["M9", 145.378, 283.440],
  ["M9", 145.378, 287.440],
  ["M9", 139.378, 275.440],
  ["M9", 139.378, 279.440],
  ["M9", 139.378, 283.440],
  ["M9", 139.378, 287.440],
  ["M9", 199.378, 25.440],
  ["M9", 199.378, 29.440],
  ["M9", 199.378, 33.440],
  ["M9", 199.378, 37.440],
  ["M9", 193.378, 25.440],
  ["M9", 193.378, 29.440],
  ["M9", 193.378, 33.440],
  ["M9", 193.378, 37.440],
  ["M9", 199.378, 125.440],
  ["M9", 199.378, 129.440],
  ["M9", 199.378, 133.440],
  ["M9", 199.378, 137.440],
  ["M9", 193.378, 125.440],
  ["M9", 193.378, 129.440],
  ["M9", 193.378, 133.440],
  ["M9", 193.378, 137.440],
  ["M9", 199.378, 225.440],
  ["M9", 199.378, 229.440],
  ["M9", 199.378, 233.440],
  ["M9", 199.378, 237.440],
  ["M9", 193.378, 225.440],
  ["M9", 193.378, 229.440],
  ["M9", 193.378, 233.440],
  ["M9", 193.378, 237.440],
  ["M9", 199.378, 325.440],
  ["M9", 199.378, 329.440],
  ["M9", 199.378, 333.440],
  ["M9", 199.378, 337.440],
  ["M9", 193.378, 325.440],
  ["M9", 193.378, 329.440],
  ["M9", 193.378, 333.440],
  ["M9", 193.378, 337.440],
  ["M9", 253.378, 75.440],
  ["M9", 253.378, 79.440],
  ["M9", 253.378, 83.440],
  ["M9", 253.378, 87.440],
  ["M9", 247.378, 75.440],
  ["M9", 247.378, 79.440],
  ["M9", 247.378, 83.440],
  ["M9", 247.378, 87.440],
  ["M9", 241.378, 75.440],
  ["M9", 241.378, 79.440],
  ["M9", 241.378, 83.440],
  ["M9", 241.378, 87.440],
  ["M9", 253.378, 175.440],
  ["M9", 253.378, 179.440],
  ["M9", 253.378, 183.440],
  ["M9", 253.378, 187.440],
  ["M9", 247.378, 175.440],
  ["M9", 247.378, 179.440],
  ["M9", 247.378, 183.440],
  ["M9", 247.378, 187.440],
  ["M9", 241.378, 175.440],
  ["M9", 241.378, 179.440],
  ["M9", 241.378, 183.440],
  ["M9", 241.378, 187.440],
  ["M9", 253.378, 275.440],
  ["M9", 253.378, 279.440],
  ["M9", 253.378, 283.440],
  ["M9", 253.378, 287.440],
  ["M9", 247.378, 275.440],
  ["M9", 247.378, 279.440],
  ["M9", 247.378, 283.440],
  ["M9", 247.378, 287.440],
  ["M9", 241.378, 275.440],
  ["M9", 241.378, 279.440],
  ["M9", 241.378, 283.440],
  ["M9", 241.378, 287.440],
  ["M9", 301.378, 25.440],
  ["M9", 301.378, 29.440],
  ["M9", 301.378, 33.440],
  ["M9", 301.378, 37.440],
  ["M9", 295.378, 25.440],
  ["M9", 295.378, 29.440],
  ["M9", 295.378, 33.440],
  ["M9", 295.378, 37.440],
  ["M9", 289.378, 25.440],
  ["M9", 289.378, 29.440],
  ["M9", 289.378, 33.440],
  ["M9", 289.378, 37.440],
  ["M9", 301.378, 125.440],
  ["M9", 301.378, 129.440],
  ["M9", 301.378, 133.440],
  ["M9", 301.378, 137.440],
  ["M9", 295.378, 125.440],
  ["M9", 295.378, 129.440],
  ["M9", 295.378, 133.440],
  ["M9", 295.378, 137.440],
  ["M9", 289.378, 125.440],
  ["M9", 289.378, 129.440],
  ["M9", 289.378, 133.440],
  ["M9", 289.378, 137.440],
  ["M9", 301.378, 225.440],
  ["M9", 301.378, 229.440],
  ["M9", 301.378, 233.440],
  ["M9", 301.378, 237.440],
  ["M9", 295.378, 225.440],
  ["M9", 295.378, 229.440],
  ["M9", 295.378, 233.440],
  ["M9", 295.378, 237.440],
  ["M9", 289.378, 225.440],
  ["M9", 289.378, 229.440],
  ["M9", 289.378, 233.440],
  ["M9", 289.378, 237.440],
  ["M9", 301.378, 325.440],
  ["M9", 301.378, 329.440],
  ["M9", 301.378, 333.440],
  ["M9", 301.378, 337.440],
  ["M9", 295.378, 325.440],
  ["M9", 295.378, 329.440],
  ["M9", 295.378, 333.440],
  ["M9", 295.378, 337.440],
  ["M9", 289.378, 325.440],
  ["M9", 289.378, 329.440],
  ["M9", 289.378, 333.440],
  ["M9", 289.378, 337.440],
  ["M9", 349.378, 75.440],
  ["M9", 349.378, 79.440],
  ["M9", 349.378, 83.440],
  ["M9", 349.378, 87.440],
  ["M9", 343.378, 75.440],
  ["M9", 343.378, 79.440],
  ["M9", 343.378, 83.440],
  ["M9", 343.378, 87.440],
  ["M9", 349.378, 175.440],
  ["M9", 349.378, 179.440],
  ["M9", 349.378, 183.440],
  ["M9", 349.378, 187.440],
  ["M9", 343.378, 175.440],
  ["M9", 343.378, 179.440],
  ["M9", 343.378, 183.440],
  ["M9", 343.378, 187.440],
  ["M9", 349.378, 275.440],
  ["M9", 349.378, 279.440],
  ["M9", 349.378, 283.440],
  ["M9", 349.378, 287.440],
  ["M9", 343.378, 275.440],
  ["M9", 343.378, 279.440],
  ["M9", 343.378, 283.440],
  ["M9", 343.378, 287.440],
  ["M9", 403.378, 25.440],
  ["M9", 403.378, 29.440],
  ["M9", 403.378, 33.440],
  ["M9", 403.378, 37.440],
  ["M9", 397.378, 25.440],
  ["M9", 397.378, 29.440],
  ["M9", 397.378, 33.440],
  ["M9", 397.378, 37.440],
  ["M9", 391.378, 25.440],
  ["M9", 391.378, 29.440],
  ["M9", 391.378, 33.440],
  ["M9", 391.378, 37.440],
  ["M9", 403.378, 125.440],
  ["M9", 403.378, 129.440],
  ["M9", 403.378, 133.440],
  ["M9", 403.378, 137.440],
  ["M9", 397.378, 125.440],
  ["M9", 397.378, 129.440],
  ["M9", 397.378, 133.440],
  ["M9", 397.378, 137.440],
  ["M9", 391.378, 125.440],
  ["M9", 391.378, 129.440],
  ["M9", 391.378, 133.440],
  ["M9", 391.378, 137.440],
  ["M9", 403.378, 225.440],
  ["M9", 403.378, 229.440],
  ["M9", 403.378, 233.440],
  ["M9", 403.378, 237.440],
  ["M9", 397.378, 225.440],
  ["M9", 397.378, 229.440],
  ["M9", 397.378, 233.440],
  ["M9", 397.378, 237.440],
  ["M9", 391.378, 225.440],
  ["M9", 391.378, 229.440],
  ["M9", 391.378, 233.440],
  ["M9", 391.378, 237.440],
  ["M9", 403.378, 325.440],
  ["M9", 403.378, 329.440],
  ["M9", 403.378, 333.440],
  ["M9", 403.378, 337.440],
  ["M9", 397.378, 325.440],
  ["M9", 397.378, 329.440],
  ["M9", 397.378, 333.440],
  ["M9", 397.378, 337.440],
  ["M9", 391.378, 325.440],
  ["M9", 391.378, 329.440],
  ["M9", 391.378, 333.440],
  ["M9", 391.378, 337.440],
  ["M9", 451.378, 75.440],
  ["M9", 451.378, 79.440],
  ["M9", 451.378, 83.440],
  ["M9", 451.378, 87.440],
  ["M9", 445.378, 75.440],
  ["M9", 445.378, 79.440],
  ["M9", 445.378, 83.440],
  ["M9", 445.378, 87.440],
  ["M9", 439.378, 75.440],
  ["M9", 439.378, 79.440],
  ["M9", 439.378, 83.440],
  ["M9", 439.378, 87.440],
  ["M9", 451.378, 175.440],
  ["M9", 451.378, 179.440],
  ["M9", 451.378, 183.440],
  ["M9", 451.378, 187.440],
  ["M9", 445.378, 175.440],
  ["M9", 445.378, 179.440],
  ["M9", 445.378, 183.440],
  ["M9", 445.378, 187.440],
  ["M9", 439.378, 175.440],
  ["M9", 439.378, 179.440],
  ["M9", 439.378, 183.440],
  ["M9", 439.378, 187.440],
  ["M9", 451.378, 275.440],
  ["M9", 451.378, 279.440],
  ["M9", 451.378, 283.440],
  ["M9", 451.378, 287.440],
  ["M9", 445.378, 275.440],
  ["M9", 445.378, 279.440],
  ["M9", 445.378, 283.440],
  ["M9", 445.378, 287.440],
  ["M9", 439.378, 275.440],
  ["M9", 439.378, 279.440],
  ["M9", 439.378, 283.440],
  ["M9", 439.378, 287.440],
  ["M9", 499.378, 25.440],
  ["M9", 499.378, 29.440],
  ["M9", 499.378, 33.440],
  ["M9", 499.378, 37.440],
  ["M9", 493.378, 25.440],
  ["M9", 493.378, 29.440],
  ["M9", 493.378, 33.440],
  ["M9", 493.378, 37.440],
  ["M9", 499.378, 125.440],
  ["M9", 499.378, 129.440],
  ["M9", 499.378, 133.440],
  ["M9", 499.378, 137.440],
  ["M9", 493.378, 125.440],
  ["M9", 493.378, 129.440],
  ["M9", 493.378, 133.440],
  ["M9", 493.378, 137.440],
  ["M9", 499.378, 225.440],
  ["M9", 499.378, 229.440],
  ["M9", 499.378, 233.440],
  ["M9", 499.378, 237.440],
  ["M9", 493.378, 225.440],
  ["M9", 493.378, 229.440],
  ["M9", 493.378, 233.440],
  ["M9", 493.378, 237.440],
  ["M9", 499.378, 325.440],
  ["M9", 499.378, 329.440],
  ["M9", 499.378, 333.440],
  ["M9", 499.378, 337.440],
  ["M9", 493.378, 325.440],
  ["M9", 493.378, 329.440],
  ["M9", 493.378, 333.440],
  ["M9", 493.378, 337.440],
  ["M9", 553.378, 75.440],
  ["M9", 553.378, 79.440],
  ["M9", 553.378, 83.440],
  ["M9", 553.378, 87.440],
  ["M9", 547.378, 75.440],
  ["M9", 547.378, 79.440],
  ["M9", 547.378, 83.440],
  ["M9", 547.378, 87.440],
  ["M9", 541.378, 75.440],
  ["M9", 541.378, 79.440],
  ["M9", 541.378, 83.440],
  ["M9", 541.378, 87.440],
  ["M9", 553.378, 175.440],
  ["M9", 553.378, 179.440],
  ["M9", 553.378, 183.440],
  ["M9", 553.378, 187.440],
  ["M9", 547.378, 175.440],
  ["M9", 547.378, 179.440],
  ["M9", 547.378, 183.440],
  ["M9", 547.378, 187.440],
  ["M9", 541.378, 175.440],
  ["M9", 541.378, 179.440],
  ["M9", 541.378, 183.440],
  ["M9", 541.378, 187.440],
  ["M9", 553.378, 275.440],
  ["M9", 553.378, 279.440],
  ["M9", 553.378, 283.440],
  ["M9", 553.378, 287.440],
  ["M9", 547.378, 275.440],
  ["M9", 547.378, 279.440],
  ["M9", 547.378, 283.440],
  ["M9", 547.378, 287.440],
  ["M9", 541.378, 275.440],
  ["M9", 541.378, 279.440],
  ["M9", 541.378, 283.440],
  ["M9", 541.378, 287.440],
  ["M9", 601.378, 25.440],
  ["M9", 601.378, 29.440],
  ["M9", 601.378, 33.440],
  ["M9", 601.378, 37.440],
  ["M9", 595.378, 25.440],
  ["M9", 595.378, 29.440],
  ["M9", 595.378, 33.440],
  ["M9", 595.378, 37.440],
  ["M9", 589.378, 25.440],
  ["M9", 589.378, 29.440],
  ["M9", 589.378, 33.440],
  ["M9", 589.378, 37.440],
  ["M9", 601.378, 125.440],
  ["M9", 601.378, 129.440],
  ["M9", 601.378, 133.440],
  ["M9", 601.378, 137.440],
  ["M9", 595.378, 125.440],
  ["M9", 595.378, 129.440],
  ["M9", 595.378, 133.440],
  ["M9", 595.378, 137.440],
  ["M9", 589.378, 125.440],
  ["M9", 589.378, 129.440],
  ["M9", 589.378, 133.440],
  ["M9", 589.378, 137.440],
  ["M9", 601.378, 225.440],
  ["M9", 601.378, 229.440],
  ["M9", 601.378, 233.440],
  ["M9", 601.378, 237.440],
  ["M9", 595.378, 225.440],
  ["M9", 595.378, 229.440],
  ["M9", 595.378, 233.440],
  ["M9", 595.378, 237.440],
  ["M9", 589.378, 225.440],
  ["M9", 589.378, 229.440],
  ["M9", 589.378, 233.440],
  ["M9", 589.378, 237.440],
  ["M9", 601.378, 325.440],
  ["M9", 601.378, 329.440],
  ["M9", 601.378, 333.440],
  ["M9", 601.378, 337.440],
  ["M9", 595.378, 325.440],
  ["M9", 595.378, 329.440],
  ["M9", 595.378, 333.440],
  ["M9", 595.378, 337.440],
  ["M9", 589.378, 325.440],
  ["M9", 589.378, 329.440],
  ["M9", 589.378, 333.440],
  ["M9", 589.378, 337.440],
  ["M9", 649.378, 75.440],
  ["M9", 649.378, 79.440],
  ["M9", 649.378, 83.440],
  ["M9", 649.378, 87.440],
  ["M9", 643.378, 75.440],
  ["M9", 643.378, 79.440],
  ["M9", 643.378, 83.440],
  ["M9", 643.378, 87.440],
  ["M9", 649.378, 175.440],
  ["M9", 649.378, 179.440],
  ["M9", 649.378, 183.440],
  ["M9", 649.378, 187.440],
  ["M9", 643.378, 175.440],
  ["M9", 643.378, 179.440],
  ["M9", 643.378, 183.440],
  ["M9", 643.378, 187.440],
  ["M9", 649.378, 275.440],
  ["M9", 649.378, 279.440],
  ["M9", 649.378, 283.440],
  ["M9", 649.378, 287.440],
  ["M9", 643.378, 275.440],
  ["M9", 643.378, 279.440],
  ["M9", 643.378, 283.440],
  ["M9", 643.378, 287.440],
]
