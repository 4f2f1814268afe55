# ASAP7 ECO settings

# Hold repair cell
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Cells that an ECO may place
set eco_dont_use $dont_use_cells
