# Rows around the macros
# A 4 um strip round every tile and SRAM stays free of cells, so that pins and supply straps can be reached.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 10.0
