# Every command below names an object that no design has, so each one must be reported.
create_clock -name isonzo_clock -period 5.0 [get_ports isonzo_missing_clock]
set_input_delay 1.0 -clock isonzo_clock [get_ports isonzo_missing_input]
set_output_delay 1.0 -clock isonzo_missing_clock_name [all_outputs]
set_false_path -to [get_pins isonzo_missing_instance/D]
set_max_transition 0.5 [get_nets isonzo_missing_net]
