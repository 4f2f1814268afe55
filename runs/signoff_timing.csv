# Worst slacks of sign-off run K15, written by scripts/signoff_timing.py from its reports
level,mode,corner,signoff_corner,check,slack_ns
pmcw_asap7,func,fast,FF,hold,0.010358
pmcw_asap7,func,slow,SS,hold,0.031382
pmcw_asap7,shift,fast,FF,hold,0.010358
pmcw_asap7,shift,slow,SS,hold,0.031382
pmcw_asap7,func,fast,FF,setup,0.397973
pmcw_asap7,func,slow,SS,setup,0.058833
pmcw_asap7,shift,fast,FF,setup,4.349648
pmcw_asap7,shift,slow,SS,setup,3.989524
pmcw_ihp,func,fast,fast_1p32V_m40C,hold,0.056963
pmcw_ihp,func,slow,slow_1p08V_125C,hold,0.238483
pmcw_ihp,shift,fast,fast_1p32V_m40C,hold,0.056970
pmcw_ihp,shift,slow,slow_1p08V_125C,hold,0.238526
pmcw_ihp,func,fast,fast_1p32V_m40C,setup,2.507012
pmcw_ihp,func,slow,slow_1p08V_125C,setup,1.138044
pmcw_ihp,shift,fast,fast_1p32V_m40C,setup,17.257408
pmcw_ihp,shift,slow,slow_1p08V_125C,setup,14.785519
