# Drivers, loads and derates

# Drive every input, clocks included, from the neighbour's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Apply 5% on-chip variation to cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, since their views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
