# ---------------------------------------------------------------------------
# top.mk  Layout tool settings of the whelk_l1d top level
# ---------------------------------------------------------------------------
# Cell area at the top is a tenth of its free core, so repair may spend area
# on the period, and where the rsp_ready loop stays short it still closes
# the other ends.
TOP_LAYOUT_TUNING := PNR_AREA_PER_PERIOD=20 PNR_CLOSE_REACHABLE=1
