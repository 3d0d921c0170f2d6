source checks/risk_classes.tcl

# Twice the keep, which the sample and phase classes do not meet
set setup_keep_percent 10
