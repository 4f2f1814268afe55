# Worst slacks of sign-off run K13, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin_eco2,func,fast,FF,hold,0.009702
pmcw_asap7_8bin_eco2,func,slow,SS,hold,0.030984
pmcw_asap7_8bin_eco2,shift,fast,FF,hold,0.009702
pmcw_asap7_8bin_eco2,shift,slow,SS,hold,0.030984
pmcw_asap7_8bin_eco2,func,fast,FF,setup,0.391631
pmcw_asap7_8bin_eco2,func,slow,SS,setup,0.055117
pmcw_asap7_8bin_eco2,shift,fast,FF,setup,4.315799
pmcw_asap7_8bin_eco2,shift,slow,SS,setup,3.885658
