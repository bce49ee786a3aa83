# Timing ECO after detailed routing, on extracted parasitics. Kept out of
# config.mk, so a change here reruns the ECO stage alone.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 5

# Sign-off's slow corner has more RC than the flow's extraction, and 47
# pins passed the 320 ps slew limit there (run T8)
export ECO_SLEW_MARGIN  = 20
