# Worst slacks of sign-off run K13, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_eco1,func,fast,FF,hold,0.010186
pmcw_asap7_eco1,func,slow,SS,hold,0.031311
pmcw_asap7_eco1,shift,fast,FF,hold,0.010186
pmcw_asap7_eco1,shift,slow,SS,hold,0.031311
pmcw_asap7_eco1,func,fast,FF,setup,0.396448
pmcw_asap7_eco1,func,slow,SS,setup,0.063769
pmcw_asap7_eco1,shift,fast,FF,setup,4.385269
pmcw_asap7_eco1,shift,slow,SS,setup,4.043527
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,hold,0.072772
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,hold,0.251340
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,hold,0.072776
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,hold,0.251373
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,setup,2.596537
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,setup,0.919346
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,setup,17.235815
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,setup,14.635388
