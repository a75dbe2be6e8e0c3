# Floorplan settings shared by the floorplan hooks

# Outline
set ::floorplan_utilization 0.46
set ::floorplan_aspect 1.2

# Outline frozen at RTL freeze (die, um), the size that 46% gave on the frozen netlist
set ::floorplan_frozen_width 184.896
set ::floorplan_frozen_height 154.170

# Outline grid: sites (0.054), M4/M5 tracks (0.048) and three M7 tracks (0.192) in x,
# rows (0.27) in y
set ::floorplan_grid_x 1.728
set ::floorplan_grid_y 0.27

# One row between core and die at the north and south edges keeps the outer rails and
# their via stacks inside the die and clear of the south pins
set ::floorplan_margin_y 0.27

# SRAM rows
set ::floorplan_sram_master fakeram7_256x32
set ::floorplan_channel 10.0
set ::floorplan_macro_halo 1.0

# Centre gap of both rows. Its east edge stands just east of the die centre. The south
# pins fill the gap with the clocks and resets at its east end, on the die centre. The
# east pair stands one channel from the east edge, and the opening between it and the
# third pair holds the crossbar and the result and response registers.
set ::floorplan_centre_gap 27.0
set ::floorplan_centre_gap_east 2.5

# West and east pins keep this far inside the band between the two SRAM rows
set ::floorplan_pin_band_margin 2.0

# Reserved M7 tracks: every third router track, from the die origin
set ::floorplan_m7_period 3
set ::floorplan_m7_reserved_phase 2

# No supply stack within this strip beside an SRAM pin edge (um across the edge, um
# along it from the band-facing end), where the router needs the room (runs/r16)
set ::floorplan_pin_strip_width 1.0
set ::floorplan_pin_strip_length 4.0
