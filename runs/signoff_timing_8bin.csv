# Worst slacks of sign-off run K19, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin,func,fast,FF,hold,0.010077
pmcw_asap7_8bin,func,slow,SS,hold,0.030459
pmcw_asap7_8bin,shift,fast,FF,hold,0.010077
pmcw_asap7_8bin,shift,slow,SS,hold,0.030459
pmcw_asap7_8bin,func,fast,FF,setup,0.358635
pmcw_asap7_8bin,func,slow,SS,setup,0.044620
pmcw_asap7_8bin,shift,fast,FF,setup,4.332374
pmcw_asap7_8bin,shift,slow,SS,setup,3.921482
