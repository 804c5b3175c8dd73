# ==========================================================================
# layout_options.tcl  laypnr settings for the stages after placement
# ==========================================================================

# Skew bound and slew aim of the tree builder, in ps. Without the bound
# laypnr spends skew on timing, and the regions drift apart. Its own slew
# aim at the registers is 37.5 ps at SS, which took twice the tree cells
# that a slew of 70 ps at SS needs, still inside sign-off's 60 ps at TT.
set ::tree_options {-max_skew 30 -max_slew 70}

# laypnr's repair also buffers nets against crosstalk, which no limit of
# the block asks for. It is turned off; the setting is kept in the odb.
set_signoff_parts -noise_cures 0
