Timing at placement
===================

The target at placement is a worst setup slack of -37 ps or better (5% of
the 740.7 ps period) in func and mbist at both levels, at SS with scan
flops, clock gates, 5% OCV, the 10% SRAM derate and the uncertainties in.

First placement (r0)
--------------------

The slice missed by 66 ps, spread over the locator's longest-match
registers, the aligner's flow-hash fold and the route groups' read strobes::

    u_lookup.u_locator     -66.0  u_lookup.u_locator.longest_q[38]/D
    u_aligner              -51.9  u_aligner.src_fold_c[12]/D
    u_lookup.u_route       -44.8  u_lookup.u_route.g_group[1].u_group.taking_part_q/D
    u_lookup.u_adjacency   -36.9  u_lookup.u_adjacency.g_half[0].u_collar.read_index_q[4]/D

The top's worst paths were the scan ports, which the func and mbist SDCs
timed with 220 to 300 ps budgets although no flop takes its scan input in
those modes (-318 ps at ``u_slice3/scan_in[9]``), then the header buses from
the south port registers to the north slices (-158 ps at
``u_slice1/hdr_valid``).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice WNS (ps)
     - Top WNS (ps)
   * - r0
     - first placement
     - -66.0
     - -318.3
   * - r1
     - scan ports bounded as asynchronous in func and mbist; setup repair
       after design repair at placement
     - +10.9
     - -76.8
   * - r2
     - repair buffers at the top released from the port regions, which had
       pulled repeaters of the north slices' header wires back into the
       south region
     - +10.9
     - +39.6
   * - r3
     - head mux select copied per 64 bits; source fold split between the
       inner pick and the next stage
     - +20.8
     - +33.8
   * - r4
     - 20 ps setup margin for repair at both levels
     - +32.9
     - +17.8
   * - r5
     - case analysis on the slice's tied rewrite bits at the top
     - +32.9
     - +33.9
   * - r6
     - the lookup's collar settles a write after its commit edge, and a
       reason is cleared at edge 3 for packets that the front end passed
     - +38.7
     - +48.4

Both levels meet the target in func and mbist. The lookup's paths pass only
after repair: without it they moved between -36 and -165 ps from one
placement to the next. The locator's longest match, the route groups' read
strobe and reset fan-out, and the adjacency index select are the paths to
shorten in the RTL if routing loses this margin.

What is not covered
-------------------

Hold at the top (-7.8 ps from ``pass_in`` to the pass-through's south
registers) is with ideal clocks at SS and is left to the clock tree stage.
The slice port budgets hold only as a pair with the spine's wiring: the
measured spine wires to the north slices' header pins take about 490 ps
against the slice's 300 ps input budget, and the top meets timing because
the slice's own input paths are short. The budgets are to be re-derived
before sign-off.
