# Worst slacks of sign-off run M2, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin_eco2,func,fast,FF,hold,0.010072
pmcw_asap7_8bin_eco2,func,slow,SS,hold,0.028625
pmcw_asap7_8bin_eco2,shift,fast,FF,hold,0.010072
pmcw_asap7_8bin_eco2,shift,slow,SS,hold,0.028625
pmcw_asap7_8bin_eco2,func,fast,FF,setup,0.374761
pmcw_asap7_8bin_eco2,func,slow,SS,setup,0.051982
pmcw_asap7_8bin_eco2,shift,fast,FF,setup,4.306251
pmcw_asap7_8bin_eco2,shift,slow,SS,setup,3.891025
