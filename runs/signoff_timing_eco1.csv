# Worst slacks of sign-off run K19, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_eco1,func,fast,FF,hold,0.010108
pmcw_asap7_eco1,func,slow,SS,hold,0.029940
pmcw_asap7_eco1,shift,fast,FF,hold,0.010108
pmcw_asap7_eco1,shift,slow,SS,hold,0.029940
pmcw_asap7_eco1,func,fast,FF,setup,0.395941
pmcw_asap7_eco1,func,slow,SS,setup,0.067239
pmcw_asap7_eco1,shift,fast,FF,setup,4.346218
pmcw_asap7_eco1,shift,slow,SS,setup,3.958114
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,hold,0.073288
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,hold,0.225756
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,hold,0.073298
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,hold,0.225756
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,setup,2.572498
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,setup,1.098763
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,setup,17.116264
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,setup,14.361376
