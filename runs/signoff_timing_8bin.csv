# Worst slacks of sign-off run N3, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7_8bin,func,fast,FF,hold,0.010244
pmcw_asap7_8bin,func,slow,SS,hold,0.030527
pmcw_asap7_8bin,shift,fast,FF,hold,0.010244
pmcw_asap7_8bin,shift,slow,SS,hold,0.030527
pmcw_asap7_8bin,func,fast,FF,setup,0.378716
pmcw_asap7_8bin,func,slow,SS,setup,0.054804
pmcw_asap7_8bin,shift,fast,FF,setup,4.359351
pmcw_asap7_8bin,shift,slow,SS,setup,4.005962
