# Rows cut around the SRAMs with 4 um kept free above and below each one
# With the tool's default of 2 um, the n-well of a cell in the first row above an SRAM comes 1.8 um from the
# macro's own, which breaks NW.b1.
cut_rows -halo_width_x 2 -halo_width_y 4
