# Timing ECO after detailed routing, on extracted parasitics. Kept out of
# config.mk, so a change here reruns the ECO stage alone.
# The ECO aims 10 ps above the clock. At 0 the ECO of run T10 stopped at
# -20.1 ps, and in run T9 sign-off read 8.7 ps more than the ECO's own view
# (+12.2 against +3.5 ps), so the margin is about what the two differ by.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5

# Sign-off's slow corner has more RC than the flow's extraction, and 47
# pins passed the 320 ps slew limit there (run T8)
export ECO_SLEW_MARGIN  = 20
