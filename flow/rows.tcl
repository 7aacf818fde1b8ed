# IHP has no tap or endcap cells, so the rows are only cut around the SRAMs
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
