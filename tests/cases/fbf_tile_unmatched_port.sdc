source constraints/fbf_tile.func.sdc

# drain_shift misspelt
set_input_delay -clock core_clk -max 600 [get_ports drain_shif]
