# ==========================================================================
# hold_margins.mk  Hold repair margin of each layout stage
# ==========================================================================
# Each margin covers how much better that stage's own hold estimate reads
# than sign-off on the same endpoints. The physical design notes derive them.
CTS_HOLD_MARGIN = 13
GRT_HOLD_MARGIN = 12
ECO_HOLD_MARGIN = 6
