# Worst slacks of sign-off run A5, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_ihp_250,func,fast,fast_1p32V_m40C,hold,0.062165
pmcw_ihp_250,func,slow,slow_1p08V_125C,hold,0.222800
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,hold,0.062165
pmcw_ihp_250,shift,slow,slow_1p08V_125C,hold,0.222800
pmcw_ihp_250,func,fast,fast_1p32V_m40C,setup,1.536945
pmcw_ihp_250,func,slow,slow_1p08V_125C,setup,0.039010
pmcw_ihp_250,shift,fast,fast_1p32V_m40C,setup,17.307034
pmcw_ihp_250,shift,slow,slow_1p08V_125C,setup,14.891576
