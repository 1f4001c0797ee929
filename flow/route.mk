# Whitchurch-HDR ORFS settings for routing and finishing

# Sign-off measures the static drop from the block's M9 supply pins with the SRAMs' power. The flow's own
# analysis in the final report would stop on M8 and M9, which the platform gives no resistance (PSM-0021).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
