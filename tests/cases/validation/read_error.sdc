# The driving cell does not exist in any library, so read_sdc stops with an error on line 3.
create_clock -name isonzo_clock -period 5.0
set_driving_cell -lib_cell isonzo_missing_buffer [all_inputs]
