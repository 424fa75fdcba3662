# ============================================================================
# top_hook.tcl : layout tool settings for the top's stages
# ============================================================================

# Repair would buffer every net that runs over a partition or an SRAM against
# crosstalk, which no limit of the project asks for. At the first global
# route that put in 12,000 buffers and overflowed the middle of the SRAM band.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
