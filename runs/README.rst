Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in ns, hold is the worst hold slack at the fast corner in ns, and
area is the standard-cell area in um2 without the SRAMs. From R05 on, the
figures are the sign-off run's, with extracted parasitics, and DRC is the
count of the sign-off deck. ``signoff.csv`` holds the figures of the last
recorded sign-off runs, R26's at d5484b1 for both revisions (runs/r26_release.rst).
R19, R19-2, R22-B2 and R24 at ffca918 carry their ECO check's own figures.
R24 at 637712f went on in its own folder from the ECO, as an early run of
R26, with the same figures. Revision A's sign-off of R22 at c8d72a5 gave
the figures of its sign-off at a8f9652. R09, R11, R12 and R12-E carry their ECO
check's own figures. R12-E is the ECO stage of 1fb359b alone, run again on
R12's routed database (runs/r14_repeat.rst).

====== ======== ==================== ====== ====== ====== ========= ===== ========
Run    Commit   Stage reached        WNS    TNS    Hold   Overflow  DRC   Area
====== ======== ==================== ====== ====== ====== ========= ===== ========
R01    2a0922d  synthesis, 3 lanes                                        287,108
R02-1  939344e  placement            +0.002 0.00          1
R02-2  728fa38  placement            -2.007 -23.14        0
R02-3  b20a86c  placement            +1.549 0.00          0
R04    b20a86c  clock tree           +0.016 0.00   +0.050                 371,780
R05    727abc1  routed, sign-off     +0.622 0.00   +0.047 0         0     384,450
R06    ee78ccb  ECO, sign-off        +0.619 0.00   +0.051 0         0     384,860
R07    fbaf963  bench and mutants
R08    16f4f38  ECO, sign-off        +0.750 0.00   +0.050 0         0     376,816
R09    b0ad5fc  ECO, stopped         +0.730        +0.049 0
R10    702e959  ECO, sign-off        +1.104 0.00   +0.050 0         0     379,181
R11    cfd0661  ECO, skew miss       +0.445        +0.051 0
R12    9519a0b  ECO, skew miss       +0.515        +0.051 0
R13    bb3f705  clock tree, stopped
R12-E  1fb359b  ECO on R12           +0.512        +0.050
R14    7863bf2  ECO, sign-off        +0.741 0.00   +0.050 0         0     383,169
R15    7863bf2  ECO, sign-off        +0.741 0.00   +0.050 0         0     383,169
R16    87be10e  ECO, sign-off        +0.446 0.00   +0.049 0         0     393,510
R16-B  138b301  revision B, fail     +0.446 0.00   +0.049 0         0     393,510
R16-B2 1b694e0  revision B, sign-off +0.445 0.00   +0.050 0         0     393,510
R18    1b694e0  both, sign-off       +0.446 0.00   +0.049 0         0     393,510
R18-B  1b694e0  revision B, sign-off +0.445 0.00   +0.050 0         0     393,510
R19    2f67704  ECO, DRT-1231 stop   +0.801        +0.026 0
R19-2  bc8e945  ECO, 94 violations   +0.801        +0.026
R20    bc8e945  routing, stopped                          0
R21    24f1b25  A open, B pass       +0.779 0.00   +0.055 0         0     382,584
R21-B  24f1b25  revision B, sign-off +0.775 0.00   +0.054 0         0     382,584
R22    ef1e5e0  global route, stop                        6
R22    a8f9652  A open, B fail       +0.305 0.00   +0.049 0         0     391,875
R22-B  a8f9652  revision B, fail     -0.271        +0.049 0         0     391,875
R22-B2 a9c61f1  B ECO, stopped       +0.302        +0.049
R22-B3 c8d72a5  revision B, fail     +0.302 0.00   +0.049 0         0     391,875
R23    55fef14  global route, stop                        1
R24    ffca918  ECO, DPL-0033 stop   +0.315        +0.019 0
R24    637712f  A open, B pass       +0.318 0.00   +0.048 0         0     398,110
R26    d5484b1  A open, B pass       +0.318 0.00   +0.048 0         0     398,110
R26-B  d5484b1  revision B, sign-off +0.317 0.00   +0.049 0         0     398,110
====== ======== ==================== ====== ====== ====== ========= ===== ========
