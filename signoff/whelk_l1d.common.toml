# ---------------------------------------------------------------------------
# whelk_l1d.common.toml  Checks shared by the top level's releases
# ---------------------------------------------------------------------------
# Included by whelk_l1d.toml (release 1.1) and whelk_l1d_eco.toml (functional
# ECO 1), which set the build folders in [vars] and [files].

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "whelk_bank"
lef  = "$bank_lef"
gds  = "$bank_gds"
lib  = { slow = "${bank_lib}_SS_ocv.lib", typical = "${bank_lib}_TT_ocv.lib", fast = "${bank_lib}_FF_ocv.lib" }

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
# the other modes the port carries no data. The chains are stitched by
# location, so the flip-flop named here is the last of chain 47 in the chain
# file of the routed top, and changes with the placement.
[[crossing]]
scheme = "other"
from   = ["u_fabric.u_ahb_slave.read_data[31]"]
to     = ["scan_out"]
modes  = ["func", "bist"]
reason = "end of scan chain 47 (the chain file of the routed top names its last flip-flop), read only in shift mode, where its flip-flop is clocked by clk"

# ---------------------------------------------------------------------------
# Supply bumps
# ---------------------------------------------------------------------------
# Written by flow/whelk_l1d/bump_sources.tcl (make top-bumps) from the layout's
# M9 straps: 98 bumps on a 50.0 um grid, points across each 16.0 um pad.
[power]
workload = "test=workload"

sources.VDD = [
  ["M9", 41.202, 25.440],
  ["M9", 41.202, 29.440],
  ["M9", 41.202, 33.440],
  ["M9", 41.202, 37.440],
  ["M9", 35.202, 25.440],
  ["M9", 35.202, 29.440],
  ["M9", 35.202, 33.440],
  ["M9", 35.202, 37.440],
  ["M9", 29.202, 25.440],
  ["M9", 29.202, 29.440],
  ["M9", 29.202, 33.440],
  ["M9", 29.202, 37.440],
  ["M9", 41.202, 125.440],
  ["M9", 41.202, 129.440],
  ["M9", 41.202, 133.440],
  ["M9", 41.202, 137.440],
  ["M9", 35.202, 125.440],
  ["M9", 35.202, 129.440],
  ["M9", 35.202, 133.440],
  ["M9", 35.202, 137.440],
  ["M9", 29.202, 125.440],
  ["M9", 29.202, 129.440],
  ["M9", 29.202, 133.440],
  ["M9", 29.202, 137.440],
  ["M9", 41.202, 225.440],
  ["M9", 41.202, 229.440],
  ["M9", 41.202, 233.440],
  ["M9", 41.202, 237.440],
  ["M9", 35.202, 225.440],
  ["M9", 35.202, 229.440],
  ["M9", 35.202, 233.440],
  ["M9", 35.202, 237.440],
  ["M9", 29.202, 225.440],
  ["M9", 29.202, 229.440],
  ["M9", 29.202, 233.440],
  ["M9", 29.202, 237.440],
  ["M9", 41.202, 325.440],
  ["M9", 41.202, 329.440],
  ["M9", 41.202, 333.440],
  ["M9", 41.202, 337.440],
  ["M9", 35.202, 325.440],
  ["M9", 35.202, 329.440],
  ["M9", 35.202, 333.440],
  ["M9", 35.202, 337.440],
  ["M9", 29.202, 325.440],
  ["M9", 29.202, 329.440],
  ["M9", 29.202, 333.440],
  ["M9", 29.202, 337.440],
  ["M9", 89.202, 75.440],
  ["M9", 89.202, 79.440],
  ["M9", 89.202, 83.440],
  ["M9", 89.202, 87.440],
  ["M9", 83.202, 75.440],
  ["M9", 83.202, 79.440],
  ["M9", 83.202, 83.440],
  ["M9", 83.202, 87.440],
  ["M9", 89.202, 175.440],
  ["M9", 89.202, 179.440],
  ["M9", 89.202, 183.440],
  ["M9", 89.202, 187.440],
  ["M9", 83.202, 175.440],
  ["M9", 83.202, 179.440],
  ["M9", 83.202, 183.440],
  ["M9", 83.202, 187.440],
  ["M9", 89.202, 275.440],
  ["M9", 89.202, 279.440],
  ["M9", 89.202, 283.440],
  ["M9", 89.202, 287.440],
  ["M9", 83.202, 275.440],
  ["M9", 83.202, 279.440],
  ["M9", 83.202, 283.440],
  ["M9", 83.202, 287.440],
  ["M9", 143.202, 25.440],
  ["M9", 143.202, 29.440],
  ["M9", 143.202, 33.440],
  ["M9", 143.202, 37.440],
  ["M9", 137.202, 25.440],
  ["M9", 137.202, 29.440],
  ["M9", 137.202, 33.440],
  ["M9", 137.202, 37.440],
  ["M9", 131.202, 25.440],
  ["M9", 131.202, 29.440],
  ["M9", 131.202, 33.440],
  ["M9", 131.202, 37.440],
  ["M9", 143.202, 125.440],
  ["M9", 143.202, 129.440],
  ["M9", 143.202, 133.440],
  ["M9", 143.202, 137.440],
  ["M9", 137.202, 125.440],
  ["M9", 137.202, 129.440],
  ["M9", 137.202, 133.440],
  ["M9", 137.202, 137.440],
  ["M9", 131.202, 125.440],
  ["M9", 131.202, 129.440],
  ["M9", 131.202, 133.440],
  ["M9", 131.202, 137.440],
  ["M9", 143.202, 225.440],
  ["M9", 143.202, 229.440],
  ["M9", 143.202, 233.440],
  ["M9", 143.202, 237.440],
  ["M9", 137.202, 225.440],
  ["M9", 137.202, 229.440],
  ["M9", 137.202, 233.440],
  ["M9", 137.202, 237.440],
  ["M9", 131.202, 225.440],
  ["M9", 131.202, 229.440],
  ["M9", 131.202, 233.440],
  ["M9", 131.202, 237.440],
  ["M9", 143.202, 325.440],
  ["M9", 143.202, 329.440],
  ["M9", 143.202, 333.440],
  ["M9", 143.202, 337.440],
  ["M9", 137.202, 325.440],
  ["M9", 137.202, 329.440],
  ["M9", 137.202, 333.440],
  ["M9", 137.202, 337.440],
  ["M9", 131.202, 325.440],
  ["M9", 131.202, 329.440],
  ["M9", 131.202, 333.440],
  ["M9", 131.202, 337.440],
  ["M9", 191.202, 75.440],
  ["M9", 191.202, 79.440],
  ["M9", 191.202, 83.440],
  ["M9", 191.202, 87.440],
  ["M9", 185.202, 75.440],
  ["M9", 185.202, 79.440],
  ["M9", 185.202, 83.440],
  ["M9", 185.202, 87.440],
  ["M9", 179.202, 75.440],
  ["M9", 179.202, 79.440],
  ["M9", 179.202, 83.440],
  ["M9", 179.202, 87.440],
  ["M9", 191.202, 175.440],
  ["M9", 191.202, 179.440],
  ["M9", 191.202, 183.440],
  ["M9", 191.202, 187.440],
  ["M9", 185.202, 175.440],
  ["M9", 185.202, 179.440],
  ["M9", 185.202, 183.440],
  ["M9", 185.202, 187.440],
  ["M9", 179.202, 175.440],
  ["M9", 179.202, 179.440],
  ["M9", 179.202, 183.440],
  ["M9", 179.202, 187.440],
  ["M9", 191.202, 275.440],
  ["M9", 191.202, 279.440],
  ["M9", 191.202, 283.440],
  ["M9", 191.202, 287.440],
  ["M9", 185.202, 275.440],
  ["M9", 185.202, 279.440],
  ["M9", 185.202, 283.440],
  ["M9", 185.202, 287.440],
  ["M9", 179.202, 275.440],
  ["M9", 179.202, 279.440],
  ["M9", 179.202, 283.440],
  ["M9", 179.202, 287.440],
  ["M9", 239.202, 25.440],
  ["M9", 239.202, 29.440],
  ["M9", 239.202, 33.440],
  ["M9", 239.202, 37.440],
  ["M9", 233.202, 25.440],
  ["M9", 233.202, 29.440],
  ["M9", 233.202, 33.440],
  ["M9", 233.202, 37.440],
  ["M9", 239.202, 125.440],
  ["M9", 239.202, 129.440],
  ["M9", 239.202, 133.440],
  ["M9", 239.202, 137.440],
  ["M9", 233.202, 125.440],
  ["M9", 233.202, 129.440],
  ["M9", 233.202, 133.440],
  ["M9", 233.202, 137.440],
  ["M9", 239.202, 225.440],
  ["M9", 239.202, 229.440],
  ["M9", 239.202, 233.440],
  ["M9", 239.202, 237.440],
  ["M9", 233.202, 225.440],
  ["M9", 233.202, 229.440],
  ["M9", 233.202, 233.440],
  ["M9", 233.202, 237.440],
  ["M9", 239.202, 325.440],
  ["M9", 239.202, 329.440],
  ["M9", 239.202, 333.440],
  ["M9", 239.202, 337.440],
  ["M9", 233.202, 325.440],
  ["M9", 233.202, 329.440],
  ["M9", 233.202, 333.440],
  ["M9", 233.202, 337.440],
  ["M9", 293.202, 75.440],
  ["M9", 293.202, 79.440],
  ["M9", 293.202, 83.440],
  ["M9", 293.202, 87.440],
  ["M9", 287.202, 75.440],
  ["M9", 287.202, 79.440],
  ["M9", 287.202, 83.440],
  ["M9", 287.202, 87.440],
  ["M9", 281.202, 75.440],
  ["M9", 281.202, 79.440],
  ["M9", 281.202, 83.440],
  ["M9", 281.202, 87.440],
  ["M9", 293.202, 175.440],
  ["M9", 293.202, 179.440],
  ["M9", 293.202, 183.440],
  ["M9", 293.202, 187.440],
  ["M9", 287.202, 175.440],
  ["M9", 287.202, 179.440],
  ["M9", 287.202, 183.440],
  ["M9", 287.202, 187.440],
  ["M9", 281.202, 175.440],
  ["M9", 281.202, 179.440],
  ["M9", 281.202, 183.440],
  ["M9", 281.202, 187.440],
  ["M9", 293.202, 275.440],
  ["M9", 293.202, 279.440],
  ["M9", 293.202, 283.440],
  ["M9", 293.202, 287.440],
  ["M9", 287.202, 275.440],
  ["M9", 287.202, 279.440],
  ["M9", 287.202, 283.440],
  ["M9", 287.202, 287.440],
  ["M9", 281.202, 275.440],
  ["M9", 281.202, 279.440],
  ["M9", 281.202, 283.440],
  ["M9", 281.202, 287.440],
  ["M9", 341.202, 25.440],
  ["M9", 341.202, 29.440],
  ["M9", 341.202, 33.440],
  ["M9", 341.202, 37.440],
  ["M9", 335.202, 25.440],
  ["M9", 335.202, 29.440],
  ["M9", 335.202, 33.440],
  ["M9", 335.202, 37.440],
  ["M9", 329.202, 25.440],
  ["M9", 329.202, 29.440],
  ["M9", 329.202, 33.440],
  ["M9", 329.202, 37.440],
  ["M9", 341.202, 125.440],
  ["M9", 341.202, 129.440],
  ["M9", 341.202, 133.440],
  ["M9", 341.202, 137.440],
  ["M9", 335.202, 125.440],
  ["M9", 335.202, 129.440],
  ["M9", 335.202, 133.440],
  ["M9", 335.202, 137.440],
  ["M9", 329.202, 125.440],
  ["M9", 329.202, 129.440],
  ["M9", 329.202, 133.440],
  ["M9", 329.202, 137.440],
  ["M9", 341.202, 225.440],
  ["M9", 341.202, 229.440],
  ["M9", 341.202, 233.440],
  ["M9", 341.202, 237.440],
  ["M9", 335.202, 225.440],
  ["M9", 335.202, 229.440],
  ["M9", 335.202, 233.440],
  ["M9", 335.202, 237.440],
  ["M9", 329.202, 225.440],
  ["M9", 329.202, 229.440],
  ["M9", 329.202, 233.440],
  ["M9", 329.202, 237.440],
  ["M9", 341.202, 325.440],
  ["M9", 341.202, 329.440],
  ["M9", 341.202, 333.440],
  ["M9", 341.202, 337.440],
  ["M9", 335.202, 325.440],
  ["M9", 335.202, 329.440],
  ["M9", 335.202, 333.440],
  ["M9", 335.202, 337.440],
  ["M9", 329.202, 325.440],
  ["M9", 329.202, 329.440],
  ["M9", 329.202, 333.440],
  ["M9", 329.202, 337.440],
  ["M9", 389.202, 75.440],
  ["M9", 389.202, 79.440],
  ["M9", 389.202, 83.440],
  ["M9", 389.202, 87.440],
  ["M9", 383.202, 75.440],
  ["M9", 383.202, 79.440],
  ["M9", 383.202, 83.440],
  ["M9", 383.202, 87.440],
  ["M9", 389.202, 175.440],
  ["M9", 389.202, 179.440],
  ["M9", 389.202, 183.440],
  ["M9", 389.202, 187.440],
  ["M9", 383.202, 175.440],
  ["M9", 383.202, 179.440],
  ["M9", 383.202, 183.440],
  ["M9", 383.202, 187.440],
  ["M9", 389.202, 275.440],
  ["M9", 389.202, 279.440],
  ["M9", 389.202, 283.440],
  ["M9", 389.202, 287.440],
  ["M9", 383.202, 275.440],
  ["M9", 383.202, 279.440],
  ["M9", 383.202, 283.440],
  ["M9", 383.202, 287.440],
  ["M9", 443.202, 25.440],
  ["M9", 443.202, 29.440],
  ["M9", 443.202, 33.440],
  ["M9", 443.202, 37.440],
  ["M9", 437.202, 25.440],
  ["M9", 437.202, 29.440],
  ["M9", 437.202, 33.440],
  ["M9", 437.202, 37.440],
  ["M9", 431.202, 25.440],
  ["M9", 431.202, 29.440],
  ["M9", 431.202, 33.440],
  ["M9", 431.202, 37.440],
  ["M9", 443.202, 125.440],
  ["M9", 443.202, 129.440],
  ["M9", 443.202, 133.440],
  ["M9", 443.202, 137.440],
  ["M9", 437.202, 125.440],
  ["M9", 437.202, 129.440],
  ["M9", 437.202, 133.440],
  ["M9", 437.202, 137.440],
  ["M9", 431.202, 125.440],
  ["M9", 431.202, 129.440],
  ["M9", 431.202, 133.440],
  ["M9", 431.202, 137.440],
  ["M9", 443.202, 225.440],
  ["M9", 443.202, 229.440],
  ["M9", 443.202, 233.440],
  ["M9", 443.202, 237.440],
  ["M9", 437.202, 225.440],
  ["M9", 437.202, 229.440],
  ["M9", 437.202, 233.440],
  ["M9", 437.202, 237.440],
  ["M9", 431.202, 225.440],
  ["M9", 431.202, 229.440],
  ["M9", 431.202, 233.440],
  ["M9", 431.202, 237.440],
  ["M9", 443.202, 325.440],
  ["M9", 443.202, 329.440],
  ["M9", 443.202, 333.440],
  ["M9", 443.202, 337.440],
  ["M9", 437.202, 325.440],
  ["M9", 437.202, 329.440],
  ["M9", 437.202, 333.440],
  ["M9", 437.202, 337.440],
  ["M9", 431.202, 325.440],
  ["M9", 431.202, 329.440],
  ["M9", 431.202, 333.440],
  ["M9", 431.202, 337.440],
  ["M9", 491.202, 75.440],
  ["M9", 491.202, 79.440],
  ["M9", 491.202, 83.440],
  ["M9", 491.202, 87.440],
  ["M9", 485.202, 75.440],
  ["M9", 485.202, 79.440],
  ["M9", 485.202, 83.440],
  ["M9", 485.202, 87.440],
  ["M9", 479.202, 75.440],
  ["M9", 479.202, 79.440],
  ["M9", 479.202, 83.440],
  ["M9", 479.202, 87.440],
  ["M9", 491.202, 175.440],
  ["M9", 491.202, 179.440],
  ["M9", 491.202, 183.440],
  ["M9", 491.202, 187.440],
  ["M9", 485.202, 175.440],
  ["M9", 485.202, 179.440],
  ["M9", 485.202, 183.440],
  ["M9", 485.202, 187.440],
  ["M9", 479.202, 175.440],
  ["M9", 479.202, 179.440],
  ["M9", 479.202, 183.440],
  ["M9", 479.202, 187.440],
  ["M9", 491.202, 275.440],
  ["M9", 491.202, 279.440],
  ["M9", 491.202, 283.440],
  ["M9", 491.202, 287.440],
  ["M9", 485.202, 275.440],
  ["M9", 485.202, 279.440],
  ["M9", 485.202, 283.440],
  ["M9", 485.202, 287.440],
  ["M9", 479.202, 275.440],
  ["M9", 479.202, 279.440],
  ["M9", 479.202, 283.440],
  ["M9", 479.202, 287.440],
  ["M9", 539.202, 25.440],
  ["M9", 539.202, 29.440],
  ["M9", 539.202, 33.440],
  ["M9", 539.202, 37.440],
  ["M9", 533.202, 25.440],
  ["M9", 533.202, 29.440],
  ["M9", 533.202, 33.440],
  ["M9", 533.202, 37.440],
  ["M9", 539.202, 125.440],
  ["M9", 539.202, 129.440],
  ["M9", 539.202, 133.440],
  ["M9", 539.202, 137.440],
  ["M9", 533.202, 125.440],
  ["M9", 533.202, 129.440],
  ["M9", 533.202, 133.440],
  ["M9", 533.202, 137.440],
  ["M9", 539.202, 225.440],
  ["M9", 539.202, 229.440],
  ["M9", 539.202, 233.440],
  ["M9", 539.202, 237.440],
  ["M9", 533.202, 225.440],
  ["M9", 533.202, 229.440],
  ["M9", 533.202, 233.440],
  ["M9", 533.202, 237.440],
  ["M9", 539.202, 325.440],
  ["M9", 539.202, 329.440],
  ["M9", 539.202, 333.440],
  ["M9", 539.202, 337.440],
  ["M9", 533.202, 325.440],
  ["M9", 533.202, 329.440],
  ["M9", 533.202, 333.440],
  ["M9", 533.202, 337.440],
  ["M9", 593.202, 75.440],
  ["M9", 593.202, 79.440],
  ["M9", 593.202, 83.440],
  ["M9", 593.202, 87.440],
  ["M9", 587.202, 75.440],
  ["M9", 587.202, 79.440],
  ["M9", 587.202, 83.440],
  ["M9", 587.202, 87.440],
  ["M9", 581.202, 75.440],
  ["M9", 581.202, 79.440],
  ["M9", 581.202, 83.440],
  ["M9", 581.202, 87.440],
  ["M9", 593.202, 175.440],
  ["M9", 593.202, 179.440],
  ["M9", 593.202, 183.440],
  ["M9", 593.202, 187.440],
  ["M9", 587.202, 175.440],
  ["M9", 587.202, 179.440],
  ["M9", 587.202, 183.440],
  ["M9", 587.202, 187.440],
  ["M9", 581.202, 175.440],
  ["M9", 581.202, 179.440],
  ["M9", 581.202, 183.440],
  ["M9", 581.202, 187.440],
  ["M9", 593.202, 275.440],
  ["M9", 593.202, 279.440],
  ["M9", 593.202, 283.440],
  ["M9", 593.202, 287.440],
  ["M9", 587.202, 275.440],
  ["M9", 587.202, 279.440],
  ["M9", 587.202, 283.440],
  ["M9", 587.202, 287.440],
  ["M9", 581.202, 275.440],
  ["M9", 581.202, 279.440],
  ["M9", 581.202, 283.440],
  ["M9", 581.202, 287.440],
  ["M9", 641.202, 25.440],
  ["M9", 641.202, 29.440],
  ["M9", 641.202, 33.440],
  ["M9", 641.202, 37.440],
  ["M9", 635.202, 25.440],
  ["M9", 635.202, 29.440],
  ["M9", 635.202, 33.440],
  ["M9", 635.202, 37.440],
  ["M9", 629.202, 25.440],
  ["M9", 629.202, 29.440],
  ["M9", 629.202, 33.440],
  ["M9", 629.202, 37.440],
  ["M9", 641.202, 125.440],
  ["M9", 641.202, 129.440],
  ["M9", 641.202, 133.440],
  ["M9", 641.202, 137.440],
  ["M9", 635.202, 125.440],
  ["M9", 635.202, 129.440],
  ["M9", 635.202, 133.440],
  ["M9", 635.202, 137.440],
  ["M9", 629.202, 125.440],
  ["M9", 629.202, 129.440],
  ["M9", 629.202, 133.440],
  ["M9", 629.202, 137.440],
  ["M9", 641.202, 225.440],
  ["M9", 641.202, 229.440],
  ["M9", 641.202, 233.440],
  ["M9", 641.202, 237.440],
  ["M9", 635.202, 225.440],
  ["M9", 635.202, 229.440],
  ["M9", 635.202, 233.440],
  ["M9", 635.202, 237.440],
  ["M9", 629.202, 225.440],
  ["M9", 629.202, 229.440],
  ["M9", 629.202, 233.440],
  ["M9", 629.202, 237.440],
  ["M9", 641.202, 325.440],
  ["M9", 641.202, 329.440],
  ["M9", 641.202, 333.440],
  ["M9", 641.202, 337.440],
  ["M9", 635.202, 325.440],
  ["M9", 635.202, 329.440],
  ["M9", 635.202, 333.440],
  ["M9", 635.202, 337.440],
  ["M9", 629.202, 325.440],
  ["M9", 629.202, 329.440],
  ["M9", 629.202, 333.440],
  ["M9", 629.202, 337.440],
  ["M9", 689.202, 75.440],
  ["M9", 689.202, 79.440],
  ["M9", 689.202, 83.440],
  ["M9", 689.202, 87.440],
  ["M9", 683.202, 75.440],
  ["M9", 683.202, 79.440],
  ["M9", 683.202, 83.440],
  ["M9", 683.202, 87.440],
  ["M9", 689.202, 175.440],
  ["M9", 689.202, 179.440],
  ["M9", 689.202, 183.440],
  ["M9", 689.202, 187.440],
  ["M9", 683.202, 175.440],
  ["M9", 683.202, 179.440],
  ["M9", 683.202, 183.440],
  ["M9", 683.202, 187.440],
  ["M9", 689.202, 275.440],
  ["M9", 689.202, 279.440],
  ["M9", 689.202, 283.440],
  ["M9", 689.202, 287.440],
  ["M9", 683.202, 275.440],
  ["M9", 683.202, 279.440],
  ["M9", 683.202, 283.440],
  ["M9", 683.202, 287.440],
]
sources.VSS = [
  ["M9", 38.202, 75.440],
  ["M9", 38.202, 79.440],
  ["M9", 38.202, 83.440],
  ["M9", 38.202, 87.440],
  ["M9", 32.202, 75.440],
  ["M9", 32.202, 79.440],
  ["M9", 32.202, 83.440],
  ["M9", 32.202, 87.440],
  ["M9", 38.202, 175.440],
  ["M9", 38.202, 179.440],
  ["M9", 38.202, 183.440],
  ["M9", 38.202, 187.440],
  ["M9", 32.202, 175.440],
  ["M9", 32.202, 179.440],
  ["M9", 32.202, 183.440],
  ["M9", 32.202, 187.440],
  ["M9", 38.202, 275.440],
  ["M9", 38.202, 279.440],
  ["M9", 38.202, 283.440],
  ["M9", 38.202, 287.440],
  ["M9", 32.202, 275.440],
  ["M9", 32.202, 279.440],
  ["M9", 32.202, 283.440],
  ["M9", 32.202, 287.440],
  ["M9", 92.202, 25.440],
  ["M9", 92.202, 29.440],
  ["M9", 92.202, 33.440],
  ["M9", 92.202, 37.440],
  ["M9", 86.202, 25.440],
  ["M9", 86.202, 29.440],
  ["M9", 86.202, 33.440],
  ["M9", 86.202, 37.440],
  ["M9", 80.202, 25.440],
  ["M9", 80.202, 29.440],
  ["M9", 80.202, 33.440],
  ["M9", 80.202, 37.440],
  ["M9", 92.202, 125.440],
  ["M9", 92.202, 129.440],
  ["M9", 92.202, 133.440],
  ["M9", 92.202, 137.440],
  ["M9", 86.202, 125.440],
  ["M9", 86.202, 129.440],
  ["M9", 86.202, 133.440],
  ["M9", 86.202, 137.440],
  ["M9", 80.202, 125.440],
  ["M9", 80.202, 129.440],
  ["M9", 80.202, 133.440],
  ["M9", 80.202, 137.440],
  ["M9", 92.202, 225.440],
  ["M9", 92.202, 229.440],
  ["M9", 92.202, 233.440],
  ["M9", 92.202, 237.440],
  ["M9", 86.202, 225.440],
  ["M9", 86.202, 229.440],
  ["M9", 86.202, 233.440],
  ["M9", 86.202, 237.440],
  ["M9", 80.202, 225.440],
  ["M9", 80.202, 229.440],
  ["M9", 80.202, 233.440],
  ["M9", 80.202, 237.440],
  ["M9", 92.202, 325.440],
  ["M9", 92.202, 329.440],
  ["M9", 92.202, 333.440],
  ["M9", 92.202, 337.440],
  ["M9", 86.202, 325.440],
  ["M9", 86.202, 329.440],
  ["M9", 86.202, 333.440],
  ["M9", 86.202, 337.440],
  ["M9", 80.202, 325.440],
  ["M9", 80.202, 329.440],
  ["M9", 80.202, 333.440],
  ["M9", 80.202, 337.440],
  ["M9", 140.202, 75.440],
  ["M9", 140.202, 79.440],
  ["M9", 140.202, 83.440],
  ["M9", 140.202, 87.440],
  ["M9", 134.202, 75.440],
  ["M9", 134.202, 79.440],
  ["M9", 134.202, 83.440],
  ["M9", 134.202, 87.440],
  ["M9", 128.202, 75.440],
  ["M9", 128.202, 79.440],
  ["M9", 128.202, 83.440],
  ["M9", 128.202, 87.440],
  ["M9", 140.202, 175.440],
  ["M9", 140.202, 179.440],
  ["M9", 140.202, 183.440],
  ["M9", 140.202, 187.440],
  ["M9", 134.202, 175.440],
  ["M9", 134.202, 179.440],
  ["M9", 134.202, 183.440],
  ["M9", 134.202, 187.440],
  ["M9", 128.202, 175.440],
  ["M9", 128.202, 179.440],
  ["M9", 128.202, 183.440],
  ["M9", 128.202, 187.440],
  ["M9", 140.202, 275.440],
  ["M9", 140.202, 279.440],
  ["M9", 140.202, 283.440],
  ["M9", 140.202, 287.440],
  ["M9", 134.202, 275.440],
  ["M9", 134.202, 279.440],
  ["M9", 134.202, 283.440],
  ["M9", 134.202, 287.440],
  ["M9", 128.202, 275.440],
  ["M9", 128.202, 279.440],
  ["M9", 128.202, 283.440],
  ["M9", 128.202, 287.440],
  ["M9", 188.202, 25.440],
  ["M9", 188.202, 29.440],
  ["M9", 188.202, 33.440],
  ["M9", 188.202, 37.440],
  ["M9", 182.202, 25.440],
  ["M9", 182.202, 29.440],
  ["M9", 182.202, 33.440],
  ["M9", 182.202, 37.440],
  ["M9", 188.202, 125.440],
  ["M9", 188.202, 129.440],
  ["M9", 188.202, 133.440],
  ["M9", 188.202, 137.440],
  ["M9", 182.202, 125.440],
  ["M9", 182.202, 129.440],
  ["M9", 182.202, 133.440],
  ["M9", 182.202, 137.440],
  ["M9", 188.202, 225.440],
  ["M9", 188.202, 229.440],
  ["M9", 188.202, 233.440],
  ["M9", 188.202, 237.440],
  ["M9", 182.202, 225.440],
  ["M9", 182.202, 229.440],
  ["M9", 182.202, 233.440],
  ["M9", 182.202, 237.440],
  ["M9", 188.202, 325.440],
  ["M9", 188.202, 329.440],
  ["M9", 188.202, 333.440],
  ["M9", 188.202, 337.440],
  ["M9", 182.202, 325.440],
  ["M9", 182.202, 329.440],
  ["M9", 182.202, 333.440],
  ["M9", 182.202, 337.440],
  ["M9", 242.202, 75.440],
  ["M9", 242.202, 79.440],
  ["M9", 242.202, 83.440],
  ["M9", 242.202, 87.440],
  ["M9", 236.202, 75.440],
  ["M9", 236.202, 79.440],
  ["M9", 236.202, 83.440],
  ["M9", 236.202, 87.440],
  ["M9", 230.202, 75.440],
  ["M9", 230.202, 79.440],
  ["M9", 230.202, 83.440],
  ["M9", 230.202, 87.440],
  ["M9", 242.202, 175.440],
  ["M9", 242.202, 179.440],
  ["M9", 242.202, 183.440],
  ["M9", 242.202, 187.440],
  ["M9", 236.202, 175.440],
  ["M9", 236.202, 179.440],
  ["M9", 236.202, 183.440],
  ["M9", 236.202, 187.440],
  ["M9", 230.202, 175.440],
  ["M9", 230.202, 179.440],
  ["M9", 230.202, 183.440],
  ["M9", 230.202, 187.440],
  ["M9", 242.202, 275.440],
  ["M9", 242.202, 279.440],
  ["M9", 242.202, 283.440],
  ["M9", 242.202, 287.440],
  ["M9", 236.202, 275.440],
  ["M9", 236.202, 279.440],
  ["M9", 236.202, 283.440],
  ["M9", 236.202, 287.440],
  ["M9", 230.202, 275.440],
  ["M9", 230.202, 279.440],
  ["M9", 230.202, 283.440],
  ["M9", 230.202, 287.440],
  ["M9", 290.202, 25.440],
  ["M9", 290.202, 29.440],
  ["M9", 290.202, 33.440],
  ["M9", 290.202, 37.440],
  ["M9", 284.202, 25.440],
  ["M9", 284.202, 29.440],
  ["M9", 284.202, 33.440],
  ["M9", 284.202, 37.440],
  ["M9", 278.202, 25.440],
  ["M9", 278.202, 29.440],
  ["M9", 278.202, 33.440],
  ["M9", 278.202, 37.440],
  ["M9", 290.202, 125.440],
  ["M9", 290.202, 129.440],
  ["M9", 290.202, 133.440],
  ["M9", 290.202, 137.440],
  ["M9", 284.202, 125.440],
  ["M9", 284.202, 129.440],
  ["M9", 284.202, 133.440],
  ["M9", 284.202, 137.440],
  ["M9", 278.202, 125.440],
  ["M9", 278.202, 129.440],
  ["M9", 278.202, 133.440],
  ["M9", 278.202, 137.440],
  ["M9", 290.202, 225.440],
  ["M9", 290.202, 229.440],
  ["M9", 290.202, 233.440],
  ["M9", 290.202, 237.440],
  ["M9", 284.202, 225.440],
  ["M9", 284.202, 229.440],
  ["M9", 284.202, 233.440],
  ["M9", 284.202, 237.440],
  ["M9", 278.202, 225.440],
  ["M9", 278.202, 229.440],
  ["M9", 278.202, 233.440],
  ["M9", 278.202, 237.440],
  ["M9", 290.202, 325.440],
  ["M9", 290.202, 329.440],
  ["M9", 290.202, 333.440],
  ["M9", 290.202, 337.440],
  ["M9", 284.202, 325.440],
  ["M9", 284.202, 329.440],
  ["M9", 284.202, 333.440],
  ["M9", 284.202, 337.440],
  ["M9", 278.202, 325.440],
  ["M9", 278.202, 329.440],
  ["M9", 278.202, 333.440],
  ["M9", 278.202, 337.440],
  ["M9", 338.202, 75.440],
  ["M9", 338.202, 79.440],
  ["M9", 338.202, 83.440],
  ["M9", 338.202, 87.440],
  ["M9", 332.202, 75.440],
  ["M9", 332.202, 79.440],
  ["M9", 332.202, 83.440],
  ["M9", 332.202, 87.440],
  ["M9", 338.202, 175.440],
  ["M9", 338.202, 179.440],
  ["M9", 338.202, 183.440],
  ["M9", 338.202, 187.440],
  ["M9", 332.202, 175.440],
  ["M9", 332.202, 179.440],
  ["M9", 332.202, 183.440],
  ["M9", 332.202, 187.440],
  ["M9", 338.202, 275.440],
  ["M9", 338.202, 279.440],
  ["M9", 338.202, 283.440],
  ["M9", 338.202, 287.440],
  ["M9", 332.202, 275.440],
  ["M9", 332.202, 279.440],
  ["M9", 332.202, 283.440],
  ["M9", 332.202, 287.440],
  ["M9", 392.202, 25.440],
  ["M9", 392.202, 29.440],
  ["M9", 392.202, 33.440],
  ["M9", 392.202, 37.440],
  ["M9", 386.202, 25.440],
  ["M9", 386.202, 29.440],
  ["M9", 386.202, 33.440],
  ["M9", 386.202, 37.440],
  ["M9", 380.202, 25.440],
  ["M9", 380.202, 29.440],
  ["M9", 380.202, 33.440],
  ["M9", 380.202, 37.440],
  ["M9", 392.202, 125.440],
  ["M9", 392.202, 129.440],
  ["M9", 392.202, 133.440],
  ["M9", 392.202, 137.440],
  ["M9", 386.202, 125.440],
  ["M9", 386.202, 129.440],
  ["M9", 386.202, 133.440],
  ["M9", 386.202, 137.440],
  ["M9", 380.202, 125.440],
  ["M9", 380.202, 129.440],
  ["M9", 380.202, 133.440],
  ["M9", 380.202, 137.440],
  ["M9", 392.202, 225.440],
  ["M9", 392.202, 229.440],
  ["M9", 392.202, 233.440],
  ["M9", 392.202, 237.440],
  ["M9", 386.202, 225.440],
  ["M9", 386.202, 229.440],
  ["M9", 386.202, 233.440],
  ["M9", 386.202, 237.440],
  ["M9", 380.202, 225.440],
  ["M9", 380.202, 229.440],
  ["M9", 380.202, 233.440],
  ["M9", 380.202, 237.440],
  ["M9", 392.202, 325.440],
  ["M9", 392.202, 329.440],
  ["M9", 392.202, 333.440],
  ["M9", 392.202, 337.440],
  ["M9", 386.202, 325.440],
  ["M9", 386.202, 329.440],
  ["M9", 386.202, 333.440],
  ["M9", 386.202, 337.440],
  ["M9", 380.202, 325.440],
  ["M9", 380.202, 329.440],
  ["M9", 380.202, 333.440],
  ["M9", 380.202, 337.440],
  ["M9", 440.202, 75.440],
  ["M9", 440.202, 79.440],
  ["M9", 440.202, 83.440],
  ["M9", 440.202, 87.440],
  ["M9", 434.202, 75.440],
  ["M9", 434.202, 79.440],
  ["M9", 434.202, 83.440],
  ["M9", 434.202, 87.440],
  ["M9", 428.202, 75.440],
  ["M9", 428.202, 79.440],
  ["M9", 428.202, 83.440],
  ["M9", 428.202, 87.440],
  ["M9", 440.202, 175.440],
  ["M9", 440.202, 179.440],
  ["M9", 440.202, 183.440],
  ["M9", 440.202, 187.440],
  ["M9", 434.202, 175.440],
  ["M9", 434.202, 179.440],
  ["M9", 434.202, 183.440],
  ["M9", 434.202, 187.440],
  ["M9", 428.202, 175.440],
  ["M9", 428.202, 179.440],
  ["M9", 428.202, 183.440],
  ["M9", 428.202, 187.440],
  ["M9", 440.202, 275.440],
  ["M9", 440.202, 279.440],
  ["M9", 440.202, 283.440],
  ["M9", 440.202, 287.440],
  ["M9", 434.202, 275.440],
  ["M9", 434.202, 279.440],
  ["M9", 434.202, 283.440],
  ["M9", 434.202, 287.440],
  ["M9", 428.202, 275.440],
  ["M9", 428.202, 279.440],
  ["M9", 428.202, 283.440],
  ["M9", 428.202, 287.440],
  ["M9", 488.202, 25.440],
  ["M9", 488.202, 29.440],
  ["M9", 488.202, 33.440],
  ["M9", 488.202, 37.440],
  ["M9", 482.202, 25.440],
  ["M9", 482.202, 29.440],
  ["M9", 482.202, 33.440],
  ["M9", 482.202, 37.440],
  ["M9", 488.202, 125.440],
  ["M9", 488.202, 129.440],
  ["M9", 488.202, 133.440],
  ["M9", 488.202, 137.440],
  ["M9", 482.202, 125.440],
  ["M9", 482.202, 129.440],
  ["M9", 482.202, 133.440],
  ["M9", 482.202, 137.440],
  ["M9", 488.202, 225.440],
  ["M9", 488.202, 229.440],
  ["M9", 488.202, 233.440],
  ["M9", 488.202, 237.440],
  ["M9", 482.202, 225.440],
  ["M9", 482.202, 229.440],
  ["M9", 482.202, 233.440],
  ["M9", 482.202, 237.440],
  ["M9", 488.202, 325.440],
  ["M9", 488.202, 329.440],
  ["M9", 488.202, 333.440],
  ["M9", 488.202, 337.440],
  ["M9", 482.202, 325.440],
  ["M9", 482.202, 329.440],
  ["M9", 482.202, 333.440],
  ["M9", 482.202, 337.440],
  ["M9", 542.202, 75.440],
  ["M9", 542.202, 79.440],
  ["M9", 542.202, 83.440],
  ["M9", 542.202, 87.440],
  ["M9", 536.202, 75.440],
  ["M9", 536.202, 79.440],
  ["M9", 536.202, 83.440],
  ["M9", 536.202, 87.440],
  ["M9", 530.202, 75.440],
  ["M9", 530.202, 79.440],
  ["M9", 530.202, 83.440],
  ["M9", 530.202, 87.440],
  ["M9", 542.202, 175.440],
  ["M9", 542.202, 179.440],
  ["M9", 542.202, 183.440],
  ["M9", 542.202, 187.440],
  ["M9", 536.202, 175.440],
  ["M9", 536.202, 179.440],
  ["M9", 536.202, 183.440],
  ["M9", 536.202, 187.440],
  ["M9", 530.202, 175.440],
  ["M9", 530.202, 179.440],
  ["M9", 530.202, 183.440],
  ["M9", 530.202, 187.440],
  ["M9", 542.202, 275.440],
  ["M9", 542.202, 279.440],
  ["M9", 542.202, 283.440],
  ["M9", 542.202, 287.440],
  ["M9", 536.202, 275.440],
  ["M9", 536.202, 279.440],
  ["M9", 536.202, 283.440],
  ["M9", 536.202, 287.440],
  ["M9", 530.202, 275.440],
  ["M9", 530.202, 279.440],
  ["M9", 530.202, 283.440],
  ["M9", 530.202, 287.440],
  ["M9", 590.202, 25.440],
  ["M9", 590.202, 29.440],
  ["M9", 590.202, 33.440],
  ["M9", 590.202, 37.440],
  ["M9", 584.202, 25.440],
  ["M9", 584.202, 29.440],
  ["M9", 584.202, 33.440],
  ["M9", 584.202, 37.440],
  ["M9", 578.202, 25.440],
  ["M9", 578.202, 29.440],
  ["M9", 578.202, 33.440],
  ["M9", 578.202, 37.440],
  ["M9", 590.202, 125.440],
  ["M9", 590.202, 129.440],
  ["M9", 590.202, 133.440],
  ["M9", 590.202, 137.440],
  ["M9", 584.202, 125.440],
  ["M9", 584.202, 129.440],
  ["M9", 584.202, 133.440],
  ["M9", 584.202, 137.440],
  ["M9", 578.202, 125.440],
  ["M9", 578.202, 129.440],
  ["M9", 578.202, 133.440],
  ["M9", 578.202, 137.440],
  ["M9", 590.202, 225.440],
  ["M9", 590.202, 229.440],
  ["M9", 590.202, 233.440],
  ["M9", 590.202, 237.440],
  ["M9", 584.202, 225.440],
  ["M9", 584.202, 229.440],
  ["M9", 584.202, 233.440],
  ["M9", 584.202, 237.440],
  ["M9", 578.202, 225.440],
  ["M9", 578.202, 229.440],
  ["M9", 578.202, 233.440],
  ["M9", 578.202, 237.440],
  ["M9", 590.202, 325.440],
  ["M9", 590.202, 329.440],
  ["M9", 590.202, 333.440],
  ["M9", 590.202, 337.440],
  ["M9", 584.202, 325.440],
  ["M9", 584.202, 329.440],
  ["M9", 584.202, 333.440],
  ["M9", 584.202, 337.440],
  ["M9", 578.202, 325.440],
  ["M9", 578.202, 329.440],
  ["M9", 578.202, 333.440],
  ["M9", 578.202, 337.440],
  ["M9", 638.202, 75.440],
  ["M9", 638.202, 79.440],
  ["M9", 638.202, 83.440],
  ["M9", 638.202, 87.440],
  ["M9", 632.202, 75.440],
  ["M9", 632.202, 79.440],
  ["M9", 632.202, 83.440],
  ["M9", 632.202, 87.440],
  ["M9", 638.202, 175.440],
  ["M9", 638.202, 179.440],
  ["M9", 638.202, 183.440],
  ["M9", 638.202, 187.440],
  ["M9", 632.202, 175.440],
  ["M9", 632.202, 179.440],
  ["M9", 632.202, 183.440],
  ["M9", 632.202, 187.440],
  ["M9", 638.202, 275.440],
  ["M9", 638.202, 279.440],
  ["M9", 638.202, 283.440],
  ["M9", 638.202, 287.440],
  ["M9", 632.202, 275.440],
  ["M9", 632.202, 279.440],
  ["M9", 632.202, 283.440],
  ["M9", 632.202, 287.440],
  ["M9", 692.202, 25.440],
  ["M9", 692.202, 29.440],
  ["M9", 692.202, 33.440],
  ["M9", 692.202, 37.440],
  ["M9", 686.202, 25.440],
  ["M9", 686.202, 29.440],
  ["M9", 686.202, 33.440],
  ["M9", 686.202, 37.440],
  ["M9", 680.202, 25.440],
  ["M9", 680.202, 29.440],
  ["M9", 680.202, 33.440],
  ["M9", 680.202, 37.440],
  ["M9", 692.202, 125.440],
  ["M9", 692.202, 129.440],
  ["M9", 692.202, 133.440],
  ["M9", 692.202, 137.440],
  ["M9", 686.202, 125.440],
  ["M9", 686.202, 129.440],
  ["M9", 686.202, 133.440],
  ["M9", 686.202, 137.440],
  ["M9", 680.202, 125.440],
  ["M9", 680.202, 129.440],
  ["M9", 680.202, 133.440],
  ["M9", 680.202, 137.440],
  ["M9", 692.202, 225.440],
  ["M9", 692.202, 229.440],
  ["M9", 692.202, 233.440],
  ["M9", 692.202, 237.440],
  ["M9", 686.202, 225.440],
  ["M9", 686.202, 229.440],
  ["M9", 686.202, 233.440],
  ["M9", 686.202, 237.440],
  ["M9", 680.202, 225.440],
  ["M9", 680.202, 229.440],
  ["M9", 680.202, 233.440],
  ["M9", 680.202, 237.440],
  ["M9", 692.202, 325.440],
  ["M9", 692.202, 329.440],
  ["M9", 692.202, 333.440],
  ["M9", 692.202, 337.440],
  ["M9", 686.202, 325.440],
  ["M9", 686.202, 329.440],
  ["M9", 686.202, 333.440],
  ["M9", 686.202, 337.440],
  ["M9", 680.202, 325.440],
  ["M9", 680.202, 329.440],
  ["M9", 680.202, 333.440],
  ["M9", 680.202, 337.440],
]
