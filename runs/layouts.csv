# ============================================================================
# layouts.csv : runs behind the generated hold and clock report
# ============================================================================
# One row a level: its run as runs/README.rst names it, and the commit of the
# flow that made it. Both change when the level is rebuilt.
level,run,commit
wpq_channel,C28,baecb16
wpq_top,T53,baecb16
