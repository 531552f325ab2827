# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# memory outputs
# The memories' Liberty limits A_DOUT to 6.4e-14 pF, a thousand times below any wire, which reads as a unit slip
# for 64 fF. The outputs are held to 64 fF here instead, and sign-off lists them as macro pins.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
