# Stand-in parent settings

# Die around the block
# 21.6 um is a whole number of rows, sites and M2 to M5 tracks, so the block's pins stay on the parent's tracks.
set block_margin 21.6

# Keep-out of the monitor site, as the specification places it in the block
set keepout_size 25.0
set keepout_x 0.40
set keepout_y 0.55
set keepout_layers {M1 M2 M3 M4}

# Monitor corridor, as the specification places it: 5 um wide, ending 1 um inside the square's east edge,
# open on M7 from the square to the north edge and on M5 and M6 where it crosses the square
set corridor_width 5.0
set corridor_inset 1.0
set corridor_layers {M7}
set corridor_foot_layers {M5 M6}
set covered_layers {M8 M9}

# Pin edges of the block, as the interface gives them
set pin_edges {
    west {enc_*}
    north {sym_* ahb_* hclk hresetn}
    south {clk rst_n scan_* test_mode}
}

# Stand-in cells of the monitor site, at fractions of the square, in chain order
set site_cells {
    u_site_tie {0.10 0.10}
    u_site_a {0.85 0.15}
    u_site_b {0.80 0.85}
    u_site_c {0.15 0.80}
}

# Outside delays of the interface, in ps
set budgets {
    enc_* 365
    sym_* 500
    ahb_* 1250
    hresetn 1250
}
