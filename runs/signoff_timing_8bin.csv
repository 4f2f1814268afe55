# Worst slacks of sign-off run R2, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin,func,fast,FF,hold,0.010072
pmcw_asap7_8bin,func,slow,SS,hold,0.028407
pmcw_asap7_8bin,shift,fast,FF,hold,0.010072
pmcw_asap7_8bin,shift,slow,SS,hold,0.028407
pmcw_asap7_8bin,func,fast,FF,setup,0.376458
pmcw_asap7_8bin,func,slow,SS,setup,0.052495
pmcw_asap7_8bin,shift,fast,FF,setup,4.363597
pmcw_asap7_8bin,shift,slow,SS,setup,4.015889
