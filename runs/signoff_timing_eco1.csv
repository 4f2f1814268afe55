# Worst slacks of sign-off run K15, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_eco1,func,fast,FF,hold,0.010245
pmcw_asap7_eco1,func,slow,SS,hold,0.032275
pmcw_asap7_eco1,shift,fast,FF,hold,0.010245
pmcw_asap7_eco1,shift,slow,SS,hold,0.032275
pmcw_asap7_eco1,func,fast,FF,setup,0.375623
pmcw_asap7_eco1,func,slow,SS,setup,0.053195
pmcw_asap7_eco1,shift,fast,FF,setup,4.380230
pmcw_asap7_eco1,shift,slow,SS,setup,4.029056
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,hold,0.051467
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,hold,0.255776
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,hold,0.051474
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,hold,0.255776
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,setup,2.580626
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,setup,1.036406
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,setup,17.329571
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,setup,14.936212
