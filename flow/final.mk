# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so the hook sets them from the extraction rules.
export PRE_FINAL_REPORT_TCL = flow/final_report_pre.tcl
