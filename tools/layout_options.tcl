# ==========================================================================
# layout_options.tcl  laypnr settings for the stages after placement
# ==========================================================================

# Skew bound and slew aim of the tree builder, in ps. Without the bound
# laypnr spends skew on timing, and the regions drift apart. A bound of
# 30 ps lies under the 51 ps that laypnr keeps back for legalizing and
# routing (CTS-0911), so it balanced to the last picosecond: on release
# 1.5's placement 65 ps, the bound that CTS-0911 names, built 1,109 tree
# cells in place of 1,432 and drew 1.2 mW less (run t21). Its own slew aim
# at the registers is 37.5 ps at SS, which took twice the tree cells that
# a slew of 70 ps at SS needs, still inside sign-off's 60 ps at TT.
set ::tree_options {-max_skew 65 -max_slew 70}

# laypnr's repair also buffers nets against crosstalk, which no limit of
# the block asks for. It is turned off; the setting is kept in the odb.
set_signoff_parts -noise_cures 0
