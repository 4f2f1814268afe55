# Worst slacks of sign-off run K15, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin_eco2,func,fast,FF,hold,0.010085
pmcw_asap7_8bin_eco2,func,slow,SS,hold,0.026544
pmcw_asap7_8bin_eco2,shift,fast,FF,hold,0.010085
pmcw_asap7_8bin_eco2,shift,slow,SS,hold,0.026544
pmcw_asap7_8bin_eco2,func,fast,FF,setup,0.392060
pmcw_asap7_8bin_eco2,func,slow,SS,setup,0.048524
pmcw_asap7_8bin_eco2,shift,fast,FF,setup,4.287717
pmcw_asap7_8bin_eco2,shift,slow,SS,setup,3.845290
