# Tool commands

FLOW_HOME ?= /opt/orfs/flow
SYNTH_CMD = gatesyn tools/synth.tcl
PNR_EXE = /usr/local/bin/laypnr
EQUIV_CMD = tools/eqcheck.sh
SCAN_SHIFT_CMD = tools/scan_shift.sh
RESET_X_CMD = tools/xcheck.sh
