# TIMING ECO
# Margins over the extracted slack, in ps. Sign-off extracts again, and its
# figures came within a few ps of the flow's on earlier stages.
export ECO_HOLD_MARGIN  = 5
export ECO_SETUP_MARGIN = 5
