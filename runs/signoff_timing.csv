# Worst slacks of sign-off run K2, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7,func,fast,FF,hold,0.010088
pmcw_asap7,func,slow,SS,hold,0.030273
pmcw_asap7,shift,fast,FF,hold,0.010088
pmcw_asap7,shift,slow,SS,hold,0.030273
pmcw_asap7,func,fast,FF,setup,0.388505
pmcw_asap7,func,slow,SS,setup,0.064381
pmcw_asap7,shift,fast,FF,setup,4.341892
pmcw_asap7,shift,slow,SS,setup,3.956012
pmcw_ihp,func,fast,fast_1p32V_m40C,hold,0.058078
pmcw_ihp,func,slow,slow_1p08V_125C,hold,0.283547
pmcw_ihp,shift,fast,fast_1p32V_m40C,hold,0.058080
pmcw_ihp,shift,slow,slow_1p08V_125C,hold,0.283595
pmcw_ihp,func,fast,fast_1p32V_m40C,setup,2.568072
pmcw_ihp,func,slow,slow_1p08V_125C,setup,1.098761
pmcw_ihp,shift,fast,fast_1p32V_m40C,setup,17.522456
pmcw_ihp,shift,slow,slow_1p08V_125C,setup,15.432837
