# ============================================================================
# layouts.csv : runs behind the generated hold and clock report
# ============================================================================
# One row a level: its run as runs/README.rst names it, and the commit of the
# flow that made it. Both change when the level is rebuilt.
level,run,commit
wpq_channel,C29,f81dd7c
wpq_top,T56,f81dd7c
