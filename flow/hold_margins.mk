# ==========================================================================
# hold_margins.mk  Hold repair margin of each layout stage
# ==========================================================================
# Each margin covers how much better that stage's own hold estimate reads
# than sign-off on the same endpoints (make hold-margins), the largest
# over runs r15 and r16. The physical design notes give the derivation.
CTS_HOLD_MARGIN = 15
GRT_HOLD_MARGIN = 12
ECO_HOLD_MARGIN = 6
