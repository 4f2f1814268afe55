# IHP SG13G2 ECO settings

# Hold repair cell
set eco_hold_buffer sg13g2_dlygate4sd1_1

# Cells that an ECO may place
set eco_dont_use $dont_use_cells
