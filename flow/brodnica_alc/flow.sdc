# Flow constraints: the functional mode with scan_en left free
source $::env(PROJECT_DIR)/constraints/brodnica_alc.func.sdc

# Shift paths then get hold repair in the flow; sign-off times them in mode shift.
# scan_en gets a budget so that its own tree is timed and buffered.
unset_case_analysis [get_ports scan_en]
set_input_delay 2.0 -clock core_clk [get_ports scan_en]

# scan_en is constant in both sign-off modes, so its hold is no requirement. Against the
# partitions' clock latency the flow read -1.57 ns of hold into u_ch2/scan_en and kept
# adding buffers there.
set_false_path -hold -from [get_ports scan_en]

# Clock slew target for the tree's own repair. Sign-off holds clock pins to 150 ps at the
# typical corner, which is about 200 ps at the slow one. With the flow's default,
# dsk_delay_q[10] slewed 174 ps at the typical corner (runs/).
set_max_transition -clock_path 0.18 [all_clocks]

# Data slew target for design repair. The kit's own limit let u_config's nand3_1 drive
# 177 fF at a 2.39 ns slew, which cost the configuration response 1.97 ns in one gate
# and failed setup by 0.118 ns at sign-off (runs/).
set_max_transition 1.5 [current_design]
