# Flow constraints: the functional mode with scan_en left free
source $::env(PROJECT_DIR)/constraints/brodnica_alc.func.sdc

# Shift paths then get hold repair in the flow; sign-off times them in mode shift.
# scan_en gets a budget so that its own tree is timed and buffered.
unset_case_analysis [get_ports scan_en]
set_input_delay 2.0 -clock core_clk [get_ports scan_en]
