# Rows cut around the SRAMs with 4 um kept free above and below each one
# With the default 2 um, cells in the first row above an SRAM's upper edge brought their n-well 1.8 um from
# the macro's, which breaks NW.b1 (399 markers on the first full start). The platform's script is cut_rows alone.
cut_rows -halo_width_x 2 -halo_width_y 4
