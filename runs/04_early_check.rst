Sign-off early check of the placed levels
=========================================

Sign-off's early check reads each level's placed DEF with its SDC in every
mode and corner, with ideal clocks and no parasitics. It judges the lock,
the SDC against the limits, unconstrained endpoints, the exceptions and the
tap rule. The slice ran at commit 641dd92 and the top at 7fd0888; both end
SIGNOFF PARTIAL, the best verdict of this check.

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 118 s
    PASS  constrained  26 of 26 items passed, 118 s
    PASS  sdc          29 of 29 items passed, 120 s
    figures: timed_endpoints=66857 exceptions=9 excepted_endpoints=96 max_delays_ns=0.7407
    SIGNOFF PARTIAL gw_slice (not signed off): 5 passed

Top, first run at 641dd92::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: a macro's lib has no entry for TT, typical or typical

The slice had slow and fast views only. A typical view is now written too.
The next run found 576 unconstrained endpoints in each mode, the north port
registers behind the 144 rewrite bits that each slice ties low::

    FAIL  constrained  23 of 26 items passed, 178 s
            fail endpoints/func: 576 endpoints are unconstrained: u_north0.skid_data[112]$_DFF_P_/D, ...

With case analysis on those slice pins (constraints, top common file)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  26 of 26 items passed, 142 s
    PASS  sdc          31 of 31 items passed, 148 s
    figures: timed_endpoints=94507 exceptions=21 excepted_endpoints=1830 max_delays_ns=0.7407
    SIGNOFF PARTIAL ermenek_gw (not signed off): 5 passed

Not judged by this check: slack, clock trees, parasitics, crossings,
routing and the decks. The crossings of the top (core reset, ``mbist_mode``,
the command handshake and its data, the MBIST results, and the scan inputs
bounded in func and mbist) are not yet listed in the top's configuration.
