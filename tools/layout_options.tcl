# ==========================================================================
# layout_options.tcl  laypnr settings for the stages after placement
# ==========================================================================

# Skew bound of the tree builder, in ps. Without it laypnr spends skew
# on timing, and the regions drift apart.
set ::tree_options {-max_skew 30}

# laypnr's repair also buffers nets against crosstalk, which no limit of
# the block asks for. It is turned off; the setting is kept in the odb.
set_signoff_parts -noise_cures 0
