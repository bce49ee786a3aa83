# Timing ECO after detailed routing, on extracted parasitics. Kept out of
# config.mk, so a change here reruns the ECO stage alone.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 5
