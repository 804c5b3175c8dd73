# ==========================================================================
# spare_eco.mk  Settings of the metal-only ECO of release 1.4
# ==========================================================================

# Metal layers that the changed nets may use, and the router's span of
# them: pins are reached from M2 through V1, as in the flow
ECO_LAYERS       = M1 M2 M3 M4
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER    = M4

# Layers that may change shape against release 1.3
ECO_MASKS        = M1 V1 M2 V2 M3 V3 M4

# Names of the new nets
ECO_PREFIX       = eco14
