# Worst slacks of sign-off run M3, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin_eco2,func,fast,FF,hold,0.009706
pmcw_asap7_8bin_eco2,func,slow,SS,hold,0.027020
pmcw_asap7_8bin_eco2,shift,fast,FF,hold,0.009706
pmcw_asap7_8bin_eco2,shift,slow,SS,hold,0.027020
pmcw_asap7_8bin_eco2,func,fast,FF,setup,0.374774
pmcw_asap7_8bin_eco2,func,slow,SS,setup,0.052473
pmcw_asap7_8bin_eco2,shift,fast,FF,setup,4.306285
pmcw_asap7_8bin_eco2,shift,slow,SS,setup,3.891375
