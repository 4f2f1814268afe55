# Worst slacks of sign-off run K17, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_ihp_250,func,fast,fast_1p32V_m40C,hold,0.062909
pmcw_ihp_250,func,slow,slow_1p08V_125C,hold,0.248654
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,hold,0.062918
pmcw_ihp_250,shift,slow,slow_1p08V_125C,hold,0.248654
pmcw_ihp_250,func,fast,fast_1p32V_m40C,setup,1.518100
pmcw_ihp_250,func,slow,slow_1p08V_125C,setup,0.035214
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,setup,17.125132
pmcw_ihp_250,shift,slow,slow_1p08V_125C,setup,14.209832
