# Worst slacks of sign-off run K19, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7,func,fast,FF,hold,0.010018
pmcw_asap7,func,slow,SS,hold,0.031552
pmcw_asap7,shift,fast,FF,hold,0.010018
pmcw_asap7,shift,slow,SS,hold,0.031552
pmcw_asap7,func,fast,FF,setup,0.393122
pmcw_asap7,func,slow,SS,setup,0.084224
pmcw_asap7,shift,fast,FF,setup,4.367883
pmcw_asap7,shift,slow,SS,setup,3.997093
pmcw_ihp,func,fast,fast_1p32V_m40C,hold,0.069801
pmcw_ihp,func,slow,slow_1p08V_125C,hold,0.265570
pmcw_ihp,shift,fast,fast_1p32V_m40C,hold,0.069793
pmcw_ihp,shift,slow,slow_1p08V_125C,hold,0.265570
pmcw_ihp,func,fast,fast_1p32V_m40C,setup,2.520755
pmcw_ihp,func,slow,slow_1p08V_125C,setup,0.781750
pmcw_ihp,shift,fast,fast_1p32V_m40C,setup,17.434166
pmcw_ihp,shift,slow,slow_1p08V_125C,setup,15.201309
