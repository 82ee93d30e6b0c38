# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report, so the hook gives them the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
