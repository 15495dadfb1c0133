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
# Supply bumps
# ---------------------------------------------------------------------------
# Written by flow/whelk_l1d/bump_sources.tcl (make top-bumps) from the layout's
# M9 straps: 98 bumps on a 50.0 um grid, points across each 16.0 um pad.
[power]
sources.VDD = [
  ["M9", 43.652, 25.440],
  ["M9", 43.652, 29.440],
  ["M9", 43.652, 33.440],
  ["M9", 43.652, 37.440],
  ["M9", 33.652, 25.440],
  ["M9", 33.652, 29.440],
  ["M9", 33.652, 33.440],
  ["M9", 33.652, 37.440],
  ["M9", 43.652, 125.440],
  ["M9", 43.652, 129.440],
  ["M9", 43.652, 133.440],
  ["M9", 43.652, 137.440],
  ["M9", 33.652, 125.440],
  ["M9", 33.652, 129.440],
  ["M9", 33.652, 133.440],
  ["M9", 33.652, 137.440],
  ["M9", 43.652, 225.440],
  ["M9", 43.652, 229.440],
  ["M9", 43.652, 233.440],
  ["M9", 43.652, 237.440],
  ["M9", 33.652, 225.440],
  ["M9", 33.652, 229.440],
  ["M9", 33.652, 233.440],
  ["M9", 33.652, 237.440],
  ["M9", 43.652, 325.440],
  ["M9", 43.652, 329.440],
  ["M9", 43.652, 333.440],
  ["M9", 43.652, 337.440],
  ["M9", 33.652, 325.440],
  ["M9", 33.652, 329.440],
  ["M9", 33.652, 333.440],
  ["M9", 33.652, 337.440],
  ["M9", 93.652, 75.440],
  ["M9", 93.652, 79.440],
  ["M9", 93.652, 83.440],
  ["M9", 93.652, 87.440],
  ["M9", 83.652, 75.440],
  ["M9", 83.652, 79.440],
  ["M9", 83.652, 83.440],
  ["M9", 83.652, 87.440],
  ["M9", 93.652, 175.440],
  ["M9", 93.652, 179.440],
  ["M9", 93.652, 183.440],
  ["M9", 93.652, 187.440],
  ["M9", 83.652, 175.440],
  ["M9", 83.652, 179.440],
  ["M9", 83.652, 183.440],
  ["M9", 83.652, 187.440],
  ["M9", 93.652, 275.440],
  ["M9", 93.652, 279.440],
  ["M9", 93.652, 283.440],
  ["M9", 93.652, 287.440],
  ["M9", 83.652, 275.440],
  ["M9", 83.652, 279.440],
  ["M9", 83.652, 283.440],
  ["M9", 83.652, 287.440],
  ["M9", 143.652, 25.440],
  ["M9", 143.652, 29.440],
  ["M9", 143.652, 33.440],
  ["M9", 143.652, 37.440],
  ["M9", 133.652, 25.440],
  ["M9", 133.652, 29.440],
  ["M9", 133.652, 33.440],
  ["M9", 133.652, 37.440],
  ["M9", 143.652, 125.440],
  ["M9", 143.652, 129.440],
  ["M9", 143.652, 133.440],
  ["M9", 143.652, 137.440],
  ["M9", 133.652, 125.440],
  ["M9", 133.652, 129.440],
  ["M9", 133.652, 133.440],
  ["M9", 133.652, 137.440],
  ["M9", 143.652, 225.440],
  ["M9", 143.652, 229.440],
  ["M9", 143.652, 233.440],
  ["M9", 143.652, 237.440],
  ["M9", 133.652, 225.440],
  ["M9", 133.652, 229.440],
  ["M9", 133.652, 233.440],
  ["M9", 133.652, 237.440],
  ["M9", 143.652, 325.440],
  ["M9", 143.652, 329.440],
  ["M9", 143.652, 333.440],
  ["M9", 143.652, 337.440],
  ["M9", 133.652, 325.440],
  ["M9", 133.652, 329.440],
  ["M9", 133.652, 333.440],
  ["M9", 133.652, 337.440],
  ["M9", 193.652, 75.440],
  ["M9", 193.652, 79.440],
  ["M9", 193.652, 83.440],
  ["M9", 193.652, 87.440],
  ["M9", 183.652, 75.440],
  ["M9", 183.652, 79.440],
  ["M9", 183.652, 83.440],
  ["M9", 183.652, 87.440],
  ["M9", 193.652, 175.440],
  ["M9", 193.652, 179.440],
  ["M9", 193.652, 183.440],
  ["M9", 193.652, 187.440],
  ["M9", 183.652, 175.440],
  ["M9", 183.652, 179.440],
  ["M9", 183.652, 183.440],
  ["M9", 183.652, 187.440],
  ["M9", 193.652, 275.440],
  ["M9", 193.652, 279.440],
  ["M9", 193.652, 283.440],
  ["M9", 193.652, 287.440],
  ["M9", 183.652, 275.440],
  ["M9", 183.652, 279.440],
  ["M9", 183.652, 283.440],
  ["M9", 183.652, 287.440],
  ["M9", 243.652, 25.440],
  ["M9", 243.652, 29.440],
  ["M9", 243.652, 33.440],
  ["M9", 243.652, 37.440],
  ["M9", 233.652, 25.440],
  ["M9", 233.652, 29.440],
  ["M9", 233.652, 33.440],
  ["M9", 233.652, 37.440],
  ["M9", 243.652, 125.440],
  ["M9", 243.652, 129.440],
  ["M9", 243.652, 133.440],
  ["M9", 243.652, 137.440],
  ["M9", 233.652, 125.440],
  ["M9", 233.652, 129.440],
  ["M9", 233.652, 133.440],
  ["M9", 233.652, 137.440],
  ["M9", 243.652, 225.440],
  ["M9", 243.652, 229.440],
  ["M9", 243.652, 233.440],
  ["M9", 243.652, 237.440],
  ["M9", 233.652, 225.440],
  ["M9", 233.652, 229.440],
  ["M9", 233.652, 233.440],
  ["M9", 233.652, 237.440],
  ["M9", 243.652, 325.440],
  ["M9", 243.652, 329.440],
  ["M9", 243.652, 333.440],
  ["M9", 243.652, 337.440],
  ["M9", 233.652, 325.440],
  ["M9", 233.652, 329.440],
  ["M9", 233.652, 333.440],
  ["M9", 233.652, 337.440],
  ["M9", 293.652, 75.440],
  ["M9", 293.652, 79.440],
  ["M9", 293.652, 83.440],
  ["M9", 293.652, 87.440],
  ["M9", 283.652, 75.440],
  ["M9", 283.652, 79.440],
  ["M9", 283.652, 83.440],
  ["M9", 283.652, 87.440],
  ["M9", 293.652, 175.440],
  ["M9", 293.652, 179.440],
  ["M9", 293.652, 183.440],
  ["M9", 293.652, 187.440],
  ["M9", 283.652, 175.440],
  ["M9", 283.652, 179.440],
  ["M9", 283.652, 183.440],
  ["M9", 283.652, 187.440],
  ["M9", 293.652, 275.440],
  ["M9", 293.652, 279.440],
  ["M9", 293.652, 283.440],
  ["M9", 293.652, 287.440],
  ["M9", 283.652, 275.440],
  ["M9", 283.652, 279.440],
  ["M9", 283.652, 283.440],
  ["M9", 283.652, 287.440],
  ["M9", 343.652, 25.440],
  ["M9", 343.652, 29.440],
  ["M9", 343.652, 33.440],
  ["M9", 343.652, 37.440],
  ["M9", 333.652, 25.440],
  ["M9", 333.652, 29.440],
  ["M9", 333.652, 33.440],
  ["M9", 333.652, 37.440],
  ["M9", 343.652, 125.440],
  ["M9", 343.652, 129.440],
  ["M9", 343.652, 133.440],
  ["M9", 343.652, 137.440],
  ["M9", 333.652, 125.440],
  ["M9", 333.652, 129.440],
  ["M9", 333.652, 133.440],
  ["M9", 333.652, 137.440],
  ["M9", 343.652, 225.440],
  ["M9", 343.652, 229.440],
  ["M9", 343.652, 233.440],
  ["M9", 343.652, 237.440],
  ["M9", 333.652, 225.440],
  ["M9", 333.652, 229.440],
  ["M9", 333.652, 233.440],
  ["M9", 333.652, 237.440],
  ["M9", 343.652, 325.440],
  ["M9", 343.652, 329.440],
  ["M9", 343.652, 333.440],
  ["M9", 343.652, 337.440],
  ["M9", 333.652, 325.440],
  ["M9", 333.652, 329.440],
  ["M9", 333.652, 333.440],
  ["M9", 333.652, 337.440],
  ["M9", 393.652, 75.440],
  ["M9", 393.652, 79.440],
  ["M9", 393.652, 83.440],
  ["M9", 393.652, 87.440],
  ["M9", 383.652, 75.440],
  ["M9", 383.652, 79.440],
  ["M9", 383.652, 83.440],
  ["M9", 383.652, 87.440],
  ["M9", 393.652, 175.440],
  ["M9", 393.652, 179.440],
  ["M9", 393.652, 183.440],
  ["M9", 393.652, 187.440],
  ["M9", 383.652, 175.440],
  ["M9", 383.652, 179.440],
  ["M9", 383.652, 183.440],
  ["M9", 383.652, 187.440],
  ["M9", 393.652, 275.440],
  ["M9", 393.652, 279.440],
  ["M9", 393.652, 283.440],
  ["M9", 393.652, 287.440],
  ["M9", 383.652, 275.440],
  ["M9", 383.652, 279.440],
  ["M9", 383.652, 283.440],
  ["M9", 383.652, 287.440],
  ["M9", 443.652, 25.440],
  ["M9", 443.652, 29.440],
  ["M9", 443.652, 33.440],
  ["M9", 443.652, 37.440],
  ["M9", 433.652, 25.440],
  ["M9", 433.652, 29.440],
  ["M9", 433.652, 33.440],
  ["M9", 433.652, 37.440],
  ["M9", 443.652, 125.440],
  ["M9", 443.652, 129.440],
  ["M9", 443.652, 133.440],
  ["M9", 443.652, 137.440],
  ["M9", 433.652, 125.440],
  ["M9", 433.652, 129.440],
  ["M9", 433.652, 133.440],
  ["M9", 433.652, 137.440],
  ["M9", 443.652, 225.440],
  ["M9", 443.652, 229.440],
  ["M9", 443.652, 233.440],
  ["M9", 443.652, 237.440],
  ["M9", 433.652, 225.440],
  ["M9", 433.652, 229.440],
  ["M9", 433.652, 233.440],
  ["M9", 433.652, 237.440],
  ["M9", 443.652, 325.440],
  ["M9", 443.652, 329.440],
  ["M9", 443.652, 333.440],
  ["M9", 443.652, 337.440],
  ["M9", 433.652, 325.440],
  ["M9", 433.652, 329.440],
  ["M9", 433.652, 333.440],
  ["M9", 433.652, 337.440],
  ["M9", 493.652, 75.440],
  ["M9", 493.652, 79.440],
  ["M9", 493.652, 83.440],
  ["M9", 493.652, 87.440],
  ["M9", 483.652, 75.440],
  ["M9", 483.652, 79.440],
  ["M9", 483.652, 83.440],
  ["M9", 483.652, 87.440],
  ["M9", 493.652, 175.440],
  ["M9", 493.652, 179.440],
  ["M9", 493.652, 183.440],
  ["M9", 493.652, 187.440],
  ["M9", 483.652, 175.440],
  ["M9", 483.652, 179.440],
  ["M9", 483.652, 183.440],
  ["M9", 483.652, 187.440],
  ["M9", 493.652, 275.440],
  ["M9", 493.652, 279.440],
  ["M9", 493.652, 283.440],
  ["M9", 493.652, 287.440],
  ["M9", 483.652, 275.440],
  ["M9", 483.652, 279.440],
  ["M9", 483.652, 283.440],
  ["M9", 483.652, 287.440],
  ["M9", 543.652, 25.440],
  ["M9", 543.652, 29.440],
  ["M9", 543.652, 33.440],
  ["M9", 543.652, 37.440],
  ["M9", 533.652, 25.440],
  ["M9", 533.652, 29.440],
  ["M9", 533.652, 33.440],
  ["M9", 533.652, 37.440],
  ["M9", 543.652, 125.440],
  ["M9", 543.652, 129.440],
  ["M9", 543.652, 133.440],
  ["M9", 543.652, 137.440],
  ["M9", 533.652, 125.440],
  ["M9", 533.652, 129.440],
  ["M9", 533.652, 133.440],
  ["M9", 533.652, 137.440],
  ["M9", 543.652, 225.440],
  ["M9", 543.652, 229.440],
  ["M9", 543.652, 233.440],
  ["M9", 543.652, 237.440],
  ["M9", 533.652, 225.440],
  ["M9", 533.652, 229.440],
  ["M9", 533.652, 233.440],
  ["M9", 533.652, 237.440],
  ["M9", 543.652, 325.440],
  ["M9", 543.652, 329.440],
  ["M9", 543.652, 333.440],
  ["M9", 543.652, 337.440],
  ["M9", 533.652, 325.440],
  ["M9", 533.652, 329.440],
  ["M9", 533.652, 333.440],
  ["M9", 533.652, 337.440],
  ["M9", 593.652, 75.440],
  ["M9", 593.652, 79.440],
  ["M9", 593.652, 83.440],
  ["M9", 593.652, 87.440],
  ["M9", 583.652, 75.440],
  ["M9", 583.652, 79.440],
  ["M9", 583.652, 83.440],
  ["M9", 583.652, 87.440],
  ["M9", 593.652, 175.440],
  ["M9", 593.652, 179.440],
  ["M9", 593.652, 183.440],
  ["M9", 593.652, 187.440],
  ["M9", 583.652, 175.440],
  ["M9", 583.652, 179.440],
  ["M9", 583.652, 183.440],
  ["M9", 583.652, 187.440],
  ["M9", 593.652, 275.440],
  ["M9", 593.652, 279.440],
  ["M9", 593.652, 283.440],
  ["M9", 593.652, 287.440],
  ["M9", 583.652, 275.440],
  ["M9", 583.652, 279.440],
  ["M9", 583.652, 283.440],
  ["M9", 583.652, 287.440],
  ["M9", 643.652, 25.440],
  ["M9", 643.652, 29.440],
  ["M9", 643.652, 33.440],
  ["M9", 643.652, 37.440],
  ["M9", 633.652, 25.440],
  ["M9", 633.652, 29.440],
  ["M9", 633.652, 33.440],
  ["M9", 633.652, 37.440],
  ["M9", 643.652, 125.440],
  ["M9", 643.652, 129.440],
  ["M9", 643.652, 133.440],
  ["M9", 643.652, 137.440],
  ["M9", 633.652, 125.440],
  ["M9", 633.652, 129.440],
  ["M9", 633.652, 133.440],
  ["M9", 633.652, 137.440],
  ["M9", 643.652, 225.440],
  ["M9", 643.652, 229.440],
  ["M9", 643.652, 233.440],
  ["M9", 643.652, 237.440],
  ["M9", 633.652, 225.440],
  ["M9", 633.652, 229.440],
  ["M9", 633.652, 233.440],
  ["M9", 633.652, 237.440],
  ["M9", 643.652, 325.440],
  ["M9", 643.652, 329.440],
  ["M9", 643.652, 333.440],
  ["M9", 643.652, 337.440],
  ["M9", 633.652, 325.440],
  ["M9", 633.652, 329.440],
  ["M9", 633.652, 333.440],
  ["M9", 633.652, 337.440],
  ["M9", 693.652, 75.440],
  ["M9", 693.652, 79.440],
  ["M9", 693.652, 83.440],
  ["M9", 693.652, 87.440],
  ["M9", 683.652, 75.440],
  ["M9", 683.652, 79.440],
  ["M9", 683.652, 83.440],
  ["M9", 683.652, 87.440],
  ["M9", 693.652, 175.440],
  ["M9", 693.652, 179.440],
  ["M9", 693.652, 183.440],
  ["M9", 693.652, 187.440],
  ["M9", 683.652, 175.440],
  ["M9", 683.652, 179.440],
  ["M9", 683.652, 183.440],
  ["M9", 683.652, 187.440],
  ["M9", 693.652, 275.440],
  ["M9", 693.652, 279.440],
  ["M9", 693.652, 283.440],
  ["M9", 693.652, 287.440],
  ["M9", 683.652, 275.440],
  ["M9", 683.652, 279.440],
  ["M9", 683.652, 283.440],
  ["M9", 683.652, 287.440],
]
sources.VSS = [
  ["M9", 38.652, 75.440],
  ["M9", 38.652, 79.440],
  ["M9", 38.652, 83.440],
  ["M9", 38.652, 87.440],
  ["M9", 28.652, 75.440],
  ["M9", 28.652, 79.440],
  ["M9", 28.652, 83.440],
  ["M9", 28.652, 87.440],
  ["M9", 38.652, 175.440],
  ["M9", 38.652, 179.440],
  ["M9", 38.652, 183.440],
  ["M9", 38.652, 187.440],
  ["M9", 28.652, 175.440],
  ["M9", 28.652, 179.440],
  ["M9", 28.652, 183.440],
  ["M9", 28.652, 187.440],
  ["M9", 38.652, 275.440],
  ["M9", 38.652, 279.440],
  ["M9", 38.652, 283.440],
  ["M9", 38.652, 287.440],
  ["M9", 28.652, 275.440],
  ["M9", 28.652, 279.440],
  ["M9", 28.652, 283.440],
  ["M9", 28.652, 287.440],
  ["M9", 88.652, 25.440],
  ["M9", 88.652, 29.440],
  ["M9", 88.652, 33.440],
  ["M9", 88.652, 37.440],
  ["M9", 78.652, 25.440],
  ["M9", 78.652, 29.440],
  ["M9", 78.652, 33.440],
  ["M9", 78.652, 37.440],
  ["M9", 88.652, 125.440],
  ["M9", 88.652, 129.440],
  ["M9", 88.652, 133.440],
  ["M9", 88.652, 137.440],
  ["M9", 78.652, 125.440],
  ["M9", 78.652, 129.440],
  ["M9", 78.652, 133.440],
  ["M9", 78.652, 137.440],
  ["M9", 88.652, 225.440],
  ["M9", 88.652, 229.440],
  ["M9", 88.652, 233.440],
  ["M9", 88.652, 237.440],
  ["M9", 78.652, 225.440],
  ["M9", 78.652, 229.440],
  ["M9", 78.652, 233.440],
  ["M9", 78.652, 237.440],
  ["M9", 88.652, 325.440],
  ["M9", 88.652, 329.440],
  ["M9", 88.652, 333.440],
  ["M9", 88.652, 337.440],
  ["M9", 78.652, 325.440],
  ["M9", 78.652, 329.440],
  ["M9", 78.652, 333.440],
  ["M9", 78.652, 337.440],
  ["M9", 138.652, 75.440],
  ["M9", 138.652, 79.440],
  ["M9", 138.652, 83.440],
  ["M9", 138.652, 87.440],
  ["M9", 128.652, 75.440],
  ["M9", 128.652, 79.440],
  ["M9", 128.652, 83.440],
  ["M9", 128.652, 87.440],
  ["M9", 138.652, 175.440],
  ["M9", 138.652, 179.440],
  ["M9", 138.652, 183.440],
  ["M9", 138.652, 187.440],
  ["M9", 128.652, 175.440],
  ["M9", 128.652, 179.440],
  ["M9", 128.652, 183.440],
  ["M9", 128.652, 187.440],
  ["M9", 138.652, 275.440],
  ["M9", 138.652, 279.440],
  ["M9", 138.652, 283.440],
  ["M9", 138.652, 287.440],
  ["M9", 128.652, 275.440],
  ["M9", 128.652, 279.440],
  ["M9", 128.652, 283.440],
  ["M9", 128.652, 287.440],
  ["M9", 188.652, 25.440],
  ["M9", 188.652, 29.440],
  ["M9", 188.652, 33.440],
  ["M9", 188.652, 37.440],
  ["M9", 178.652, 25.440],
  ["M9", 178.652, 29.440],
  ["M9", 178.652, 33.440],
  ["M9", 178.652, 37.440],
  ["M9", 188.652, 125.440],
  ["M9", 188.652, 129.440],
  ["M9", 188.652, 133.440],
  ["M9", 188.652, 137.440],
  ["M9", 178.652, 125.440],
  ["M9", 178.652, 129.440],
  ["M9", 178.652, 133.440],
  ["M9", 178.652, 137.440],
  ["M9", 188.652, 225.440],
  ["M9", 188.652, 229.440],
  ["M9", 188.652, 233.440],
  ["M9", 188.652, 237.440],
  ["M9", 178.652, 225.440],
  ["M9", 178.652, 229.440],
  ["M9", 178.652, 233.440],
  ["M9", 178.652, 237.440],
  ["M9", 188.652, 325.440],
  ["M9", 188.652, 329.440],
  ["M9", 188.652, 333.440],
  ["M9", 188.652, 337.440],
  ["M9", 178.652, 325.440],
  ["M9", 178.652, 329.440],
  ["M9", 178.652, 333.440],
  ["M9", 178.652, 337.440],
  ["M9", 238.652, 75.440],
  ["M9", 238.652, 79.440],
  ["M9", 238.652, 83.440],
  ["M9", 238.652, 87.440],
  ["M9", 228.652, 75.440],
  ["M9", 228.652, 79.440],
  ["M9", 228.652, 83.440],
  ["M9", 228.652, 87.440],
  ["M9", 238.652, 175.440],
  ["M9", 238.652, 179.440],
  ["M9", 238.652, 183.440],
  ["M9", 238.652, 187.440],
  ["M9", 228.652, 175.440],
  ["M9", 228.652, 179.440],
  ["M9", 228.652, 183.440],
  ["M9", 228.652, 187.440],
  ["M9", 238.652, 275.440],
  ["M9", 238.652, 279.440],
  ["M9", 238.652, 283.440],
  ["M9", 238.652, 287.440],
  ["M9", 228.652, 275.440],
  ["M9", 228.652, 279.440],
  ["M9", 228.652, 283.440],
  ["M9", 228.652, 287.440],
  ["M9", 288.652, 25.440],
  ["M9", 288.652, 29.440],
  ["M9", 288.652, 33.440],
  ["M9", 288.652, 37.440],
  ["M9", 278.652, 25.440],
  ["M9", 278.652, 29.440],
  ["M9", 278.652, 33.440],
  ["M9", 278.652, 37.440],
  ["M9", 288.652, 125.440],
  ["M9", 288.652, 129.440],
  ["M9", 288.652, 133.440],
  ["M9", 288.652, 137.440],
  ["M9", 278.652, 125.440],
  ["M9", 278.652, 129.440],
  ["M9", 278.652, 133.440],
  ["M9", 278.652, 137.440],
  ["M9", 288.652, 225.440],
  ["M9", 288.652, 229.440],
  ["M9", 288.652, 233.440],
  ["M9", 288.652, 237.440],
  ["M9", 278.652, 225.440],
  ["M9", 278.652, 229.440],
  ["M9", 278.652, 233.440],
  ["M9", 278.652, 237.440],
  ["M9", 288.652, 325.440],
  ["M9", 288.652, 329.440],
  ["M9", 288.652, 333.440],
  ["M9", 288.652, 337.440],
  ["M9", 278.652, 325.440],
  ["M9", 278.652, 329.440],
  ["M9", 278.652, 333.440],
  ["M9", 278.652, 337.440],
  ["M9", 338.652, 75.440],
  ["M9", 338.652, 79.440],
  ["M9", 338.652, 83.440],
  ["M9", 338.652, 87.440],
  ["M9", 328.652, 75.440],
  ["M9", 328.652, 79.440],
  ["M9", 328.652, 83.440],
  ["M9", 328.652, 87.440],
  ["M9", 338.652, 175.440],
  ["M9", 338.652, 179.440],
  ["M9", 338.652, 183.440],
  ["M9", 338.652, 187.440],
  ["M9", 328.652, 175.440],
  ["M9", 328.652, 179.440],
  ["M9", 328.652, 183.440],
  ["M9", 328.652, 187.440],
  ["M9", 338.652, 275.440],
  ["M9", 338.652, 279.440],
  ["M9", 338.652, 283.440],
  ["M9", 338.652, 287.440],
  ["M9", 328.652, 275.440],
  ["M9", 328.652, 279.440],
  ["M9", 328.652, 283.440],
  ["M9", 328.652, 287.440],
  ["M9", 388.652, 25.440],
  ["M9", 388.652, 29.440],
  ["M9", 388.652, 33.440],
  ["M9", 388.652, 37.440],
  ["M9", 378.652, 25.440],
  ["M9", 378.652, 29.440],
  ["M9", 378.652, 33.440],
  ["M9", 378.652, 37.440],
  ["M9", 388.652, 125.440],
  ["M9", 388.652, 129.440],
  ["M9", 388.652, 133.440],
  ["M9", 388.652, 137.440],
  ["M9", 378.652, 125.440],
  ["M9", 378.652, 129.440],
  ["M9", 378.652, 133.440],
  ["M9", 378.652, 137.440],
  ["M9", 388.652, 225.440],
  ["M9", 388.652, 229.440],
  ["M9", 388.652, 233.440],
  ["M9", 388.652, 237.440],
  ["M9", 378.652, 225.440],
  ["M9", 378.652, 229.440],
  ["M9", 378.652, 233.440],
  ["M9", 378.652, 237.440],
  ["M9", 388.652, 325.440],
  ["M9", 388.652, 329.440],
  ["M9", 388.652, 333.440],
  ["M9", 388.652, 337.440],
  ["M9", 378.652, 325.440],
  ["M9", 378.652, 329.440],
  ["M9", 378.652, 333.440],
  ["M9", 378.652, 337.440],
  ["M9", 438.652, 75.440],
  ["M9", 438.652, 79.440],
  ["M9", 438.652, 83.440],
  ["M9", 438.652, 87.440],
  ["M9", 428.652, 75.440],
  ["M9", 428.652, 79.440],
  ["M9", 428.652, 83.440],
  ["M9", 428.652, 87.440],
  ["M9", 438.652, 175.440],
  ["M9", 438.652, 179.440],
  ["M9", 438.652, 183.440],
  ["M9", 438.652, 187.440],
  ["M9", 428.652, 175.440],
  ["M9", 428.652, 179.440],
  ["M9", 428.652, 183.440],
  ["M9", 428.652, 187.440],
  ["M9", 438.652, 275.440],
  ["M9", 438.652, 279.440],
  ["M9", 438.652, 283.440],
  ["M9", 438.652, 287.440],
  ["M9", 428.652, 275.440],
  ["M9", 428.652, 279.440],
  ["M9", 428.652, 283.440],
  ["M9", 428.652, 287.440],
  ["M9", 488.652, 25.440],
  ["M9", 488.652, 29.440],
  ["M9", 488.652, 33.440],
  ["M9", 488.652, 37.440],
  ["M9", 478.652, 25.440],
  ["M9", 478.652, 29.440],
  ["M9", 478.652, 33.440],
  ["M9", 478.652, 37.440],
  ["M9", 488.652, 125.440],
  ["M9", 488.652, 129.440],
  ["M9", 488.652, 133.440],
  ["M9", 488.652, 137.440],
  ["M9", 478.652, 125.440],
  ["M9", 478.652, 129.440],
  ["M9", 478.652, 133.440],
  ["M9", 478.652, 137.440],
  ["M9", 488.652, 225.440],
  ["M9", 488.652, 229.440],
  ["M9", 488.652, 233.440],
  ["M9", 488.652, 237.440],
  ["M9", 478.652, 225.440],
  ["M9", 478.652, 229.440],
  ["M9", 478.652, 233.440],
  ["M9", 478.652, 237.440],
  ["M9", 488.652, 325.440],
  ["M9", 488.652, 329.440],
  ["M9", 488.652, 333.440],
  ["M9", 488.652, 337.440],
  ["M9", 478.652, 325.440],
  ["M9", 478.652, 329.440],
  ["M9", 478.652, 333.440],
  ["M9", 478.652, 337.440],
  ["M9", 538.652, 75.440],
  ["M9", 538.652, 79.440],
  ["M9", 538.652, 83.440],
  ["M9", 538.652, 87.440],
  ["M9", 528.652, 75.440],
  ["M9", 528.652, 79.440],
  ["M9", 528.652, 83.440],
  ["M9", 528.652, 87.440],
  ["M9", 538.652, 175.440],
  ["M9", 538.652, 179.440],
  ["M9", 538.652, 183.440],
  ["M9", 538.652, 187.440],
  ["M9", 528.652, 175.440],
  ["M9", 528.652, 179.440],
  ["M9", 528.652, 183.440],
  ["M9", 528.652, 187.440],
  ["M9", 538.652, 275.440],
  ["M9", 538.652, 279.440],
  ["M9", 538.652, 283.440],
  ["M9", 538.652, 287.440],
  ["M9", 528.652, 275.440],
  ["M9", 528.652, 279.440],
  ["M9", 528.652, 283.440],
  ["M9", 528.652, 287.440],
  ["M9", 588.652, 25.440],
  ["M9", 588.652, 29.440],
  ["M9", 588.652, 33.440],
  ["M9", 588.652, 37.440],
  ["M9", 578.652, 25.440],
  ["M9", 578.652, 29.440],
  ["M9", 578.652, 33.440],
  ["M9", 578.652, 37.440],
  ["M9", 588.652, 125.440],
  ["M9", 588.652, 129.440],
  ["M9", 588.652, 133.440],
  ["M9", 588.652, 137.440],
  ["M9", 578.652, 125.440],
  ["M9", 578.652, 129.440],
  ["M9", 578.652, 133.440],
  ["M9", 578.652, 137.440],
  ["M9", 588.652, 225.440],
  ["M9", 588.652, 229.440],
  ["M9", 588.652, 233.440],
  ["M9", 588.652, 237.440],
  ["M9", 578.652, 225.440],
  ["M9", 578.652, 229.440],
  ["M9", 578.652, 233.440],
  ["M9", 578.652, 237.440],
  ["M9", 588.652, 325.440],
  ["M9", 588.652, 329.440],
  ["M9", 588.652, 333.440],
  ["M9", 588.652, 337.440],
  ["M9", 578.652, 325.440],
  ["M9", 578.652, 329.440],
  ["M9", 578.652, 333.440],
  ["M9", 578.652, 337.440],
  ["M9", 638.652, 75.440],
  ["M9", 638.652, 79.440],
  ["M9", 638.652, 83.440],
  ["M9", 638.652, 87.440],
  ["M9", 628.652, 75.440],
  ["M9", 628.652, 79.440],
  ["M9", 628.652, 83.440],
  ["M9", 628.652, 87.440],
  ["M9", 638.652, 175.440],
  ["M9", 638.652, 179.440],
  ["M9", 638.652, 183.440],
  ["M9", 638.652, 187.440],
  ["M9", 628.652, 175.440],
  ["M9", 628.652, 179.440],
  ["M9", 628.652, 183.440],
  ["M9", 628.652, 187.440],
  ["M9", 638.652, 275.440],
  ["M9", 638.652, 279.440],
  ["M9", 638.652, 283.440],
  ["M9", 638.652, 287.440],
  ["M9", 628.652, 275.440],
  ["M9", 628.652, 279.440],
  ["M9", 628.652, 283.440],
  ["M9", 628.652, 287.440],
  ["M9", 688.652, 25.440],
  ["M9", 688.652, 29.440],
  ["M9", 688.652, 33.440],
  ["M9", 688.652, 37.440],
  ["M9", 678.652, 25.440],
  ["M9", 678.652, 29.440],
  ["M9", 678.652, 33.440],
  ["M9", 678.652, 37.440],
  ["M9", 688.652, 125.440],
  ["M9", 688.652, 129.440],
  ["M9", 688.652, 133.440],
  ["M9", 688.652, 137.440],
  ["M9", 678.652, 125.440],
  ["M9", 678.652, 129.440],
  ["M9", 678.652, 133.440],
  ["M9", 678.652, 137.440],
  ["M9", 688.652, 225.440],
  ["M9", 688.652, 229.440],
  ["M9", 688.652, 233.440],
  ["M9", 688.652, 237.440],
  ["M9", 678.652, 225.440],
  ["M9", 678.652, 229.440],
  ["M9", 678.652, 233.440],
  ["M9", 678.652, 237.440],
  ["M9", 688.652, 325.440],
  ["M9", 688.652, 329.440],
  ["M9", 688.652, 333.440],
  ["M9", 688.652, 337.440],
  ["M9", 678.652, 325.440],
  ["M9", 678.652, 329.440],
  ["M9", 678.652, 333.440],
  ["M9", 678.652, 337.440],
]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while clk is low, at each bank hand-off and clock-domain change"
