# Worst slacks of sign-off run K15, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_ihp_250,func,fast,fast_1p32V_m40C,hold,0.061430
pmcw_ihp_250,func,slow,slow_1p08V_125C,hold,0.232355
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,hold,0.061419
pmcw_ihp_250,shift,slow,slow_1p08V_125C,hold,0.232355
pmcw_ihp_250,func,fast,fast_1p32V_m40C,setup,1.476611
pmcw_ihp_250,func,slow,slow_1p08V_125C,setup,0.042496
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,setup,17.073587
pmcw_ihp_250,shift,slow,slow_1p08V_125C,setup,14.144241
