# Worst slacks of sign-off run K15, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin,func,fast,FF,hold,0.010085
pmcw_asap7_8bin,func,slow,SS,hold,0.026544
pmcw_asap7_8bin,shift,fast,FF,hold,0.010085
pmcw_asap7_8bin,shift,slow,SS,hold,0.026544
pmcw_asap7_8bin,func,fast,FF,setup,0.392365
pmcw_asap7_8bin,func,slow,SS,setup,0.048524
pmcw_asap7_8bin,shift,fast,FF,setup,4.336587
pmcw_asap7_8bin,shift,slow,SS,setup,3.950527
