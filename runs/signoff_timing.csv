# Worst slacks of sign-off run K13, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7,func,fast,FF,hold,0.010083
pmcw_asap7,func,slow,SS,hold,0.028806
pmcw_asap7,shift,fast,FF,hold,0.010083
pmcw_asap7,shift,slow,SS,hold,0.028806
pmcw_asap7,func,fast,FF,setup,0.397607
pmcw_asap7,func,slow,SS,setup,0.068414
pmcw_asap7,shift,fast,FF,setup,4.369924
pmcw_asap7,shift,slow,SS,setup,4.000273
pmcw_ihp,func,fast,fast_1p32V_m40C,hold,0.056423
pmcw_ihp,func,slow,slow_1p08V_125C,hold,0.242534
pmcw_ihp,shift,fast,fast_1p32V_m40C,hold,0.056432
pmcw_ihp,shift,slow,slow_1p08V_125C,hold,0.242534
pmcw_ihp,func,fast,fast_1p32V_m40C,setup,2.594110
pmcw_ihp,func,slow,slow_1p08V_125C,setup,0.852352
pmcw_ihp,shift,fast,fast_1p32V_m40C,setup,17.241655
pmcw_ihp,shift,slow,slow_1p08V_125C,setup,14.685755
