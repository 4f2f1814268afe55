# Worst slacks of sign-off run K19, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_ihp_250,func,fast,fast_1p32V_m40C,hold,0.043915
pmcw_ihp_250,func,slow,slow_1p08V_125C,hold,0.270508
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,hold,0.043924
pmcw_ihp_250,shift,slow,slow_1p08V_125C,hold,0.270546
pmcw_ihp_250,func,fast,fast_1p32V_m40C,setup,1.479939
pmcw_ihp_250,func,slow,slow_1p08V_125C,setup,0.040359
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,setup,17.111585
pmcw_ihp_250,shift,slow,slow_1p08V_125C,setup,14.188290
