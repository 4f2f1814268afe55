# Worst slacks of sign-off run K19, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin_eco2,func,fast,FF,hold,0.010068
pmcw_asap7_8bin_eco2,func,slow,SS,hold,0.030540
pmcw_asap7_8bin_eco2,shift,fast,FF,hold,0.010068
pmcw_asap7_8bin_eco2,shift,slow,SS,hold,0.030540
pmcw_asap7_8bin_eco2,func,fast,FF,setup,0.357350
pmcw_asap7_8bin_eco2,func,slow,SS,setup,0.044620
pmcw_asap7_8bin_eco2,shift,fast,FF,setup,4.287594
pmcw_asap7_8bin_eco2,shift,slow,SS,setup,3.828769
