# Worst slacks of sign-off run K13, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_ihp_250,func,fast,fast_1p32V_m40C,hold,0.043934
pmcw_ihp_250,func,slow,slow_1p08V_125C,hold,0.236508
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,hold,0.043940
pmcw_ihp_250,shift,slow,slow_1p08V_125C,hold,0.236552
pmcw_ihp_250,func,fast,fast_1p32V_m40C,setup,1.523876
pmcw_ihp_250,func,slow,slow_1p08V_125C,setup,0.097268
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,setup,17.234633
pmcw_ihp_250,shift,slow,slow_1p08V_125C,setup,14.584762
