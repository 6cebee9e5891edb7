# Spare cells for later metal-only changes. A cluster sits at the median
# place of the cells of the units it names. Every input is tied low, and no
# spare is on a clock tree or in a scan chain.

# units most likely to change
cluster command    u_command_parser u_config_regs u_command_pins
cluster capture0   u_capture0
cluster capture1   u_capture1
cluster assembler  u_round_assembler
cluster restart    u_restart_ctrl

# over the rest of the block
cluster detector0  g_lane[0].u_detector
cluster detector1  g_lane[1].u_detector
cluster fetch      g_lane[0].u_fetch g_lane[1].u_fetch
cluster sync       u_synchronizer
cluster fft        u_fft
cluster estimator  u_estimator
cluster ports      u_event_port u_fec_port

cells sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
cells sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
cells sg13g2_buf_4 sg13g2_dfrbpq_1 sg13g2_dfrbpq_1
tie_fanout 6
