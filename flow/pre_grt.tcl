# Before global routing

# Take the hold margin of this stage
# Hold is repaired here for the last time before detailed routing, so the margin covers the loss that
# the extracted route brings against the global-route estimate.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
