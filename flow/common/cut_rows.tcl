# Rows around the macros

# Keep a few um between rows and macro edges for the SRAM pins, and drop slivers too
# narrow to hold a cell.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 10
