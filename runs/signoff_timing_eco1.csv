# Worst slacks of sign-off run F1, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_eco1,func,fast,FF,hold,0.010088
pmcw_asap7_eco1,func,slow,SS,hold,0.030283
pmcw_asap7_eco1,shift,fast,FF,hold,0.010088
pmcw_asap7_eco1,shift,slow,SS,hold,0.030283
pmcw_asap7_eco1,func,fast,FF,setup,0.388231
pmcw_asap7_eco1,func,slow,SS,setup,0.058631
pmcw_asap7_eco1,shift,fast,FF,setup,4.300508
pmcw_asap7_eco1,shift,slow,SS,setup,3.876170
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,hold,0.058548
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,hold,0.283495
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,hold,0.058556
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,hold,0.283543
pmcw_ihp_eco1,func,fast,fast_1p32V_m40C,setup,2.568591
pmcw_ihp_eco1,func,slow,slow_1p08V_125C,setup,0.772501
pmcw_ihp_eco1,shift,fast,fast_1p32V_m40C,setup,17.165506
pmcw_ihp_eco1,shift,slow,slow_1p08V_125C,setup,14.439838
