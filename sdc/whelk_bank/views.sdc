# ---------------------------------------------------------------------------
# views.sdc  Constraints for the bank's timing views
# ---------------------------------------------------------------------------
# The clock alone: the top's own drivers, loads and derates apply to the
# bank's arcs, so none of them may be counted into the views.
set clock_period 909
source sdc/whelk_bank/clock.sdc
