Flow timing against sign-off
============================

On the routed layout of commit bc9168d the ECO stage read the slow-corner setup slack as
-21.7 ps, while sign-off's timing of the same layout read +27.4 ps. The ECO stage therefore
repaired paths that sign-off passes, and CI let the negative figure through only because
``signoff/pending`` listed it.

The layout was timed again in one session of the router on its final database (8 threads),
with each candidate cause changed alone:

========================================================= ============ ============ ===========
Setting                                                   setup SS     hold FF      setup FF
========================================================= ============ ============ ===========
flow as run: own extraction, sign-off aim of the router   -21.66       +2.18        +129.30
own extraction, via resistances set per cut layer          -21.66       +2.18        +129.30
sign-off's parasitics (SS), sign-off aim of the router     -19.50       +0.50        +130.89
own extraction, aim at timing by tables alone (-placed)    +23.79       +6.94        +145.41
sign-off's parasitics (SS), aim by tables alone            +25.66       +6.86        +146.14
sign-off (same layout)                                     +27.4        +6.9         n/a
========================================================= ============ ============ ===========

Extraction is not the cause: the router's extraction already carries the platform's via
resistances, and the parasitics that sign-off extracts move the slack by 2 ps. The gap comes
from the router's sign-off aim, which by default scales late data by 1.15 wherever the design
has clock gates and adds a coupling estimate on top of the constraints' 5% derates. Sign-off
times by the Liberty tables with the derates alone. With the aim set to that kind of timing,
the flow reads the layout within 4 ps of sign-off at SS and within 0.1 ps at FF.

The flow now sets that aim at every stage, and the repairs keep a setup margin of 10 ps
(1.5% of the period) in place of the 15% scale, so that the margin is a stated figure.

On the layouts routed with the new aim (``runs/closure.rst``), the flow's last report and
sign-off's runs of 2026-12-24 read:

============================== ============== ============== ============== ==============
Layout                         setup SS, flow setup SS,      hold FF, flow  hold FF,
                                              sign-off                      sign-off
============================== ============== ============== ============== ==============
closure (1), gate groups of 32 +24.4          +33.0          +6.5           +6.3
closure (4), commit 40b7482    +25.7          +34.2          +6.1           +6.4
closure (5), commit 47e3875    +11.1          +17.7          +3.5           +3.1
============================== ============== ============== ============== ==============

The flow reads setup 7 to 9 ps under sign-off and hold within 0.4 ps, and its last setup figure
is positive, so the ``flow_slow_setup_slack`` row has left ``signoff/pending``.
