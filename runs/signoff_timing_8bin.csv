# Worst slacks of sign-off run K13, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin,func,fast,FF,hold,0.009679
pmcw_asap7_8bin,func,slow,SS,hold,0.031487
pmcw_asap7_8bin,shift,fast,FF,hold,0.009679
pmcw_asap7_8bin,shift,slow,SS,hold,0.031487
pmcw_asap7_8bin,func,fast,FF,setup,0.391733
pmcw_asap7_8bin,func,slow,SS,setup,0.055117
pmcw_asap7_8bin,shift,fast,FF,setup,4.369458
pmcw_asap7_8bin,shift,slow,SS,setup,4.013275
